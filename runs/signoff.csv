name,figure,value
pme_front,bench_density_cycles_per_beat,1
pme_front,bench_deposit_cycles_per_particle,4
pme_front,bench_gather_cycles_per_particle,6
pme_front,bench_gather_latency_cycles,21
pme_front,bench_potential_cycles_per_beat,2
pme_front,bench_weighting_lanes,2
pme_front,cell_area_um2,1217.26
pme_front,core_area_um2,5009.92
pme_front,die_area_um2,6694.83
pme_front,excepted_endpoints,0
pme_front,exceptions,2
pme_front,hold_slack_ns,0.008128
pme_front,period_ns,0.833
pme_front,power_mw,17.0566
pme_front,setup_slack_ns,0.029554
pme_front,synth_cells,6584
pme_front,timed_endpoints,6820
pme_front,wire_length_um,94763.9
pme_slice,bench_density_cycles_per_beat,1
pme_slice,bench_deposit_cycles_per_particle,4
pme_slice,bench_gather_cycles_per_particle,6
pme_slice,bench_gather_latency_cycles,21
pme_slice,bench_potential_cycles_per_beat,2
pme_slice,bench_weighting_lanes,2
pme_slice,cell_area_um2,4722
pme_slice,core_area_um2,24834.8
pme_slice,die_area_um2,25558.6
pme_slice,excepted_endpoints,0
pme_slice,exceptions,2
pme_slice,hold_slack_ns,0.008208
pme_slice,period_ns,0.833
pme_slice,power_mw,46.8046
pme_slice,setup_slack_ns,0.021914
pme_slice,synth_cells,27443
pme_slice,timed_endpoints,19624
pme_slice,wire_length_um,286768
pme_top,bench_density_cycles_per_beat,1
pme_top,bench_deposit_cycles_per_particle,4
pme_top,bench_gather_cycles_per_particle,6
pme_top,bench_gather_latency_cycles,21
pme_top,bench_potential_cycles_per_beat,2
pme_top,bench_weighting_lanes,2
pme_top,cell_area_um2,2293.22
pme_top,core_area_um2,128939
pme_top,die_area_um2,129073
pme_top,excepted_endpoints,12
pme_top,exceptions,4
pme_top,gather_lane_cycles,12
pme_top,hold_slack_ns,0.005697
pme_top,max_delays_ns,0.4
pme_top,period_ns,0.833
pme_top,power_mw,206.805
pme_top,setup_slack_ns,0.003337
pme_top,synth_cells,7221
pme_top,timed_endpoints,16160
pme_top,wire_length_um,419791
