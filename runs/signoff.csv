name,figure,value
bushlark_scu-base,bench_cycles_per_observation,83.64
bushlark_scu-base,cell_area_um2,3651.79
bushlark_scu-base,core_area_um2,61678.8
bushlark_scu-base,die_area_um2,62253.7
bushlark_scu-base,excepted_endpoints,8
bushlark_scu-base,exceptions,8
bushlark_scu-base,hold_slack_ns,0.009262
bushlark_scu-base,max_delays_ns,1.111
bushlark_scu-base,period_ns,1.111
bushlark_scu-base,power_mw,115.865
bushlark_scu-base,setup_slack_ns,0.067927
bushlark_scu-base,synth_cells,12962
bushlark_scu-base,timed_endpoints,21450
bushlark_scu-base,wire_length_um,310512
bushlark_scu-eco1,bench_cycles_per_observation,87.21
bushlark_scu-eco1,cell_area_um2,3734.68
bushlark_scu-eco1,core_area_um2,61678.8
bushlark_scu-eco1,die_area_um2,62253.7
bushlark_scu-eco1,excepted_endpoints,8
bushlark_scu-eco1,exceptions,8
bushlark_scu-eco1,hold_slack_ns,0.009389
bushlark_scu-eco1,max_delays_ns,1.111
bushlark_scu-eco1,period_ns,1.111
bushlark_scu-eco1,power_mw,117.925
bushlark_scu-eco1,setup_slack_ns,0.067067
bushlark_scu-eco1,synth_cells,13197
bushlark_scu-eco1,timed_endpoints,21966
bushlark_scu-eco1,wire_length_um,323298
bushlark_scu-eco2,bench_cycles_per_observation,87.21
bushlark_scu-eco2,cell_area_um2,3866.95
bushlark_scu-eco2,core_area_um2,61678.8
bushlark_scu-eco2,die_area_um2,62253.7
bushlark_scu-eco2,excepted_endpoints,8
bushlark_scu-eco2,exceptions,8
bushlark_scu-eco2,hold_slack_ns,0.009981
bushlark_scu-eco2,max_delays_ns,1
bushlark_scu-eco2,period_ns,1
bushlark_scu-eco2,power_mw,128.254
bushlark_scu-eco2,setup_slack_ns,0.070454
bushlark_scu-eco2,synth_cells,13179
bushlark_scu-eco2,timed_endpoints,22106
bushlark_scu-eco2,wire_length_um,321966
bushlark_scu-final,bench_cycles_per_observation,87.21
bushlark_scu-final,cell_area_um2,3894.61
bushlark_scu-final,core_area_um2,61678.8
bushlark_scu-final,die_area_um2,62253.7
bushlark_scu-final,excepted_endpoints,8
bushlark_scu-final,exceptions,8
bushlark_scu-final,hold_slack_ns,0.009682
bushlark_scu-final,max_delays_ns,1.111
bushlark_scu-final,period_ns,1.111
bushlark_scu-final,power_mw,117.973
bushlark_scu-final,setup_slack_ns,0.050634
bushlark_scu-final,synth_cells,13026
bushlark_scu-final,timed_endpoints,21958
bushlark_scu-final,wire_length_um,327528
bushlark_scu_1ghz,bench_cycles_per_observation,87.21
bushlark_scu_1ghz,cell_area_um2,3820.54
bushlark_scu_1ghz,core_area_um2,61678.8
bushlark_scu_1ghz,die_area_um2,62253.7
bushlark_scu_1ghz,excepted_endpoints,8
bushlark_scu_1ghz,exceptions,8
bushlark_scu_1ghz,hold_slack_ns,0.009826
bushlark_scu_1ghz,max_delays_ns,1
bushlark_scu_1ghz,period_ns,1
bushlark_scu_1ghz,power_mw,128.509
bushlark_scu_1ghz,setup_slack_ns,0.070304
bushlark_scu_1ghz,synth_cells,13103
bushlark_scu_1ghz,timed_endpoints,22090
bushlark_scu_1ghz,wire_length_um,322643
bushlark_scu_lp,bench_cycles_per_observation,87.21
bushlark_scu_lp,cell_area_um2,3760.43
bushlark_scu_lp,cells_power_mw,7.04669
bushlark_scu_lp,core_area_um2,61678.8
bushlark_scu_lp,die_area_um2,62253.7
bushlark_scu_lp,excepted_endpoints,8
bushlark_scu_lp,exceptions,8
bushlark_scu_lp,hold_slack_ns,0.009959
bushlark_scu_lp,max_delays_ns,1
bushlark_scu_lp,period_ns,1
bushlark_scu_lp,power_mw,123.747
bushlark_scu_lp,setup_slack_ns,0.055785
bushlark_scu_lp,synth_cells,13179
bushlark_scu_lp,timed_endpoints,22102
bushlark_scu_lp,wire_length_um,326835
point_engine-base,cell_area_um2,5578.99
point_engine-base,core_area_um2,15383.6
point_engine-base,die_area_um2,15662.9
point_engine-base,excepted_endpoints,0
point_engine-base,exceptions,4
point_engine-base,hold_slack_ns,0.008864
point_engine-base,period_ns,1.111
point_engine-base,power_mw,24.927
point_engine-base,setup_slack_ns,0.047651
point_engine-base,synth_cells,26834
point_engine-base,timed_endpoints,35202
point_engine-base,wire_length_um,276477
point_engine-final,cell_area_um2,6495.29
point_engine-final,core_area_um2,15383.6
point_engine-final,die_area_um2,15662.9
point_engine-final,excepted_endpoints,0
point_engine-final,exceptions,4
point_engine-final,hold_slack_ns,0.008859
point_engine-final,period_ns,1.111
point_engine-final,power_mw,27.0656
point_engine-final,setup_slack_ns,0.060339
point_engine-final,synth_cells,33483
point_engine-final,timed_endpoints,38846
point_engine-final,wire_length_um,309383
point_engine_1ghz,cell_area_um2,6652.27
point_engine_1ghz,core_area_um2,15383.6
point_engine_1ghz,die_area_um2,15662.9
point_engine_1ghz,excepted_endpoints,0
point_engine_1ghz,exceptions,4
point_engine_1ghz,hold_slack_ns,0.007686
point_engine_1ghz,period_ns,1
point_engine_1ghz,power_mw,29.6058
point_engine_1ghz,setup_slack_ns,0.067898
point_engine_1ghz,synth_cells,33847
point_engine_1ghz,timed_endpoints,38978
point_engine_1ghz,wire_length_um,329267
point_engine_lp,cell_area_um2,6713.38
point_engine_lp,cells_power_mw,12.3342
point_engine_lp,core_area_um2,15383.6
point_engine_lp,die_area_um2,15662.9
point_engine_lp,excepted_endpoints,0
point_engine_lp,exceptions,4
point_engine_lp,hold_slack_ns,0.004928
point_engine_lp,period_ns,1
point_engine_lp,power_mw,28.4338
point_engine_lp,setup_slack_ns,0.027283
point_engine_lp,synth_cells,33812
point_engine_lp,timed_endpoints,39122
point_engine_lp,wire_length_um,318218
scatter_tile-base,cell_area_um2,3851.38
scatter_tile-base,core_area_um2,7742.07
scatter_tile-base,die_area_um2,7935.28
scatter_tile-base,excepted_endpoints,0
scatter_tile-base,exceptions,4
scatter_tile-base,hold_slack_ns,0.007176
scatter_tile-base,period_ns,1.111
scatter_tile-base,power_mw,21.1077
scatter_tile-base,setup_slack_ns,0.088219
scatter_tile-base,synth_cells,18829
scatter_tile-base,timed_endpoints,23342
scatter_tile-base,wire_length_um,156552
scatter_tile_1ghz,cell_area_um2,3957.87
scatter_tile_1ghz,core_area_um2,7742.07
scatter_tile_1ghz,die_area_um2,7935.28
scatter_tile_1ghz,excepted_endpoints,0
scatter_tile_1ghz,exceptions,4
scatter_tile_1ghz,hold_slack_ns,0.009943
scatter_tile_1ghz,period_ns,1
scatter_tile_1ghz,power_mw,22.8869
scatter_tile_1ghz,setup_slack_ns,0.052836
scatter_tile_1ghz,synth_cells,18962
scatter_tile_1ghz,timed_endpoints,23430
scatter_tile_1ghz,wire_length_um,165913
scatter_tile_lp,cell_area_um2,4027.35
scatter_tile_lp,cells_power_mw,6.04365
scatter_tile_lp,core_area_um2,7742.07
scatter_tile_lp,die_area_um2,7935.28
scatter_tile_lp,excepted_endpoints,0
scatter_tile_lp,exceptions,4
scatter_tile_lp,hold_slack_ns,0.010805
scatter_tile_lp,period_ns,1
scatter_tile_lp,power_mw,22.0665
scatter_tile_lp,setup_slack_ns,0.026357
scatter_tile_lp,synth_cells,18653
scatter_tile_lp,timed_endpoints,23466
scatter_tile_lp,wire_length_um,164413
