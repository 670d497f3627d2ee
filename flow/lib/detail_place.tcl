source flow/lib/open.tcl

load_stage $results/7_resize.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# slow corner setup in functional mode, the moment loop on its own
set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -placement
set loop_registers [get_cells $moment_loop_registers]
set loop_paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -sort_by_slack]
if {![llength $loop_paths]} { error "no path from the moment registers back to themselves" }
set loop_slack [sta::time_sta_ui [[lindex $loop_paths 0] slack]]
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
report_to $reports/8_place.txt {
    puts [format "wns_slow_ns %.3f" [sta::worst_slack -max]]
    puts [format "tns_slow_ns %.3f" [sta::total_negative_slack -max]]
    puts [format "moment_loop_slack_ns %.3f" $loop_slack]
    puts "cells $cells"
    puts [format "cell_area_um2 %.0f" $cell_area]
    puts [format "macro_area_um2 %.0f" $macro_area]
    puts [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end
    report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
    report_checks -from $loop_registers -to $loop_registers -path_delay max -format full_clock_expanded
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
save_stage 8_place
write_def $results/8_place.def
