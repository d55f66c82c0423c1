name,figure,value
banyoles_twc,bench_full_load_end_ns,192377
banyoles_twc,bench_full_load_start_ns,137377
banyoles_twc,bench_hits_per_kcycle,652
banyoles_twc,bench_idle_end_ns,157377
banyoles_twc,bench_idle_start_ns,137377
banyoles_twc,bench_latency_max_link_cycles,16
banyoles_twc,bench_one_port_end_ns,169377
banyoles_twc,bench_one_port_start_ns,137377
banyoles_twc,cell_area_um2,614822
banyoles_twc,core_area_um2,2.70165e+06
banyoles_twc,die_area_um2,5.79365e+06
banyoles_twc,excepted_endpoints,6390
banyoles_twc,exceptions,19
banyoles_twc,hold_slack_ns,0.080548
banyoles_twc,max_delays_ns,8
banyoles_twc,period_ns,8.695
banyoles_twc,power_mw,41.4225
banyoles_twc,setup_slack_ns,0.48809
banyoles_twc,synth_cells,18012
banyoles_twc,timed_endpoints,51346
banyoles_twc,wire_length_um,2.18454e+06
banyoles_twc_assert,bench_full_load_end_ns,192577
banyoles_twc_assert,bench_full_load_start_ns,137577
banyoles_twc_assert,bench_hits_per_kcycle,652
banyoles_twc_assert,bench_idle_end_ns,157577
banyoles_twc_assert,bench_idle_start_ns,137577
banyoles_twc_assert,bench_latency_max_link_cycles,16
banyoles_twc_assert,bench_one_port_end_ns,169577
banyoles_twc_assert,bench_one_port_start_ns,137577
banyoles_twc_assert,cell_area_um2,614822
banyoles_twc_assert,core_area_um2,2.70165e+06
banyoles_twc_assert,die_area_um2,5.79365e+06
banyoles_twc_assert,excepted_endpoints,6476
banyoles_twc_assert,exceptions,19
banyoles_twc_assert,hold_slack_ns,0.079377
banyoles_twc_assert,max_delays_ns,8
banyoles_twc_assert,period_ns,8.695
banyoles_twc_assert,power_mw,98.8133
banyoles_twc_assert,setup_slack_ns,0.30863
banyoles_twc_assert,synth_cells,18148
banyoles_twc_assert,timed_endpoints,51317
banyoles_twc_assert,wire_length_um,2.20919e+06
banyoles_twc_counts,bench_full_load_end_ns,192577
banyoles_twc_counts,bench_full_load_start_ns,137577
banyoles_twc_counts,bench_hits_per_kcycle,652
banyoles_twc_counts,bench_idle_end_ns,157577
banyoles_twc_counts,bench_idle_start_ns,137577
banyoles_twc_counts,bench_latency_max_link_cycles,16
banyoles_twc_counts,bench_one_port_end_ns,169577
banyoles_twc_counts,bench_one_port_start_ns,137577
banyoles_twc_counts,cell_area_um2,614822
banyoles_twc_counts,core_area_um2,2.70165e+06
banyoles_twc_counts,die_area_um2,5.79365e+06
banyoles_twc_counts,excepted_endpoints,6476
banyoles_twc_counts,exceptions,19
banyoles_twc_counts,hold_slack_ns,0.079426
banyoles_twc_counts,max_delays_ns,8
banyoles_twc_counts,period_ns,8.695
banyoles_twc_counts,power_mw,98.8154
banyoles_twc_counts,setup_slack_ns,0.308759
banyoles_twc_counts,synth_cells,18165
banyoles_twc_counts,timed_endpoints,51317
banyoles_twc_counts,wire_length_um,2.21122e+06
banyoles_twc_eco,bench_full_load_end_ns,192377
banyoles_twc_eco,bench_full_load_start_ns,137377
banyoles_twc_eco,bench_hits_per_kcycle,652
banyoles_twc_eco,bench_idle_end_ns,157377
banyoles_twc_eco,bench_idle_start_ns,137377
banyoles_twc_eco,bench_latency_max_link_cycles,16
banyoles_twc_eco,bench_one_port_end_ns,169377
banyoles_twc_eco,bench_one_port_start_ns,137377
banyoles_twc_eco,cell_area_um2,614822
banyoles_twc_eco,core_area_um2,2.70165e+06
banyoles_twc_eco,die_area_um2,5.79365e+06
banyoles_twc_eco,excepted_endpoints,6390
banyoles_twc_eco,exceptions,19
banyoles_twc_eco,hold_slack_ns,0.07715
banyoles_twc_eco,max_delays_ns,8
banyoles_twc_eco,period_ns,8.695
banyoles_twc_eco,power_mw,41.4286
banyoles_twc_eco,setup_slack_ns,0.468803
banyoles_twc_eco,synth_cells,18005
banyoles_twc_eco,timed_endpoints,51346
banyoles_twc_eco,wire_length_um,2.1864e+06
banyoles_twc_reset,bench_full_load_end_ns,192577
banyoles_twc_reset,bench_full_load_start_ns,137577
banyoles_twc_reset,bench_hits_per_kcycle,652
banyoles_twc_reset,bench_idle_end_ns,157577
banyoles_twc_reset,bench_idle_start_ns,137577
banyoles_twc_reset,bench_latency_max_link_cycles,16
banyoles_twc_reset,bench_one_port_end_ns,169577
banyoles_twc_reset,bench_one_port_start_ns,137577
banyoles_twc_reset,cell_area_um2,614822
banyoles_twc_reset,core_area_um2,2.70165e+06
banyoles_twc_reset,die_area_um2,5.79365e+06
banyoles_twc_reset,excepted_endpoints,6420
banyoles_twc_reset,exceptions,19
banyoles_twc_reset,hold_slack_ns,0.082398
banyoles_twc_reset,max_delays_ns,8
banyoles_twc_reset,period_ns,8.695
banyoles_twc_reset,power_mw,98.7417
banyoles_twc_reset,setup_slack_ns,0.427875
banyoles_twc_reset,synth_cells,18103
banyoles_twc_reset,timed_endpoints,51367
banyoles_twc_reset,wire_length_um,2.18766e+06
