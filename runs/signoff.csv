name,figure,value
ibar_icf,bench_candidates_per_kcycle,8000
ibar_icf,bench_hit_latency_cycles,11
ibar_icf,cell_area_um2,12919.9
ibar_icf,core_area_um2,114095
ibar_icf,die_area_um2,114853
ibar_icf,excepted_endpoints,21260
ibar_icf,exceptions,25
ibar_icf,hold_slack_ns,-0.013374
ibar_icf,max_delays_ns,8.32354
ibar_icf,period_ns,0.94118
ibar_icf,power_mw,220.77
ibar_icf,setup_slack_ns,0.000122
ibar_icf,synth_cells,82393
ibar_icf,timed_endpoints,88677
ibar_icf,wire_length_um,983553
icf_partition,bench_candidates_per_kcycle,8000
icf_partition,bench_hit_latency_cycles,11
icf_partition,cell_area_um2,5039.04
icf_partition,core_area_um2,13354.1
icf_partition,die_area_um2,13604.9
icf_partition,excepted_endpoints,0
icf_partition,exceptions,6
icf_partition,hold_slack_ns,0.0032
icf_partition,period_ns,0.94118
icf_partition,power_mw,29.1421
icf_partition,setup_slack_ns,0.010364
icf_partition,synth_cells,32668
icf_partition,timed_endpoints,37718
icf_partition,wire_length_um,253643
