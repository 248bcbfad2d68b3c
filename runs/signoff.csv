name,figure,value
fno_tile,bench_plane_cycles,768
fno_tile,cell_area_um2,13464.4
fno_tile,core_area_um2,57430.2
fno_tile,die_area_um2,59549.7
fno_tile,excepted_endpoints,3302
fno_tile,exceptions,13
fno_tile,hold_slack_ns,0.007924
fno_tile,max_delays_ns,23.428
fno_tile,period_ns,0.714
fno_tile,power_mw,140.464
fno_tile,setup_slack_ns,0.00889
fno_tile,synth_cells,73266
fno_tile,timed_endpoints,68606
fno_tile,wire_length_um,677579
