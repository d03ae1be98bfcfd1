# Well taps and end caps
source flow/common.tcl
read_db $build/3_pdn.odb

set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width $::env(MIN_ROW_WIDTH)
check_supplies

save 4_taps
