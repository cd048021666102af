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
