# Global routing, with repair on the routed estimates
source flow/common.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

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
