name,figure,value
rtc_collector,bank_read_cycles_spread,0
rtc_collector,bench_bank_read_cycles_max,6
rtc_collector,bench_bank_read_cycles_min,6
rtc_collector,bench_completions_per_cycle,2
rtc_collector,bench_cycles,8919
rtc_collector,bench_dispatch_rays_per_cycle,2
rtc_collector,bench_ingress_rays_per_cycle,2
rtc_collector,bench_steady_end_ns,8180.5
rtc_collector,bench_steady_start_ns,2386.7
rtc_collector,bench_tokens_per_cycle,2
rtc_collector,bench_wave_uses_min,4
rtc_collector,cell_area_um2,25870.5
rtc_collector,core_area_um2,99596.7
rtc_collector,die_area_um2,103032
rtc_collector,excepted_endpoints,284
rtc_collector,exceptions,14
rtc_collector,hold_slack_ns,0.009675
rtc_collector,max_delays_ns,0.943
rtc_collector,period_ns,0.943
rtc_collector,power_mw,197.604
rtc_collector,setup_slack_ns,-0.050751
rtc_collector,synth_cells,157059
rtc_collector,timed_endpoints,133281
rtc_collector,wire_length_um,1.63001e+06
