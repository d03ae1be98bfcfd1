# wge_top settings, by stage

# Synthesis
wge_top.RTL = $(sort $(wildcard rtl/top/*.sv rtl/partition/*.sv rtl/common/*.sv))
wge_top.BLACKBOX := wge_partition
wge_top.SYNTH_FLAVOR := L
wge_top.SYNTH_ADDER := kogge-stone
# The output register is mapped as a unit, so that out_ready stays one mux from its flops
wge_top.SYNTH_KEEP := wge_load_register
wge_top.CLOCK_PERIOD := 1111
wge_top.MACROS := fakeram_256x64 fakeram7_64x256

# The partition's views. The top is placed, clock-balanced and routed on the timing views of the
# partition's routed database (plan/), so that the partition's ECO runs beside it; the top's ECO
# balances and repairs on the final views, which its final database and sign-off read too.
wge_top.BLOCK_LEF := $(FLOW_BUILD)/wge_partition/views/wge_partition.lef
wge_top.BLOCK_GDS := $(FLOW_BUILD)/wge_partition/views/wge_partition.gds
wge_top.BLOCK_LIBS := SS:$(FLOW_BUILD)/wge_partition/plan/wge_partition_slow.lib FF:$(FLOW_BUILD)/wge_partition/plan/wge_partition_fast.lib
wge_top.eco.BLOCK_LIBS := SS:$(FLOW_BUILD)/wge_partition/views/wge_partition_slow.lib FF:$(FLOW_BUILD)/wge_partition/views/wge_partition_fast.lib
wge_top.final.BLOCK_LIBS := $(wge_top.eco.BLOCK_LIBS)

# Floorplan
wge_top.FLOORPLAN := flow/floorplan_top.tcl
wge_top.CHANNEL := 10
wge_top.SPINE_UTILIZATION := 50
wge_top.SPINE_ROUTE_LAYERS := M4 M6
wge_top.CORE_MARGIN := 2.16
wge_top.MACRO_HALO := 1
wge_top.MIN_ROW_WIDTH := 5
# Scan ports of the chains through the two eastern partition columns (2, 3, 6, 7) leave east,
# so that no chain end crosses the die
wge_top.PIN_SIDES := in_*:west apb_*:west clk_*:west rst_*:west scan_*?[2367]?:east scan_*:west out_*:east
wge_top.PIN_LAYER := M4 M6
wge_top.ROUTING_LAYERS := M2 M7

# Floorplan check: the specification's limits, set apart from the floorplan's own settings so
# that a change of floorplan cannot move them
wge_top.CHANNEL_MAX := 12
wge_top.OUTLINE_ASPECT := 3
wge_top.REQUIRED_PIN_SIDES := in_*:west apb_*:west out_*:east
wge_top.ROUTING_LAYER_MAX := M7

# Power grid
wge_top.PDN := flow/pdn_top.tcl

# Taps
wge_top.TAP_CELL := TAPCELL_ASAP7_75t_L
wge_top.TAP_DISTANCE := 25

# Scan: chain p runs through an eighth of the top's clk_core flops, west to east in the order of the
# partitions' columns, and then into partition p, whose four chains the RTL strings together
wge_top.SCAN_CHAINS := clk_core:8 clk_apb:1
wge_top.SCAN_ORDER := 0 4 1 5 2 6 3 7 8
wge_top.SCAN_ENDS := $(foreach index,0 1 2 3 4 5 6 7,$(index):g_partition[$(index)].u_partition/scan_in[0])
wge_top.SCAN_NOT_LAST := *first_stage*

# Placement
wge_top.SDC := constraints/wge_top.func.sdc
# The spine's rows are about an eighth full. At a target density of 0.65 its register groups
# (ingest, crossbar, write-back) packed into islands at that density, where the pins crowd M2.
# At 0.40 (run top-i) the densest 50 x 20 um window, over the write-back's slot registers, held
# 46% cell area after placement and 58% after the tree, whose 64 gated branches added about 480
# buffers there, and it held 450 of the 535 markers left after six passes of detailed routing.
# At 0.30 (run top-j) it holds 35% and 46%; at 0.25 the routing after repair overflowed.
wge_top.PLACE_DENSITY := 0.30
wge_top.MAX_FANOUT := 64
# out_ready's flops (the write-back's read pointer, its two full flags and the sent flag) within
# 30 um of the pin
wge_top.PORT_CELLS := out_ready:u_writeback.output_full*,u_writeback.output_read_reg,u_writeback.sent_reg
wge_top.PORT_REGION := 30
wge_top.SETUP_MARGIN := 0
# Timing repair counts the partitions into the core's utilization, which they fill to 89%
wge_top.MAX_UTILIZATION := 96
# Setup repair stops after this many iterations, about 3 s each at the top, so that a miss that
# repair cannot mend leaves the stage within ten minutes.
wge_top.SETUP_REPAIR_ITERATIONS := 150

# Clock tree: LVT buffers, wires estimated on M5
wge_top.CLOCK_LAYER := M5
# Clock nets routed on M4 to M7 only, nearer the resistance that the tree is balanced on
wge_top.CLOCK_ROUTE_LAYERS := M4 M7
wge_top.CTS_MACRO_INSERTION := 1
wge_top.CTS_BALANCE_LEVELS := 1
# Partition trunk: BUFx12 repeaters at most 120 um apart along the spine; LVT pads balance the
# partitions' registers against the top's own within 5 ps at SS
wge_top.BLOCK_CLOCK := $(FLOW_BUILD)/wge_partition/plan/wge_partition_slow.clock
wge_top.eco.BLOCK_CLOCK := $(FLOW_BUILD)/wge_partition/views/wge_partition_slow.clock
wge_top.TRUNK_BUFFER := BUFx12_ASAP7_75t_L
wge_top.TRUNK_SEGMENT := 120
wge_top.CTS_PAD_BUFFER := BUFx4_ASAP7_75t_L
wge_top.CTS_BALANCE_TOLERANCE := 5
# Gated branches and ungated leaves padded to within 10 ps of the latest at SS
wge_top.CTS_BRANCH_TOLERANCE := 10
# At global routing, on the routed estimates: branches padded to within 10 ps of the 95th
# percentile of their clock, block clock pins to within 10 ps of the latest, then the sides
# balanced again
wge_top.CTS_ROUTED_TOLERANCE := 10
wge_top.CTS_ROUTED_QUANTILE := 0.95
# Clock leaves wider than 60 um (width and height together) are split at global routing, against
# the tree builder's cluster diameter of 50
wge_top.CLOCK_LEAF_SPAN := 60
wge_top.CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
wge_top.CTS_CLUSTER_SIZE := 20
wge_top.CTS_CLUSTER_DIAMETER := 50
# Hold repair margin (ps): flat timing reads hold inside a block a few picoseconds worse than alone
wge_top.HOLD_MARGIN := 10
wge_top.HOLD_BUFFER := BUFx2_ASAP7_75t_L

# Routing: capacity held back on each layer for the detailed router's pin access. M2 and M3 keep
# half and a third back, so that the spine's long wires go up to M4 and M6: with 0.3 on M2 a third
# of the wire stayed on M2 and the first pass of detailed routing left 70,165 markers.
wge_top.ROUTE_ADJUST := M2:0.5 M3:0.35 M4:0.2 M5:0.2 M6:0.1 M7:0.1
# The detailed-routing stage stops after the router's iteration DROUTE_PASSES, which counts from 0
# (six passes), and saves; the ECO stage routes the nets of the markers left with its own changes.
# In top-i each pass took 26 to 53 minutes and six passes left 535 markers, after which the count
# fell by about 30 a pass.
wge_top.DROUTE_PASSES := 5
# Each of the ECO's routing rounds stops after iteration 7. On top-p its first round gained
# little after that (120 markers after iteration 7, 130 after 20), and in its second round the
# router's stubborn-tiles pass that followed iteration 7 grew to 40 GB and was killed. The next
# round routes the nets of the markers that are left.
wge_top.DROUTE_ITERATIONS := 7

# ECO on extracted parasitics: setup margin (ps) for the few picoseconds by which sign-off's own
# extraction reads worse than the flow's, and the buffer that a port meeting logic gets
wge_top.ECO_SETUP_MARGIN := 10
wge_top.PORT_BUFFER := BUFx4_ASAP7_75t_L
# Port registers clocked more than this (ps) after their mean at SS get a stronger leaf buffer,
# against sign-off's port skew limit of 55.6 ps
wge_top.ECO_PORT_SKEW := 40
# Only changed nets and the nets that the router names are routed again.
wge_top.ECO_CLEAR_RING := 0
# The ECO routes its changed nets alone, with every other net held (flow/eco_route.tcl). On the
# whole database the router starts again from every net: on top-j-eco its iterations 0 and 1 took
# 40 minutes each and left 18,718 and 3,079 markers.
wge_top.ECO_ROUTE := local
wge_top.ECO_ROUTE_ROUNDS := 4

# Final database: filler after routing; physical cells stay out of the netlist
wge_top.FINAL_SOURCE := 10_eco
wge_top.FILL_CELLS := $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))
wge_top.PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
