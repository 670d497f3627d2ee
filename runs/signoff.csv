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
arf_eco,bench_burst_samples_per_cycle,1
arf_eco,cell_area_um2,937448
arf_eco,core_area_um2,3.3471e+06
arf_eco,die_area_um2,3.50782e+06
arf_eco,excepted_endpoints,852
arf_eco,exceptions,8
arf_eco,hold_slack_ns,0.050449
arf_eco,max_delays_ns,8.138
arf_eco,period_ns,8.138
arf_eco,power_mw,42.7121
arf_eco,setup_slack_ns,0.112786
arf_eco,synth_cells,41310
arf_eco,timed_endpoints,32796
arf_eco,wire_length_um,3.46536e+06
