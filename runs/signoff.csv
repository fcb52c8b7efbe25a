name,figure,value
tlb_bank,bench_cycles,3870
tlb_bank,bench_latency_max,10
tlb_bank,bench_latency_min,10
tlb_bank,bench_waves_per_cycle,1
tlb_bank,cell_area_um2,2249.75
tlb_bank,core_area_um2,6021.48
tlb_bank,die_area_um2,6021.48
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.012299
tlb_bank,period_ns,0.889
tlb_bank,power_mw,61.874
tlb_bank,setup_slack_ns,0.016603
tlb_bank,synth_cells,12202
tlb_bank,timed_endpoints,11574
tlb_bank,wire_length_um,101960
