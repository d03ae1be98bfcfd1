name,figure,value
wge_partition,bench_tile_cycles,16523
wge_partition,bench_tile_end_ns,18475.4
wge_partition,bench_tile_start_ns,118.322
wge_partition,cell_area_um2,6944.16
wge_partition,core_area_um2,22742.7
wge_partition,die_area_um2,23443.1
wge_partition,excepted_endpoints,0
wge_partition,exceptions,2
wge_partition,hold_slack_ns,0.00475
wge_partition,period_ns,1.111
wge_partition,power_mw,46.6822
wge_partition,setup_slack_ns,0.005819
wge_partition,synth_cells,53951
wge_partition,timed_endpoints,33924
wge_partition,wire_length_um,356644
