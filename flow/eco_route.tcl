# Detailed routing of an ECO's changed nets alone, in a session of its own on the patched DEF,
# where every net that kept its wires is a special net (flow/eco_def.py) that the router only avoids
set_thread_count $::env(THREADS)
foreach path $::env(ECO_LEFS) { read_lef $path }
read_def $::env(ECO_DEF)
read_guides $::env(ECO_GUIDES)

# The DEF carries no routing layer range, so the level's comes from eco.tcl. Read from the block
# here, it was the kit's whole stack, and the partition's rerouted nets reached M7.
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1
write_def $::env(ECO_ROUTED)
