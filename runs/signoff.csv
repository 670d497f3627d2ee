name,figure,value
arf,bench_burst_samples_per_cycle,1
arf,cell_area_um2,947937
arf,core_area_um2,3.3471e+06
arf,die_area_um2,3.50782e+06
arf,excepted_endpoints,1014
arf,exceptions,8
arf,hold_slack_ns,0.052797
arf,max_delays_ns,8.138
arf,period_ns,8.138
arf,power_mw,54.8025
arf,setup_slack_ns,0.194569
arf,synth_cells,41449
arf,timed_endpoints,33022
arf,wire_length_um,3.52281e+06
arf_eco,bench_burst_samples_per_cycle,1
arf_eco,cell_area_um2,947937
arf_eco,core_area_um2,3.3471e+06
arf_eco,die_area_um2,3.50782e+06
arf_eco,excepted_endpoints,1018
arf_eco,exceptions,8
arf_eco,hold_slack_ns,0.052795
arf_eco,max_delays_ns,8.138
arf_eco,period_ns,8.138
arf_eco,power_mw,54.8027
arf_eco,setup_slack_ns,0.19485
arf_eco,synth_cells,41449
arf_eco,timed_endpoints,33034
arf_eco,wire_length_um,3.52313e+06
arf_rev2,bench_burst_samples_per_cycle,1
arf_rev2,cell_area_um2,937459
arf_rev2,core_area_um2,3.3471e+06
arf_rev2,die_area_um2,3.50782e+06
arf_rev2,excepted_endpoints,858
arf_rev2,exceptions,8
arf_rev2,hold_slack_ns,0.050465
arf_rev2,max_delays_ns,8.138
arf_rev2,period_ns,8.138
arf_rev2,power_mw,42.7351
arf_rev2,setup_slack_ns,0.224744
arf_rev2,synth_cells,41327
arf_rev2,timed_endpoints,32810
arf_rev2,wire_length_um,3.46906e+06
