name,figure,value
tfp_tile,bench_tile_latency_cycles,21
tfp_tile,cell_area_um2,4731.02
tfp_tile,core_area_um2,7612.22
tfp_tile,die_area_um2,7812.84
tfp_tile,excepted_endpoints,0
tfp_tile,exceptions,2
tfp_tile,hold_slack_ns,0.007784
tfp_tile,period_ns,1
tfp_tile,power_mw,13.5717
tfp_tile,setup_slack_ns,0.073661
tfp_tile,synth_cells,29306
tfp_tile,timed_endpoints,18558
tfp_tile,wire_length_um,117513
tfp_tile_eco,bench_tile_latency_cycles,21
tfp_tile_eco,cell_area_um2,4731.02
tfp_tile_eco,core_area_um2,7612.22
tfp_tile_eco,die_area_um2,7812.84
tfp_tile_eco,excepted_endpoints,0
tfp_tile_eco,exceptions,2
tfp_tile_eco,hold_slack_ns,0.007641
tfp_tile_eco,period_ns,1
tfp_tile_eco,power_mw,13.1925
tfp_tile_eco,setup_slack_ns,0.013656
tfp_tile_eco,synth_cells,29306
tfp_tile_eco,timed_endpoints,18558
tfp_tile_eco,wire_length_um,117513
tfp_top,bench_fit_rate_end_to_end_gfps,11.22
tfp_top,bench_fit_rate_gfps,11.534
tfp_top,cell_area_um2,11966.7
tfp_top,core_area_um2,170509
tfp_top,die_area_um2,172395
tfp_top,excepted_endpoints,6518
tfp_top,exceptions,10
tfp_top,hold_slack_ns,0.009801
tfp_top,max_delays_ns,6
tfp_top,period_ns,1
tfp_top,power_mw,251.987
tfp_top,setup_slack_ns,0.015147
tfp_top,synth_cells,42514
tfp_top,timed_endpoints,78750
tfp_top,wire_length_um,1.1729e+06
tfp_top_eco,bench_fit_rate_end_to_end_gfps,11.22
tfp_top_eco,bench_fit_rate_gfps,11.534
tfp_top_eco,cell_area_um2,11966.7
tfp_top_eco,core_area_um2,170509
tfp_top_eco,die_area_um2,172395
tfp_top_eco,excepted_endpoints,6518
tfp_top_eco,exceptions,10
tfp_top_eco,hold_slack_ns,0.009751
tfp_top_eco,max_delays_ns,6
tfp_top_eco,period_ns,1
tfp_top_eco,power_mw,246.598
tfp_top_eco,setup_slack_ns,0.006115
tfp_top_eco,synth_cells,42514
tfp_top_eco,timed_endpoints,78750
tfp_top_eco,wire_length_um,1.1729e+06
