name,figure,value
pme_front,bench_density_cycles_per_beat,1
pme_front,bench_deposit_cycles_per_particle,4
pme_front,bench_gather_cycles_per_particle,6
pme_front,bench_gather_latency_cycles,21
pme_front,bench_potential_cycles_per_beat,2
pme_front,bench_weighting_lanes,2
pme_front,cell_area_um2,1218.19
pme_front,core_area_um2,6111
pme_front,die_area_um2,6694.83
pme_front,excepted_endpoints,0
pme_front,exceptions,2
pme_front,hold_slack_ns,0.006084
pme_front,period_ns,0.833
pme_front,power_mw,11.4861
pme_front,setup_slack_ns,0.041921
pme_front,synth_cells,6634
pme_front,timed_endpoints,6823
pme_front,wire_length_um,94890.3
pme_front_1300,bench_density_cycles_per_beat,1
pme_front_1300,bench_deposit_cycles_per_particle,4
pme_front_1300,bench_gather_cycles_per_particle,6
pme_front_1300,bench_gather_latency_cycles,24
pme_front_1300,bench_potential_cycles_per_beat,2
pme_front_1300,bench_weighting_lanes,2
pme_front_1300,cell_area_um2,1248.05
pme_front_1300,core_area_um2,6244.44
pme_front_1300,die_area_um2,6833.69
pme_front_1300,excepted_endpoints,0
pme_front_1300,exceptions,2
pme_front_1300,hold_slack_ns,0.012075
pme_front_1300,period_ns,0.769
pme_front_1300,power_mw,12.5027
pme_front_1300,setup_slack_ns,0.048248
pme_front_1300,synth_cells,6970
pme_front_1300,timed_endpoints,6823
pme_front_1300,wire_length_um,98759.7
pme_front_fullrate,bench_density_cycles_per_beat,1
pme_front_fullrate,bench_deposit_cycles_per_particle,4
pme_front_fullrate,bench_gather_cycles_per_particle,3
pme_front_fullrate,bench_gather_latency_cycles,21
pme_front_fullrate,bench_potential_cycles_per_beat,2
pme_front_fullrate,bench_weighting_lanes,4
pme_front_fullrate,cell_area_um2,1249.93
pme_front_fullrate,core_area_um2,6112.52
pme_front_fullrate,die_area_um2,6723.64
pme_front_fullrate,excepted_endpoints,0
pme_front_fullrate,exceptions,2
pme_front_fullrate,hold_slack_ns,0.010521
pme_front_fullrate,period_ns,0.833
pme_front_fullrate,power_mw,11.804
pme_front_fullrate,setup_slack_ns,0.048194
pme_front_fullrate,synth_cells,6843
pme_front_fullrate,timed_endpoints,6819
pme_front_fullrate,wire_length_um,94173
pme_slice,bench_density_cycles_per_beat,1
pme_slice,bench_deposit_cycles_per_particle,4
pme_slice,bench_gather_cycles_per_particle,6
pme_slice,bench_gather_latency_cycles,21
pme_slice,bench_potential_cycles_per_beat,2
pme_slice,bench_weighting_lanes,2
pme_slice,cell_area_um2,4632.81
pme_slice,core_area_um2,24834.8
pme_slice,die_area_um2,25558.6
pme_slice,excepted_endpoints,0
pme_slice,exceptions,2
pme_slice,hold_slack_ns,0.004903
pme_slice,period_ns,0.833
pme_slice,power_mw,22.5091
pme_slice,setup_slack_ns,0.021065
pme_slice,synth_cells,27310
pme_slice,timed_endpoints,19632
pme_slice,wire_length_um,285772
pme_slice_1300,bench_density_cycles_per_beat,1
pme_slice_1300,bench_deposit_cycles_per_particle,4
pme_slice_1300,bench_gather_cycles_per_particle,6
pme_slice_1300,bench_gather_latency_cycles,24
pme_slice_1300,bench_potential_cycles_per_beat,2
pme_slice_1300,bench_weighting_lanes,2
pme_slice_1300,cell_area_um2,4807.68
pme_slice_1300,core_area_um2,25300.1
pme_slice_1300,die_area_um2,26030.5
pme_slice_1300,excepted_endpoints,0
pme_slice_1300,exceptions,2
pme_slice_1300,hold_slack_ns,0.006998
pme_slice_1300,period_ns,0.769
pme_slice_1300,power_mw,24.7176
pme_slice_1300,setup_slack_ns,0.011106
pme_slice_1300,synth_cells,27427
pme_slice_1300,timed_endpoints,21902
pme_slice_1300,wire_length_um,292607
pme_slice_eco,bench_density_cycles_per_beat,1
pme_slice_eco,bench_deposit_cycles_per_particle,4
pme_slice_eco,bench_gather_cycles_per_particle,6
pme_slice_eco,bench_gather_latency_cycles,21
pme_slice_eco,bench_potential_cycles_per_beat,2
pme_slice_eco,bench_weighting_lanes,2
pme_slice_eco,cell_area_um2,4657.16
pme_slice_eco,core_area_um2,24834.8
pme_slice_eco,die_area_um2,25558.6
pme_slice_eco,excepted_endpoints,0
pme_slice_eco,exceptions,2
pme_slice_eco,hold_slack_ns,0.004323
pme_slice_eco,period_ns,0.833
pme_slice_eco,power_mw,22.5504
pme_slice_eco,setup_slack_ns,0.015475
pme_slice_eco,synth_cells,27654
pme_slice_eco,timed_endpoints,19632
pme_slice_eco,wire_length_um,304095
pme_slice_fullrate,bench_density_cycles_per_beat,1
pme_slice_fullrate,bench_deposit_cycles_per_particle,4
pme_slice_fullrate,bench_gather_cycles_per_particle,3
pme_slice_fullrate,bench_gather_latency_cycles,21
pme_slice_fullrate,bench_potential_cycles_per_beat,2
pme_slice_fullrate,bench_weighting_lanes,4
pme_slice_fullrate,cell_area_um2,6366.27
pme_slice_fullrate,core_area_um2,28146.9
pme_slice_fullrate,die_area_um2,28917.6
pme_slice_fullrate,excepted_endpoints,0
pme_slice_fullrate,exceptions,2
pme_slice_fullrate,hold_slack_ns,0.004728
pme_slice_fullrate,period_ns,0.833
pme_slice_fullrate,power_mw,23.1541
pme_slice_fullrate,setup_slack_ns,0.032044
pme_slice_fullrate,synth_cells,37781
pme_slice_fullrate,timed_endpoints,25734
pme_slice_fullrate,wire_length_um,353903
pme_top,bench_density_cycles_per_beat,1
pme_top,bench_deposit_cycles_per_particle,4
pme_top,bench_gather_cycles_per_particle,6
pme_top,bench_gather_latency_cycles,21
pme_top,bench_potential_cycles_per_beat,2
pme_top,bench_weighting_lanes,2
pme_top,cell_area_um2,2107.54
pme_top,core_area_um2,128939
pme_top,die_area_um2,129073
pme_top,excepted_endpoints,12
pme_top,exceptions,4
pme_top,gather_lane_cycles,12
pme_top,hold_slack_ns,0.006765
pme_top,max_delays_ns,0.4
pme_top,period_ns,0.833
pme_top,power_mw,104.381
pme_top,setup_slack_ns,0.011309
pme_top,synth_cells,7232
pme_top,timed_endpoints,16140
pme_top,wire_length_um,371501
pme_top_1300,bench_density_cycles_per_beat,1
pme_top_1300,bench_deposit_cycles_per_particle,4
pme_top_1300,bench_gather_cycles_per_particle,6
pme_top_1300,bench_gather_latency_cycles,24
pme_top_1300,bench_potential_cycles_per_beat,2
pme_top_1300,bench_weighting_lanes,2
pme_top_1300,cell_area_um2,2452.33
pme_top_1300,core_area_um2,131142
pme_top_1300,die_area_um2,131277
pme_top_1300,excepted_endpoints,12
pme_top_1300,exceptions,4
pme_top_1300,gather_lane_cycles,12
pme_top_1300,hold_slack_ns,0.002084
pme_top_1300,max_delays_ns,0.4
pme_top_1300,period_ns,0.769
pme_top_1300,power_mw,115.655
pme_top_1300,setup_slack_ns,0.005208
pme_top_1300,synth_cells,8675
pme_top_1300,timed_endpoints,20018
pme_top_1300,wire_length_um,409350
pme_top_eco,bench_density_cycles_per_beat,1
pme_top_eco,bench_deposit_cycles_per_particle,4
pme_top_eco,bench_gather_cycles_per_particle,6
pme_top_eco,bench_gather_latency_cycles,21
pme_top_eco,bench_potential_cycles_per_beat,2
pme_top_eco,bench_weighting_lanes,2
pme_top_eco,cell_area_um2,2107.54
pme_top_eco,core_area_um2,128939
pme_top_eco,die_area_um2,129073
pme_top_eco,excepted_endpoints,12
pme_top_eco,exceptions,4
pme_top_eco,gather_lane_cycles,12
pme_top_eco,hold_slack_ns,0.006765
pme_top_eco,max_delays_ns,0.4
pme_top_eco,period_ns,0.833
pme_top_eco,power_mw,104.546
pme_top_eco,setup_slack_ns,0.011309
pme_top_eco,synth_cells,7232
pme_top_eco,timed_endpoints,16140
pme_top_eco,wire_length_um,371501
pme_top_fullrate,bench_density_cycles_per_beat,1
pme_top_fullrate,bench_deposit_cycles_per_particle,4
pme_top_fullrate,bench_gather_cycles_per_particle,3
pme_top_fullrate,bench_gather_latency_cycles,21
pme_top_fullrate,bench_potential_cycles_per_beat,2
pme_top_fullrate,bench_weighting_lanes,4
pme_top_fullrate,cell_area_um2,2542.93
pme_top_fullrate,core_area_um2,143592
pme_top_fullrate,die_area_um2,143734
pme_top_fullrate,excepted_endpoints,12
pme_top_fullrate,exceptions,4
pme_top_fullrate,gather_lane_cycles,12
pme_top_fullrate,hold_slack_ns,0.004928
pme_top_fullrate,max_delays_ns,0.4
pme_top_fullrate,period_ns,0.833
pme_top_fullrate,power_mw,108.713
pme_top_fullrate,setup_slack_ns,0.018333
pme_top_fullrate,synth_cells,8665
pme_top_fullrate,timed_endpoints,20018
pme_top_fullrate,wire_length_um,422234
pme_top_metal,bench_density_cycles_per_beat,1
pme_top_metal,bench_deposit_cycles_per_particle,4
pme_top_metal,bench_gather_cycles_per_particle,6
pme_top_metal,bench_gather_latency_cycles,21
pme_top_metal,bench_potential_cycles_per_beat,2
pme_top_metal,bench_weighting_lanes,2
pme_top_metal,cell_area_um2,2107.54
pme_top_metal,core_area_um2,128939
pme_top_metal,die_area_um2,129073
pme_top_metal,excepted_endpoints,12
pme_top_metal,exceptions,4
pme_top_metal,gather_lane_cycles,12
pme_top_metal,hold_slack_ns,0.006703
pme_top_metal,max_delays_ns,0.4
pme_top_metal,period_ns,0.833
pme_top_metal,power_mw,104.547
pme_top_metal,setup_slack_ns,0.011223
pme_top_metal,synth_cells,7359
pme_top_metal,timed_endpoints,16140
pme_top_metal,wire_length_um,373032
