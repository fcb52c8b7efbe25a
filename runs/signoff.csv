name,figure,value
tlb_bank,bench_cycles,3870
tlb_bank,bench_latency_max,10
tlb_bank,bench_latency_min,10
tlb_bank,bench_waves_per_cycle,1
tlb_bank,cell_area_um2,2136.39
tlb_bank,core_area_um2,6021.48
tlb_bank,die_area_um2,6021.48
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.00146
tlb_bank,period_ns,0.889
tlb_bank,power_mw,61.8154
tlb_bank,setup_slack_ns,0.02061
tlb_bank,synth_cells,12202
tlb_bank,timed_endpoints,11622
tlb_bank,wire_length_um,99022.4
tlb_resp,bench_cycles,3870
tlb_resp,bench_latency_max,10
tlb_resp,bench_latency_min,10
tlb_resp,bench_waves_per_cycle,1
tlb_resp,cell_area_um2,3429.9
tlb_resp,core_area_um2,5589.45
tlb_resp,die_area_um2,5589.45
tlb_resp,excepted_endpoints,12
tlb_resp,exceptions,4
tlb_resp,hold_slack_ns,0.001674
tlb_resp,max_delays_ns,0.889
tlb_resp,period_ns,0.889
tlb_resp,power_mw,11.4586
tlb_resp,setup_slack_ns,0.024145
tlb_resp,synth_cells,18588
tlb_resp,timed_endpoints,18932
tlb_resp,wire_length_um,192544
tlb_resp_trial,bench_cycles,3870
tlb_resp_trial,bench_latency_max,10
tlb_resp_trial,bench_latency_min,10
tlb_resp_trial,bench_waves_per_cycle,1
tlb_resp_trial,cell_area_um2,3426.26
tlb_resp_trial,core_area_um2,5589.45
tlb_resp_trial,die_area_um2,5589.45
tlb_resp_trial,excepted_endpoints,12
tlb_resp_trial,exceptions,4
tlb_resp_trial,hold_slack_ns,0.00142
tlb_resp_trial,max_delays_ns,0.889
tlb_resp_trial,period_ns,0.889
tlb_resp_trial,power_mw,11.383
tlb_resp_trial,setup_slack_ns,0.032006
tlb_resp_trial,synth_cells,18530
tlb_resp_trial,timed_endpoints,18848
tlb_resp_trial,wire_length_um,190991
tlb_top,bench_cycles,3870
tlb_top,bench_latency_max,10
tlb_top,bench_latency_min,10
tlb_top,bench_waves_per_cycle,1
tlb_top,cell_area_um2,7831.52
tlb_top,core_area_um2,46621.1
tlb_top,die_area_um2,46621.1
tlb_top,excepted_endpoints,516
tlb_top,exceptions,8
tlb_top,hold_slack_ns,0.003275
tlb_top,latency_spread,0
tlb_top,max_delays_ns,0.889
tlb_top,period_ns,0.889
tlb_top,power_mw,295.788
tlb_top,setup_slack_ns,0.051474
tlb_top,synth_cells,25412
tlb_top,timed_endpoints,51638
tlb_top,wire_length_um,643455
