# wge_partition settings, by stage

# Synthesis
wge_partition.RTL = $(sort $(wildcard rtl/partition/*.sv rtl/common/*.sv))
wge_partition.BLACKBOX :=
wge_partition.SYNTH_FLAVOR := L
wge_partition.SYNTH_ADDER := kogge-stone
# The port registers keep their hierarchy too: flattened, the xo_wb_row registers merged with the
# write-back's copy of the row, and drove its logic across the partition besides their pins
wge_partition.SYNTH_KEEP := wge_lane wge_fp32_add wge_port_registers
wge_partition.CLOCK_PERIOD := 1111
wge_partition.MACROS := fakeram_256x64 fakeram7_64x256

# Floorplan
wge_partition.FLOORPLAN := flow/floorplan_partition.tcl
wge_partition.UTILIZATION := 52
wge_partition.ASPECT := 2
wge_partition.CORE_MARGIN := 1.08
wge_partition.MACRO_ROW := act:10 grad:10 psum:25
wge_partition.MACRO_HALO := 1
wge_partition.MIN_ROW_WIDTH := 5
wge_partition.PIN_ORDER := ld_* xi_col_* xo_col_* xi_req_* xo_req sc_* clk_core rst_core_n scan_* xo_sum_* xi_sum_* xo_wb_* xi_wb_*
wge_partition.PIN_LAYER := M5
wge_partition.PIN_SIDES := *:south
wge_partition.ROUTING_LAYERS := M2 M6
wge_partition.RESERVED_LAYER := M6
wge_partition.RESERVED_EVERY := 3

# Floorplan check: the specification's limits, set apart from the floorplan's own settings so
# that a change of floorplan cannot move them
wge_partition.START_UTILIZATION := 52
wge_partition.OUTLINE_ASPECT := 2
wge_partition.REQUIRED_PIN_SIDES := *:south
wge_partition.ROUTING_LAYER_MAX := M6
wge_partition.RESERVED_TRACKS := M6:3

# Power grid
wge_partition.PDN := flow/pdn_partition.tcl

# Taps
wge_partition.TAP_CELL := TAPCELL_ASAP7_75t_L
wge_partition.TAP_DISTANCE := 25

# Scan
wge_partition.SCAN_CHAINS := clk_core:4
wge_partition.SCAN_ORDER :=
wge_partition.SCAN_ENDS :=
wge_partition.SCAN_NOT_LAST :=

# Placement
wge_partition.SDC := constraints/wge_partition.func.sdc
wge_partition.PLACE_DENSITY := 0.65
wge_partition.MAX_FANOUT := 64
wge_partition.SETUP_MARGIN := 0
# Port registers held within 6 um of the south edge, beside their pins
wge_partition.PORT_REGISTER_DEPTH := 6

# Floorplan check, and the ceiling for timing repair
wge_partition.MAX_UTILIZATION := 70

# Clock tree: LVT buffers, wires estimated on M5
wge_partition.CLOCK_LAYER := M5
wge_partition.CTS_MACRO_INSERTION := 1
wge_partition.CTS_BALANCE_LEVELS := 0
wge_partition.CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
wge_partition.CTS_CLUSTER_SIZE := 20
wge_partition.CTS_CLUSTER_DIAMETER := 50
# Hold repair margin (ps): flat timing reads hold inside a block a few picoseconds worse than alone
wge_partition.HOLD_MARGIN := 10
wge_partition.HOLD_BUFFER := BUFx2_ASAP7_75t_L

# Routing: capacity held back on each layer for the detailed router's pin access
wge_partition.ROUTE_ADJUST := M2:0.3 M3:0.25 M4:0.2 M5:0.2 M6:0.1
wge_partition.DROUTE_PASSES := 64

# ECO on extracted parasitics: setup margin (ps) for the few picoseconds by which sign-off's own
# extraction reads worse than the flow's, and the buffer that a port meeting logic gets
wge_partition.ECO_SETUP_MARGIN := 10
wge_partition.PORT_BUFFER := BUFx4_ASAP7_75t_L
# Port registers clocked more than this (ps) after their mean at SS get a stronger leaf buffer,
# against sign-off's port skew limit of 55.6 ps
wge_partition.ECO_PORT_SKEW := 40
# The ECO routes every net again, globally and then in detail (ECO_ROUTE all), as the routing
# stages did. With only the changed nets and those within 1 um and then 5 um of each
# changed cell routed again on the whole database, a rebuild of route-5's flow on a new machine
# left 1,088 markers after 64 iterations. With the changed nets routed alone and every other net
# held (ECO_ROUTE local), its first round ended with 11 markers, and the ECO's session, holding
# check_drc's data (38 GB on this database), was stopped for memory beside the second round.
wge_partition.ECO_CLEAR_RING := 0
wge_partition.ECO_ROUTE := all
wge_partition.ECO_ROUTE_ROUNDS := 1
wge_partition.DROUTE_ITERATIONS := 64
# Final database: filler after routing; physical cells stay out of the netlist
wge_partition.FINAL_SOURCE := 10_eco

# The top starts on the views of the routed database
wge_partition.PLAN_SOURCE := 9_droute
# The top's SDCs, whose early derate of the views each view checks against its own bound
wge_partition.VIEW_DERATE_SDCS := constraints/wge_top.func.sdc constraints/wge_top.shift.sdc
wge_partition.FILL_CELLS := $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))
wge_partition.PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
