# Synthesis on the restricted views
yosys -import

set top $::env(TOP)
set out $::env(BUILD)/1_synth
set flavor $::env(SYNTH_FLAVOR)
set suffix _ASAP7_75t_$flavor

# Every restricted view is known, since wrappers instantiate cells of any flavor, but only the
# chosen flavor at the slow corner is mapped to
foreach path [split [string trim [exec grep -v "^#" $::env(LIB_DIR)/SS.list]] "\n"] {
    read_liberty -lib $path
}
set libs [split [string trim [exec grep -v "^#" $::env(LIB_DIR)/${flavor}_SS.list]] "\n"]
foreach path $::env(MACRO_LIBS) {
    read_liberty -lib $path
}

# Flops without a scan twin, and the flow's own choices, stay out
set dont_use {}
foreach name $::env(FLOW_DONT_USE) {
    lappend dont_use -dont_use $name
}

# ABC takes the hold buffers (HB) for plain buffers, and they are slow
lappend dont_use -dont_use HB*
set liberty {}
foreach path $libs {
    lappend liberty -liberty $path
}

# Elaboration
set blackboxes {}
foreach name $::env(BLACKBOX) {
    lappend blackboxes --blackboxed-module $name
}
read_slang --top $top --keep-hierarchy {*}$blackboxes {*}$::env(RTL)
hierarchy -check -top $top

# A hardened block is instantiated with its own defaults, but the elaborator writes them out as
# overrides, which the timer's netlist reader rejects. They are dropped from the instances.
foreach name $::env(BLACKBOX) {
    set dump $::env(BUILD)/blackbox_instances.il
    tee -q -o $dump dump t:$name
    set stream [open $dump]
    set names {}
    foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $stream]] {
        lappend names $parameter
    }
    close $stream
    file delete $dump
    foreach parameter [lsort -unique $names] {
        setparam -unset $parameter t:$name
    }
}

# Assertions in the RTL are for simulation and proof only
chformal -remove

# The units named in SYNTH_KEEP keep their hierarchy, so that their cells keep the units' names
foreach name $::env(SYNTH_KEEP) {
    keep_hierarchy $name\$*
}
flatten
hierarchy -top $top

# Generic synthesis
synth -top $top -booth -run :fine
opt -fast -full
memory_map
opt -full
# Carry chains as parallel prefix adders of the kind SYNTH_ADDER names
techmap -map +/techmap.v -map +/choices/$::env(SYNTH_ADDER).v
opt -fast

# Flops: synchronous resets become logic, and only flops with a scan twin are mapped.
# Each flop is named after its register bit (count_reg[3]), which the equivalence proofs and path
# reports rely on. Tcl's own rename hides the Yosys command, so it is called through yosys.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01
yosys rename -wire -suffix _reg t:\$_DFF_*
dfflibmap {*}$liberty {*}$dont_use
opt_clean

# Logic for the clock period at the slow corner
set constraints $::env(BUILD)/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2$suffix"
puts $stream "set_load 3.9"
close $stream
abc -D $::env(CLOCK_PERIOD) {*}$liberty {*}$dont_use -constr $constraints
opt_clean -purge

# The kept units are flattened once mapped, so that what a unit computes and its parent never reads
# goes: each lane and adder carries a valid pipeline of its own, and only the first one's is used.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Netlist for OpenROAD: ties, no undriven bits, buffers for assigned ports
hilomap -singleton -hicell TIEHIx1$suffix H -locell TIELOx1$suffix L
setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2$suffix A Y
yosys rename -enumerate
check -assert
select -assert-none t:$*
set every_view {}
foreach path [split [string trim [exec grep -v "^#" $::env(LIB_DIR)/SS.list]] "\n"] {
    lappend every_view -liberty $path
}
tee -o $out.stat stat {*}$every_view
write_verilog -noattr -noexpr -nohex -nodec $out.v
