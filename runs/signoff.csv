name,figure,value
arf,bench_burst_samples_per_cycle,1
arf,cell_area_um2,899774
arf,core_area_um2,3.3471e+06
arf,die_area_um2,3.50782e+06
arf,excepted_endpoints,822
arf,exceptions,8
arf,hold_slack_ns,0.051531
arf,max_delays_ns,8.138
arf,period_ns,8.138
arf,power_mw,41.4435
arf,setup_slack_ns,0.179488
arf,synth_cells,41310
arf,timed_endpoints,32776
arf,wire_length_um,3.43932e+06
