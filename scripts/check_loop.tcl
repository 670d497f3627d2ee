source scripts/check_sta.tcl

set loop_registers [get_cells $moment_loop_registers]
set loop_clock_pins [get_pins -quiet -of_objects $loop_registers -filter "is_register_clock"]
puts "loop_registers [llength $loop_clock_pins]"

set paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -sort_by_slack]
if {![llength $paths]} {
    error "no timed path from the moment registers back to themselves"
}
set worst [lindex $paths 0]
puts [format "loop_slack_ns %.3f" [sta::time_sta_ui [$worst slack]]]
puts "loop_endpoint [get_full_name [$worst pin]]"

report_checks -from $loop_registers -to $loop_registers -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
