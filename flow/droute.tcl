# Detailed routing on the global routes
source flow/common.tcl
read_db $build/8_groute.odb
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
detailed_route -output_drc $build/reports/9_droute_drc.rpt -output_maze $build/reports/9_droute_maze.log \
    -droute_end_iter $::env(DROUTE_PASSES) -drc_report_iter_step 5 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing there; it stays for any kit that has them.
check_antennas -report_file $build/reports/9_droute_antennas.rpt

# Every net routed. Markers that the router leaves after DROUTE_PASSES passes are counted here and
# go to the ECO stage, whose detailed routing fixes them.
set markers 0
set stream [open $build/reports/9_droute_drc.rpt]
foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $stream
puts "droute: $markers router markers"
if {![design_is_routed]} {
    puts "FLOW-ERROR: the design has unrouted nets"
    exit 1
}
report_design_area
save 9_droute
