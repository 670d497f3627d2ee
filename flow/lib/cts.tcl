source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/scan_enable.tcl

load_stage $results/8_place.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
source flow/arf/clock.tcl
detailed_placement

# constraints again with the trees built, so that clocks propagate and port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
report_to $reports/10_cts_trees.txt {
    report_clock_trees slow
    report_clock_trees fast
    report_clock_branches slow
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -placement
report_to $reports/10_cts.txt {
    report_timing_summary
    report_clock_trees slow
    report_clock_trees fast
    report_timing_paths
    report_design_area
}
save_stage 10_cts
