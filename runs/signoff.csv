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
