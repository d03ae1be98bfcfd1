# Slack at the top's pins on the partitions' nets, with the partitions as Liberty views or linked flat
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
read_sdc constraints/wge_top.func.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# The top's leaf pins on each partition pin's net: the driver of an input, the loads of an output
set stream [open $::env(BOUNDARY_OUT) w]
puts $stream "pin\tpartition_pin\tside\tsetup\thold"
set count 0
foreach name $partitions {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
        set port [get_name $pin]
        if {$port in {clk_core VDD VSS}} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        set direction [get_property $pin direction]

        # The partition's own side of the pin: the view's pin, or flat the leaf pins inside on its
        # net in the same direction, the worst of them. A top pin's slack can come from a path to
        # another load, which hides the partition's own difference there.
        set inside {}
        if {![get_property $pin is_hierarchical]} {
            set inside [list $pin]
        } else {
            set term [$pin term]
            if {$term eq "NULL" || [$term net] eq "NULL"} { fail "no net inside [get_full_name $pin]" }
            foreach other [get_pins -quiet -of_objects [$term net]] {
                if {![get_property $other is_hierarchical] && [get_property $other direction] eq $direction} { lappend inside $other }
            }
        }
        set setup 1e30
        set hold 1e30
        foreach other $inside {
            set setup [expr {min($setup, [get_property $other slack_max])}]
            set hold [expr {min($hold, [get_property $other slack_min])}]
        }
        puts $stream [join [list inside [get_full_name $pin] $direction $setup $hold] "\t"]
        incr count

        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other is_hierarchical]} continue
            if {[string equal -length [string length $name/] $name/ [get_full_name $other]]} continue
            set other_direction [get_property $other direction]
            if {$direction eq "input" && $other_direction ne "output"} continue
            if {$direction eq "output" && $other_direction ne "input"} continue
            set setup [get_property $other slack_max]
            set hold [get_property $other slack_min]
            puts $stream [join [list [get_full_name $other] [get_full_name $pin] $direction $setup $hold] "\t"]
            incr count
        }
    }
}
close $stream
puts "BOUNDARY: $count top pins on partition nets"
