# Worst path through each partition pin, with the partitions as Liberty views or linked flat
set corner $::env(BOUNDARY_CORNER)

proc fail {message} {
    puts "BOUNDARY-ERROR: $message"
    exit 1
}

source scripts/corner_views.tcl
read_corner_views $corner

# The partitions as their view, or linked from their netlist
if {$::env(BOUNDARY_VIEW) ne ""} {
    read_liberty $::env(BOUNDARY_VIEW)
} else {
    read_verilog $::env(BOUNDARY_PARTITION_NETLIST)
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
if {![link_design -no_black_boxes wge_top]} { fail "link of wge_top" }
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == wge_partition" *] { get_full_name $cell }]]
if {[llength $partitions] != 8} { fail "[llength $partitions] partition instances in the top netlist, expected 8" }

read_spef $::env(BOUNDARY_TOP_SPEF)
if {$::env(BOUNDARY_VIEW) eq ""} {
    foreach name $partitions {
        read_spef -path [string map {[ \\[ ] \\]} $name] $::env(BOUNDARY_PARTITION_SPEF)
    }
}
report_parasitic_annotation

set ::clock_tree_built 1
if {$::env(BOUNDARY_VIEW) ne ""} {
    read_sdc constraints/wge_top.func.sdc
    foreach key [lsort [array names ::clock_arrival::chosen]] { puts "at_mean_arrival: [string map {, " reference "} $key]" }
} else {
    source scripts/top_reference.tcl
    if {[catch {read_top_sdc constraints/wge_top.func.sdc [file rootname $::env(BOUNDARY_OUT)].sdc} error]} { fail $error }
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Every path through a partition pin enters its receiving side at one of these leaf pins: for an
# input, the view's own pin or, flat, the loads inside; for an output, the top's loads on its net
# and the receiving side of any partition input there (a scan link into the partition's own next
# chain, for instance).
proc receivers {pin} {
    if {![get_property $pin is_hierarchical]} { return [list $pin] }
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} { fail "no net inside [get_full_name $pin]" }
    set found {}
    foreach other [get_pins -quiet -of_objects [$term net]] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} { lappend found $other }
    }
    return $found
}
set pins {}
set receiving {}
foreach name $partitions {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
        set port [get_name $pin]
        if {$port in {clk_core VDD VSS}} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set direction [get_property $pin direction]
        set full [get_full_name $pin]
        set received {}
        if {$direction eq "input"} {
            set received [receivers $pin]
        } else {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] ne "input"} continue
                lappend received {*}[receivers $other]
            }
        }
        dict set pins $full [list $direction $pin]
        dict set receiving $full $received
    }
}

# Setup is the worst slack_max of the receiving pins. Hold is the worst path through the pin,
# searched pin by pin: the slack_min property read 134 ps better than that path at xo_wb_row[1]
# of partition 3 on top-p, from the required times of clock reconvergence pessimism removal.
# Flat, a search takes about 0.8 s on four threads, so BOUNDARY_HOLD_PINS can list the pins to
# search there.
set screened {}
if {$::env(BOUNDARY_HOLD_PINS) ne ""} {
    set stream [open $::env(BOUNDARY_HOLD_PINS)]
    foreach line [split [read $stream] "\n"] {
        if {$line ne ""} { dict set screened $line 1 }
    }
    close $stream
}
set stream [open $::env(BOUNDARY_OUT) w]
puts $stream "pin\tside\tsetup\thold\tsetup_path"
set searched 0
set worst_property_error 0
dict for {full entry} $pins {
    lassign $entry direction pin
    set setup 1e30
    foreach leaf [dict get $receiving $full] { set setup [expr {min($setup, [get_property $leaf slack_max])}] }
    if {$setup > 1e20} { set setup none }

    # Paths are searched one at a time: the next search frees the last one's
    set setup_path skipped
    if {$::env(BOUNDARY_VIEW) ne ""} {
        set setup_path none
        set path [find_timing_paths -through $pin -path_delay max]
        if {$path ne ""} { set setup_path [get_property $path slack] }
        if {($setup eq "none") != ($setup_path eq "none")} { fail "setup at $full: slack $setup, worst path $setup_path" }
        if {$setup ne "none"} { set worst_property_error [expr {max($worst_property_error, abs($setup - $setup_path))}] }
    }
    set hold skipped
    if {$::env(BOUNDARY_VIEW) ne "" || $::env(BOUNDARY_HOLD_PINS) eq "" || [dict exists $screened $full]} {
        set hold none
        set path [find_timing_paths -through $pin -path_delay min]
        if {$path ne ""} { set hold [get_property $path slack] }
        incr searched
    }
    puts $stream [join [list $full $direction $setup $hold $setup_path] "\t"]
}
close $stream
if {$::env(BOUNDARY_VIEW) ne ""} {
    puts [format "BOUNDARY: setup slack of the receiving pins against the worst path through each pin: at most %.3f ps apart" $worst_property_error]
    if {$worst_property_error > 0.1} { fail "setup pin slack and worst path disagree by $worst_property_error ps" }
}
puts "BOUNDARY: [dict size $pins] partition pins, $searched searched for hold"
