# Detailed routing of an ECO's changed nets alone, in a session of its own on the patched DEF,
# where every net that kept its wires is a special net (flow/eco_def.py) that the router only avoids
set_thread_count $::env(THREADS)
foreach path $::env(ECO_LEFS) { read_lef $path }
read_def $::env(ECO_DEF)
read_guides $::env(ECO_GUIDES)

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1
write_def $::env(ECO_ROUTED)
