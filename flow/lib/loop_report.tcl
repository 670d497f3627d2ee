source flow/lib/open.tcl

set ::clock_tree_built 1
set corner slow
set mode_sdc constraints/arf_func.sdc

read_liberty [cell_liberty $corner]
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
read_db $results/final.odb
read_spef $results/final_$corner.spef
read_sdc $mode_sdc

set loop_registers [get_cells $moment_loop_registers]
set loop_clock_pins [get_pins -quiet -of_objects $loop_registers -filter "is_register_clock"]
set paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -sort_by_slack]
if {![llength $paths]} {
    error "no timed path from the moment registers back to themselves"
}
set worst [lindex $paths 0]

report_to $::env(LOOP_REPORT) {
    puts "moment loop setup, mode [file rootname [file tail $mode_sdc]], $corner corner, parasitics final_$corner.spef"
    puts "loop_registers [llength $loop_clock_pins]"
    puts [format "loop_slack_ns %.3f" [sta::time_sta_ui [$worst slack]]]
    puts "loop_endpoint [get_full_name [$worst pin]]"
    puts ""
    report_checks -from $loop_registers -to $loop_registers -path_delay max -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 3
    report_checks -from $loop_registers -to $loop_registers -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
}
