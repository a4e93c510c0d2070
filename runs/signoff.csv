name,figure,value
pdct,bench_blocked_expiry_event_rate_mps,794
pdct,bench_cycles,56136
pdct,bench_event_rate_mps,766
pdct,bench_workload_end_ns,46399
pdct,bench_workload_start_ns,7243
pdct,cell_area_um2,4702.17
pdct,core_area_um2,46617.2
pdct,die_area_um2,48614.5
pdct,excepted_endpoints,12328
pdct,exceptions,16
pdct,hold_slack_ns,0.005833
pdct,max_delays_ns,1.176
pdct,period_ns,1.176
pdct,power_mw,90.7353
pdct,setup_slack_ns,0.113575
pdct,synth_cells,26606
pdct,timed_endpoints,28569
pdct,wire_length_um,420989
