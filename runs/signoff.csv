name,figure,value
arf,bench_burst_samples_per_cycle,1
arf,cell_area_um2,995157
arf,core_area_um2,3.3471e+06
arf,die_area_um2,3.50782e+06
arf,excepted_endpoints,822
arf,exceptions,8
arf,hold_slack_ns,0.035797
arf,max_delays_ns,8.138
arf,period_ns,8.138
arf,power_mw,54.8668
arf,setup_slack_ns,0.008272
arf,synth_cells,41225
arf,timed_endpoints,31918
arf,wire_length_um,3.51377e+06
