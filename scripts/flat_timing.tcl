# Flat timing of wge_top with its partitions linked from their netlist, one mode and one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

set started [clock seconds]

proc section {name} {
    puts "\nSECTION $name ([expr {[clock seconds] - $::started}] s)"
}

# Instance of a pin: top, or p0 to p7 for the partitions in the order of their names
proc owner {name} {
    set index 0
    foreach instance $::partitions {
        if {[string equal -length [string length $instance/] $instance/ $name]} { return p$index }
        incr index
    }
    return top
}

proc fail {message} {
    puts "FLAT-ERROR: $message"
    exit 1
}

source scripts/corner_views.tcl
read_corner_views $corner

# Netlists, linked flat
# The partition is linked from its netlist. Its Liberty view is never read, so a missing module stops the link.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes wge_top]} { fail "link of wge_top" }
set partitions {}
foreach cell [get_cells -filter "ref_name == wge_partition" *] { lappend partitions [get_full_name $cell] }
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} { fail "[llength $partitions] partition instances in the top netlist, expected 8" }

# The SPEF reader warns about the partition pins that the top leaves open
foreach name $partitions {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
        if {[$pin net] eq "NULL"} { puts "OPEN [get_full_name $pin]" }
    }
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partitions {
    read_spef -path [string map {[ \\[ ] \\]} $name] $::env(FLAT_PARTITION_SPEF)
}

# Constraints
# Sign-off reads the SDC after the tree with clocks propagated and scan_en held by the mode.
set ::clock_tree_built 1
source scripts/top_reference.tcl
if {[catch {read_top_sdc constraints/wge_top.$mode.sdc $out/wge_top.$mode.sdc} error]} { fail $error }
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Held at 1, scan_en holds every clock gate's SE at 1 too, and OpenSTA then passes no clock edge
# through the gate: the lanes', adders' and decoder's registers were left untimed in shift mode
# (56,672 unconstrained endpoints). The gates' SE pins are held at 0 instead, so the clock passes
# each gate on its enable as it passes it in shift, while scan_en stays at 1 everywhere else.
if {$mode eq "shift"} {
    set gate_enables {}
    foreach pin [get_pins -hierarchical */SE] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend gate_enables $pin }
    }
    if {![llength $gate_enables]} { fail "no clock gate enable pins" }
    set_case_analysis 0 $gate_enables
    puts "scan_en: [llength $gate_enables] clock gate SE pins held at 0"
}

section annotation
# A driver with no load has no net in the SPEF, so only loaded nets count.
set threshold 10
sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq "" && [get_ports -quiet $name] ne ""} { set object [[sta::top_instance] find_pin $name] }
    if {$object eq ""} { fail "unannotated driver $name not found in the netlist" }
    set loads 0
    set edges [[lindex [$object vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
    if {$loads} { lappend unannotated $name }
}
puts "unannotated loaded nets: [llength $unannotated] (threshold $threshold)"
foreach name [lrange $unannotated 0 19] { puts "  $name" }
puts "FIGURE unannotated [llength $unannotated]"
if {[llength $unannotated] > $threshold} { fail "[llength $unannotated] loaded nets without parasitics" }

section constrained
# check_setup without input and output delay checks, which the SDC sets on every port
# Each finding is counted by instance and pin name, and listed in full in a file.
set count 0
set stream [open $out/check_setup.txt w]
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
    puts "check_setup: [regsub {^Warning: } [lindex $error 0] {}]"
    set groups {}
    foreach object [lrange $error 1 end] {
        puts $stream "[lindex $error 0] $object"
        set leaf [expr {[string first / $object] < 0 ? "port" : [lindex [split $object /] end]}]
        dict incr groups "[owner $object] $leaf"
    }
    dict for {group number} $groups { puts [format "  %8d %s" $number $group] }
    incr count [expr {max(1, [llength $error] - 1)}]
}
close $stream
puts "FIGURE check_setup_items $count"

# Paths
# Clock pins are left out of the boundary, since every launch and capture clock passes clk_core.
set boundary {}
foreach name $partitions {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[get_name $pin] ne "clk_core"} { lappend boundary $pin }
    }
}
puts "\nboundary pins: [llength $boundary]"

proc worst {side count crossing args} {
    set rows {}
    set depth [expr {$crossing ? 3 : 1}]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count [expr {$count * $depth * 4}] \
                          -endpoint_path_count $depth -unique_paths_to_endpoint -sort_by_slack {*}$args] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set clocks "[get_name [get_property $path_end startpoint_clock]]>[get_name [get_property $path_end endpoint_clock]]"
        set trail [owner $start]
        foreach point [get_property $path_end points] {
            set where [owner [get_full_name [get_property $point pin]]]
            if {$where ne [lindex $trail end]} { lappend trail $where }
        }
        if {$crossing && [llength $trail] == 1} continue
        lappend rows [list [get_property $path_end slack] $start $end $clocks [join $trail >] $path_end]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

proc table {rows} {
    puts [format "%10s  %-15s  %-60s  %-60s  %s" slack clocks startpoint endpoint hierarchy]
    foreach row $rows {
        lassign $row slack start end clocks where
        puts [format "%10.1f  %-15s  %-60s  %-60s  %s" $slack $clocks $start $end $where]
    }
}

proc paths {label side crossing args} {
    global mode corner out
    section $label
    set rows [worst $side 5 $crossing {*}$args]
    if {![llength $rows]} {
        puts "no constrained path"
        puts "FIGURE ${label}_wns none"
        return
    }
    table $rows
    puts "FIGURE ${label}_wns [format %.1f [lindex $rows 0 0]]"
    puts "WORST $label [format %.1f [lindex $rows 0 0]] [lindex $rows 0 4] [lindex $rows 0 1] -> [lindex $rows 0 2]"
    if {[lindex $rows 0 0] < 0} {
        lassign [lindex $rows 0] slack start end
        puts "FLAT: MISS $mode $corner $label [format %.1f $slack] ps $start -> $end"
    }
    sta::with_output_to_variable detail { report_path_end [lindex $rows 0 5] }
    set stream [open $out/$label.rpt w]
    puts $stream $detail
    close $stream
}

section setup
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
puts "WNS [format %.1f $setup_wns] ps  TNS [format %.1f $setup_tns] ps  violating endpoints $setup_count"
puts "FIGURE setup_wns [format %.1f $setup_wns]"
puts "FIGURE setup_tns [format %.1f $setup_tns]"
puts "FIGURE setup_count $setup_count"

section hold
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
puts "WNS [format %.1f $hold_wns] ps  TNS [format %.1f $hold_tns] ps  violating endpoints $hold_count"
puts "FIGURE hold_wns [format %.1f $hold_wns]"
puts "FIGURE hold_tns [format %.1f $hold_tns]"
puts "FIGURE hold_count $hold_count"

paths setup_paths max 0
paths hold_paths min 0
# OpenSTA takes every driver and load of a net that touches a partition pin as through that pin,
# so a path counts as crossing only where its pins lie in more than one instance.
paths crossing_setup_paths max 1 -through $boundary
paths crossing_hold_paths min 1 -through $boundary

section end
