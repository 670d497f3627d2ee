source flow/lib/open.tcl

load_stage $results/6_spares.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout
buffer_ports
repair_design

estimate_parasitics -placement
report_to $reports/7_resize.txt {
    report_design_area
    report_worst_slack -max
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
save_stage 7_resize
