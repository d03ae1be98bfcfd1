name,figure,value
wge_partition,bench_tile_cycles,16523
wge_partition,bench_tile_end_ns,18475.4
wge_partition,bench_tile_start_ns,118.322
wge_partition,cell_area_um2,6924.87
wge_partition,core_area_um2,22736.9
wge_partition,die_area_um2,23437.2
wge_partition,excepted_endpoints,0
wge_partition,exceptions,2
wge_partition,hold_slack_ns,0.006053
wge_partition,period_ns,1.111
wge_partition,power_mw,46.6145
wge_partition,setup_slack_ns,0.006418
wge_partition,synth_cells,54365
wge_partition,timed_endpoints,33936
wge_partition,wire_length_um,351624
wge_top,bench_tile_cycles,16523
wge_top,bench_tile_end_ns,18475.4
wge_top,bench_tile_start_ns,118.322
wge_top,cell_area_um2,8680.38
wge_top,core_area_um2,268125
wge_top,die_area_um2,273470
wge_top,excepted_endpoints,292
wge_top,exceptions,18
wge_top,hold_slack_ns,0.000349
wge_top,max_delays_ns,11.111
wge_top,period_ns,1.111
wge_top,power_mw,388.125
wge_top,setup_slack_ns,-0.027854
wge_top,synth_cells,36469
wge_top,timed_endpoints,46740
wge_top,wire_length_um,1.5386e+06
