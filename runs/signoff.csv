name,figure,value
arf,bench_burst_samples_per_cycle,1
arf,cell_area_um2,995953
arf,core_area_um2,3.34995e+06
arf,die_area_um2,3.51291e+06
arf,excepted_endpoints,860
arf,exceptions,8
arf,hold_slack_ns,0.050499
arf,max_delays_ns,8.138
arf,period_ns,8.138
arf,power_mw,56.1571
arf,setup_slack_ns,0.218582
arf,synth_cells,41317
arf,timed_endpoints,32137
arf,wire_length_um,3.54441e+06
