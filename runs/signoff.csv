name,figure,value
hornet_lpm,bench_clear_cycles,2055
hornet_lpm,bench_lookup_latency_cycles,9
hornet_lpm,bench_update_interval_cycles,13.8
hornet_lpm,bench_writer_lanes,16
hornet_lpm,cell_area_um2,9365.42
hornet_lpm,core_area_um2,121713
hornet_lpm,die_area_um2,121713
hornet_lpm,excepted_endpoints,164
hornet_lpm,exceptions,8
hornet_lpm,hold_slack_ns,0.011745
hornet_lpm,max_delays_ns,0.83333
hornet_lpm,period_ns,0.83333
hornet_lpm,power_mw,95.8621
hornet_lpm,setup_slack_ns,0.102314
hornet_lpm,synth_cells,47670
hornet_lpm,timed_endpoints,47278
hornet_lpm,update_interval_lanes,220.8
hornet_lpm,wire_length_um,547377
hornet_lpm_eco1,bench_clear_cycles,2055
hornet_lpm_eco1,bench_lookup_latency_cycles,9
hornet_lpm_eco1,bench_update_interval_cycles,13.8
hornet_lpm_eco1,bench_writer_lanes,16
hornet_lpm_eco1,cell_area_um2,8709.92
hornet_lpm_eco1,core_area_um2,121713
hornet_lpm_eco1,die_area_um2,121713
hornet_lpm_eco1,excepted_endpoints,152
hornet_lpm_eco1,exceptions,8
hornet_lpm_eco1,hold_slack_ns,0.012365
hornet_lpm_eco1,max_delays_ns,0.833
hornet_lpm_eco1,period_ns,0.83333
hornet_lpm_eco1,power_mw,139.136
hornet_lpm_eco1,setup_slack_ns,0.049488
hornet_lpm_eco1,synth_cells,46082
hornet_lpm_eco1,timed_endpoints,47194
hornet_lpm_eco1,update_interval_lanes,220.8
hornet_lpm_eco1,wire_length_um,544198
hornet_lpm_fast,bench_clear_cycles,2055
hornet_lpm_fast,bench_lookup_latency_cycles,9
hornet_lpm_fast,bench_update_interval_cycles,11.8
hornet_lpm_fast,bench_writer_lanes,16
hornet_lpm_fast,cell_area_um2,9365.42
hornet_lpm_fast,core_area_um2,121713
hornet_lpm_fast,die_area_um2,121713
hornet_lpm_fast,excepted_endpoints,164
hornet_lpm_fast,exceptions,8
hornet_lpm_fast,hold_slack_ns,0.011745
hornet_lpm_fast,max_delays_ns,0.71429
hornet_lpm_fast,period_ns,0.71429
hornet_lpm_fast,power_mw,111.999
hornet_lpm_fast,setup_slack_ns,0.028915
hornet_lpm_fast,synth_cells,47670
hornet_lpm_fast,timed_endpoints,47278
hornet_lpm_fast,update_interval_lanes,188.8
hornet_lpm_fast,wire_length_um,547377
hornet_lpm_wide,bench_clear_cycles,2055
hornet_lpm_wide,bench_lookup_latency_cycles,9
hornet_lpm_wide,bench_update_interval_cycles,13.8
hornet_lpm_wide,bench_writer_lanes,16
hornet_lpm_wide,cell_area_um2,9356.44
hornet_lpm_wide,core_area_um2,121716
hornet_lpm_wide,die_area_um2,121716
hornet_lpm_wide,excepted_endpoints,164
hornet_lpm_wide,exceptions,8
hornet_lpm_wide,hold_slack_ns,0.011996
hornet_lpm_wide,max_delays_ns,0.83333
hornet_lpm_wide,period_ns,0.83333
hornet_lpm_wide,power_mw,96.6088
hornet_lpm_wide,setup_slack_ns,0.090674
hornet_lpm_wide,synth_cells,47670
hornet_lpm_wide,timed_endpoints,47278
hornet_lpm_wide,update_interval_lanes,220.8
hornet_lpm_wide,wire_length_um,802452
hornet_lpm_wide_fast,bench_clear_cycles,2055
hornet_lpm_wide_fast,bench_lookup_latency_cycles,9
hornet_lpm_wide_fast,bench_update_interval_cycles,11.8
hornet_lpm_wide_fast,bench_writer_lanes,16
hornet_lpm_wide_fast,cell_area_um2,9356.44
hornet_lpm_wide_fast,core_area_um2,121716
hornet_lpm_wide_fast,die_area_um2,121716
hornet_lpm_wide_fast,excepted_endpoints,164
hornet_lpm_wide_fast,exceptions,8
hornet_lpm_wide_fast,hold_slack_ns,0.011996
hornet_lpm_wide_fast,max_delays_ns,0.71429
hornet_lpm_wide_fast,period_ns,0.71429
hornet_lpm_wide_fast,power_mw,112.862
hornet_lpm_wide_fast,setup_slack_ns,0.031154
hornet_lpm_wide_fast,synth_cells,47670
hornet_lpm_wide_fast,timed_endpoints,47278
hornet_lpm_wide_fast,update_interval_lanes,188.8
hornet_lpm_wide_fast,wire_length_um,802452
