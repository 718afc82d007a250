name,figure,value
assens_tile,bench_adopt_cycles,0
assens_tile,bench_dac_samples_per_cycle,16
assens_tile,bench_update_cycles,8131
assens_tile,cell_area_um2,2039.51
assens_tile,core_area_um2,2874.01
assens_tile,die_area_um2,3023.31
assens_tile,excepted_endpoints,0
assens_tile,exceptions,2
assens_tile,hold_slack_ns,0.005282
assens_tile,period_ns,1
assens_tile,power_mw,9.77157
assens_tile,setup_slack_ns,0.033723
assens_tile,synth_cells,10794
assens_tile,timed_endpoints,11250
assens_tile,wire_length_um,58711.5
assens_tile_1100,bench_adopt_cycles,0
assens_tile_1100,bench_dac_samples_per_cycle,16
assens_tile_1100,bench_update_cycles,8131
assens_tile_1100,cell_area_um2,2072.39
assens_tile_1100,core_area_um2,2874.01
assens_tile_1100,die_area_um2,3023.31
assens_tile_1100,excepted_endpoints,0
assens_tile_1100,exceptions,2
assens_tile_1100,hold_slack_ns,0.003258
assens_tile_1100,period_ns,0.909
assens_tile_1100,power_mw,10.7334
assens_tile_1100,setup_slack_ns,0.023915
assens_tile_1100,synth_cells,10988
assens_tile_1100,timed_endpoints,11250
assens_tile_1100,wire_length_um,59273.3
assens_tx,bench_adopt_cycles,0
assens_tx,bench_dac_samples_per_cycle,16
assens_tx,bench_update_cycles,8131
assens_tx,cell_area_um2,3529.29
assens_tx,core_area_um2,40850.1
assens_tx,die_area_um2,40850.1
assens_tx,excepted_endpoints,2776
assens_tx,exceptions,26
assens_tx,hold_slack_ns,0.008369
assens_tx,max_delays_ns,1
assens_tx,period_ns,1
assens_tx,power_mw,146.782
assens_tx,setup_slack_ns,0.061183
assens_tx,synth_cells,15046
assens_tx,timed_endpoints,26160
assens_tx,wire_length_um,435013
assens_tx_1100,bench_adopt_cycles,0
assens_tx_1100,bench_dac_samples_per_cycle,16
assens_tx_1100,bench_update_cycles,8131
assens_tx_1100,cell_area_um2,3570.76
assens_tx_1100,core_area_um2,40850.1
assens_tx_1100,die_area_um2,40850.1
assens_tx_1100,excepted_endpoints,2776
assens_tx_1100,exceptions,26
assens_tx_1100,hold_slack_ns,0.007475
assens_tx_1100,max_delays_ns,1.909
assens_tx_1100,period_ns,0.909
assens_tx_1100,power_mw,158.665
assens_tx_1100,setup_slack_ns,0.06383
assens_tx_1100,synth_cells,14676
assens_tx_1100,timed_endpoints,26160
assens_tx_1100,wire_length_um,422375
assens_tx_eco,bench_adopt_cycles,0
assens_tx_eco,bench_dac_samples_per_cycle,16
assens_tx_eco,bench_update_cycles,8131
assens_tx_eco,cell_area_um2,3581.78
assens_tx_eco,core_area_um2,40850.1
assens_tx_eco,die_area_um2,40850.1
assens_tx_eco,excepted_endpoints,2776
assens_tx_eco,exceptions,26
assens_tx_eco,hold_slack_ns,0.008369
assens_tx_eco,max_delays_ns,1
assens_tx_eco,period_ns,1
assens_tx_eco,power_mw,146.812
assens_tx_eco,setup_slack_ns,0.061175
assens_tx_eco,synth_cells,15016
assens_tx_eco,timed_endpoints,26160
assens_tx_eco,wire_length_um,444477
assens_tx_metal,bench_adopt_cycles,0
assens_tx_metal,bench_auto_adopt_cycles,3
assens_tx_metal,bench_dac_samples_per_cycle,16
assens_tx_metal,bench_update_cycles,8131
assens_tx_metal,cell_area_um2,3570.76
assens_tx_metal,core_area_um2,40850.1
assens_tx_metal,die_area_um2,40850.1
assens_tx_metal,excepted_endpoints,2780
assens_tx_metal,exceptions,26
assens_tx_metal,hold_slack_ns,0.007268
assens_tx_metal,max_delays_ns,1.909
assens_tx_metal,period_ns,0.909
assens_tx_metal,power_mw,158.675
assens_tx_metal,setup_slack_ns,0.06383
assens_tx_metal,synth_cells,14867
assens_tx_metal,timed_endpoints,26170
assens_tx_metal,wire_length_um,422833
