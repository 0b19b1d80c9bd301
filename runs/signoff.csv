name,figure,value
ezhou_hist,bench_bank_cycles_per_update,2
ezhou_hist,bench_bist_end_ns,554251
ezhou_hist,bench_bist_start_ns,121398
ezhou_hist,bench_event_rate_mevents,50
ezhou_hist,bench_updates_per_cycle,1
ezhou_hist,cell_area_um2,526140
ezhou_hist,core_area_um2,1.04771e+07
ezhou_hist,die_area_um2,1.59128e+07
ezhou_hist,excepted_endpoints,20208
ezhou_hist,exceptions,13
ezhou_hist,hold_slack_ns,0.025242
ezhou_hist,max_delays_ns,33
ezhou_hist,period_ns,11.111
ezhou_hist,power_mw,126.208
ezhou_hist,setup_slack_ns,0.078962
ezhou_hist,synth_cells,24898
ezhou_hist,timed_endpoints,36836
ezhou_hist,wire_length_um,2.35978e+06
ezhou_hist-eco,bench_bank_cycles_per_update,2
ezhou_hist-eco,bench_bist_end_ns,554251
ezhou_hist-eco,bench_bist_start_ns,121398
ezhou_hist-eco,bench_event_rate_mevents,50
ezhou_hist-eco,bench_updates_per_cycle,1
ezhou_hist-eco,cell_area_um2,593225
ezhou_hist-eco,core_area_um2,1.04771e+07
ezhou_hist-eco,die_area_um2,1.59128e+07
ezhou_hist-eco,excepted_endpoints,20146
ezhou_hist-eco,exceptions,15
ezhou_hist-eco,hold_slack_ns,0.03659
ezhou_hist-eco,max_delays_ns,33
ezhou_hist-eco,period_ns,11.111
ezhou_hist-eco,power_mw,130.735
ezhou_hist-eco,setup_slack_ns,0.875864
ezhou_hist-eco,synth_cells,24947
ezhou_hist-eco,timed_endpoints,36717
ezhou_hist-eco,wire_length_um,2.4168e+06
