# Global routing, with repair on the routed estimates
source flow/common.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
# Clock nets on CLOCK_ROUTE_LAYERS where set. The tree is balanced with its wires at M5's
# resistance, and on M2 to M7 the top's registers saw the clock 320 ps later once routed (run
# top-h, 827 ps after the tree and 1,145 ps at global routing).
set clock_layers [expr {$::env(CLOCK_ROUTE_LAYERS) eq "" ? "$bottom_layer-$top_layer" : [join $::env(CLOCK_ROUTE_LAYERS) -]}]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers

# Capacity held back per layer (LAYER:fraction), for the detailed router's pin access and vias
foreach entry $::env(ROUTE_ADJUST) {
    lassign [split $entry :] layer fraction
    set_global_routing_layer_adjustment $layer $fraction
}
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

proc route_figures {tag} {
    estimate_parasitics -global_routing
    puts "groute: $tag"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

pin_access
global_route -congestion_report_file $build/reports/8_groute_congestion.rpt -verbose
route_figures "after first routing"
if {$::env(CLOCK_LEAF_SPAN) ne "" || $::env(CTS_ROUTED_TOLERANCE) ne ""} {
    source flow/clock_balance.tcl
}

# Clock leaves wider than CLOCK_LEAF_SPAN (um) are split before the balance below, which pads
# the new leaf buffers with the rest. When the ECO split them (top-j-eco), repair timed them on
# the cut leaves' old parasitics, and sign-off then found the write-back's output registers
# 217 ps short of setup and 62 ps short of hold.
if {$::env(CLOCK_LEAF_SPAN) ne ""} {
    global_route -start_incremental
    split_clock_leaves groute [expr {int($::env(CLOCK_LEAF_SPAN) * 1000)}]
    detailed_placement
    global_route -end_incremental
    route_figures "after the leaf split"
}

# Clock balance on the routed estimates. The tree was balanced on placement estimates, with clock
# wires at M5's resistance, and the router takes some clock nets round the spine's buses or onto
# lower layers: in run top-g, trunk nets came out 20 to 60 ps slower and one net of the tree
# 100 ps, so the top's registers spread over 210 ps instead of 38 and the partitions' clock pins
# over 100 ps. With CTS_ROUTED_TOLERANCE (ps) set, the tree's branches early against the given
# quantile of their clock (CTS_ROUTED_QUANTILE), then the block clock pins early against the
# latest of them, then the side that is early of the two, get pad buffers on the routed estimates.
if {$::env(CTS_ROUTED_TOLERANCE) ne ""} {
    set pad_prefix gpad
    proc balance_begin {} { global_route -start_incremental }
    proc balance_end {} {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    set tolerance [expr {$::env(CTS_ROUTED_TOLERANCE) * 1e-12}]
    estimate_parasitics -global_routing
    set per_pad [balance_branches groute SS $tolerance 0 $::env(CTS_ROUTED_QUANTILE)]
    set block_clocks [block_clock_pins]
    if {[llength $block_clocks]} {
        balance_block_pins groute SS $tolerance $per_pad
        balance_trunk groute $per_pad
    }
    route_figures "after the clock balance"
    report_clock_skew -setup

    # After the pads' incremental routing, repair_design stopped with EST-0104 (inconsistent
    # parasitics state) until placement estimates had been made once more
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

# Electrical and timing repair on the routed estimates, then the routes of what moved
set_dont_use $::env(FLOW_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
set iterations [expr {$::env(SETUP_REPAIR_ITERATIONS) eq "" ? {} : [list -max_iterations $::env(SETUP_REPAIR_ITERATIONS)]}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) {*}$iterations -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_groute_congestion_repair.rpt
check_placement -verbose
check_supplies

# No overflow may be left for the detailed router
route_figures "after repair"
report_design_area
report_clock_skew -setup
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/8_groute_setup.rpt
source flow/paths.tcl
summarize_paths $build/reports/8_groute_paths.txt 10
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build/reports/8_groute_hold.rpt


save 8_groute
