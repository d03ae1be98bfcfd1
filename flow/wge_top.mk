# wge_top settings, by stage

# Synthesis
wge_top.RTL = $(sort $(wildcard rtl/top/*.sv rtl/partition/*.sv rtl/common/*.sv))
wge_top.BLACKBOX := wge_partition
wge_top.SYNTH_FLAVOR := L
wge_top.SYNTH_ADDER := kogge-stone
wge_top.SYNTH_KEEP := wge_lane wge_fp32_add
wge_top.CLOCK_PERIOD := 1111
wge_top.MACROS := fakeram_256x64 fakeram7_64x256

# Placement
wge_top.SDC := constraints/wge_top.func.sdc
wge_top.PLACE_DENSITY := 0.65
wge_top.MAX_FANOUT := 16
