name,figure,value
fno_tile,bench_plane_cycles,768
fno_tile,cell_area_um2,13636.5
fno_tile,core_area_um2,57430.2
fno_tile,die_area_um2,59549.7
fno_tile,excepted_endpoints,3304
fno_tile,exceptions,14
fno_tile,hold_slack_ns,0.007924
fno_tile,max_delays_ns,24.428
fno_tile,period_ns,0.714
fno_tile,power_mw,140.481
fno_tile,setup_slack_ns,0.013692
fno_tile,synth_cells,73384
fno_tile,timed_endpoints,68758
fno_tile,wire_length_um,680194
fno_tile_1g6,bench_plane_cycles,768
fno_tile_1g6,cell_area_um2,14633.7
fno_tile_1g6,core_area_um2,57430.2
fno_tile_1g6,die_area_um2,59549.7
fno_tile_1g6,excepted_endpoints,3349
fno_tile_1g6,exceptions,14
fno_tile_1g6,hold_slack_ns,0.007014
fno_tile_1g6,max_delays_ns,24
fno_tile_1g6,period_ns,0.625
fno_tile_1g6,power_mw,163.516
fno_tile_1g6,setup_slack_ns,0.006741
fno_tile_1g6,synth_cells,80536
fno_tile_1g6,timed_endpoints,73125
fno_tile_1g6,wire_length_um,699396
fno_tile_1g6_r21,bench_plane_cycles,768
fno_tile_1g6_r21,cell_area_um2,14354.3
fno_tile_1g6_r21,core_area_um2,57430.2
fno_tile_1g6_r21,die_area_um2,59549.7
fno_tile_1g6_r21,excepted_endpoints,3349
fno_tile_1g6_r21,exceptions,14
fno_tile_1g6_r21,hold_slack_ns,0.005632
fno_tile_1g6_r21,max_delays_ns,24
fno_tile_1g6_r21,period_ns,0.625
fno_tile_1g6_r21,power_mw,162.565
fno_tile_1g6_r21,setup_slack_ns,0.006747
fno_tile_1g6_r21,synth_cells,80536
fno_tile_1g6_r21,timed_endpoints,73125
fno_tile_1g6_r21,wire_length_um,712031
