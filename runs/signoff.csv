name,figure,value
arf,bench_burst_samples_per_cycle,1
arf,cell_area_um2,990853
arf,core_area_um2,3.34781e+06
arf,die_area_um2,3.50896e+06
arf,excepted_endpoints,826
arf,exceptions,8
arf,hold_slack_ns,0.045435
arf,max_delays_ns,8.138
arf,period_ns,8.138
arf,power_mw,53.7901
arf,setup_slack_ns,0.008753
arf,synth_cells,41294
arf,timed_endpoints,31980
arf,wire_length_um,3.4979e+06
