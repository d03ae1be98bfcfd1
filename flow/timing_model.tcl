# Liberty view of the level at one corner
source flow/common.tcl
read_db $::env(VIEW_DB)

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(CORNER)
set name $::env(VIEW_NAME)
define_corners $corner
read_views $corner
read_macro_views $corner
source $platform/setRC.tcl

# The view is characterized from the SDC's clock, derates and case analysis, with scan_en free so
# that the shift paths keep their arcs. The SDC's port budgets and uncertainty belong to the level
# above, and OpenSTA can't unset an input delay that has a reference pin, so they are not read here.
set ::scan_enable_free 1
set ::timing_model 1
set ::clock_tree_built 1
foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
    rename $command kept_$command
    proc $command {args} {}
}
read_sdc $::env(SDC)
foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
    rename $command {}
    rename kept_$command $command
}
unset_path_exceptions -from [get_ports scan_en]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# Inputs that reach a cell; the others keep no arcs
set clock_port [get_ports clk_core]
set data_ports {}
set block [ord::get_db_block]
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name eq "clk_core"} continue
    set net [[$block findBTerm $port_name] getNet]
    if {$net ne "NULL" && [$net getITermCount] > 0} { lappend data_ports $port }
}
set period [get_property [get_clocks clk_core] period]
set work $build/reports/[file tail [file dirname $::env(VIEW)]]_[file rootname [file tail $::env(VIEW)]]
file mkdir $work

# Slew grids (ps): data up to the top's slew limit of 320 ps, and the clock at the partition's pin
set data_slews {5 40 80 160 320}
set clock_slews {5 30 60 120}
set reference_data_slew 40
set reference_clock_slew 30

# Arcs of the outputs, once for each clock slew. write_timing_model leaves out the
# derates, which the level above applies to these arcs as cell delays.
set_input_transition $reference_data_slew $data_ports
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    write_timing_model -library_name $name -cell_name $level $work/clock_$clock_slew.lib
}

# Setup and hold at each input, for each data and clock slew, from the slack of every path that
# starts at the input, launched at the clock's edge at the pin. Unlike write_timing_model's, these
# count the derates of the level's own clock tree and input paths, which no derate at the level
# above can stand in for.
set_input_delay 0 -clock clk_core $data_ports
set_clock_uncertainty 0 [get_clocks clk_core]
set stream [open $work/constraints.tsv w]
puts $stream "port\tclock_slew\tdata_slew\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_ports
        foreach port $data_ports {
            set values {}
            foreach property {slack_max_rise slack_max_fall} {
                set slack [get_property $port $property]
                lappend values [expr {abs($slack) > 1e20 ? "-" : $period - $slack}]
            }
            foreach property {slack_min_rise slack_min_fall} {
                set slack [get_property $port $property]
                lappend values [expr {abs($slack) > 1e20 ? "-" : -$slack}]
            }
            puts $stream [join [list [get_full_name $port] $clock_slew $data_slew {*}$values] "\t"]
        }
    }
}
close $stream

exec python3 flow/view_tables.py --work $work --clock-slews {*}$clock_slews --data-slews {*}$data_slews \
    --reference-clock-slew $reference_clock_slew --out $::env(VIEW) >@ stdout 2>@ stderr

# Mean clock arrival at the level's registers at the reference clock slew, for the tree of the level above
set_input_transition $reference_clock_slew $clock_port
lassign [::clock_arrival::measure clk_core] clock pins means
if {![dict exists $means $corner]} {
    puts "FLOW-ERROR: no clock arrival at the registers of $level at $corner"
    exit 1
}
set stream [open [file rootname $::env(VIEW)].clock w]
puts $stream [format "%s %s %.6e" $clock $corner [dict get $means $corner]]
close $stream
puts [format "view: mean arrival of %s at %d registers %.1f ps" $clock [dict size $pins] [expr {[dict get $means $corner] * 1e12}]]

# The view has one clock-to-output arc for both analyses, with the late internal delays. Early
# paths read faster inside (the cells' lower pin capacitances), so the level above derates the
# view's early arcs further. Their lowest early over late ratio, without derates, bounds it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_output_delay 0 -clock clk_core [all_outputs]
set lowest 1.0
set lowest_port ""
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach edge {rise fall} {
            set late [get_property $driver arrival_max_$edge]
            set early [get_property $driver arrival_min_$edge]
            if {abs($late) > 1e20 || $late <= 0} continue
            if {$early / $late < $lowest} {
                set lowest [expr {$early / $late}]
                set lowest_port [$bterm getName]
            }
        }
    }
}
puts [format "view: early over late clock-to-output %.4f at %s, so an early derate of at most %.4f" \
    $lowest $lowest_port [expr {0.95 * $lowest}]]

# The level above must derate the view's early arcs by no more than that bound, in each of its SDCs
foreach path $::env(VIEW_DERATE_SDCS) {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp "set_timing_derate -early (\\S+) -cell_delay \\\[get_lib_cells -quiet \\*/$level\\\]" $text -> derate]} {
        puts "FLOW-ERROR: $path sets no early derate on the $level view"
        exit 1
    }
    if {$derate > 0.95 * $lowest} {
        puts [format "FLOW-ERROR: %s derates the view's early arcs by %s, above the bound of %.4f" $path $derate [expr {0.95 * $lowest}]]
        exit 1
    }
    puts "view: $path derates the early arcs by $derate, within the bound"
}
