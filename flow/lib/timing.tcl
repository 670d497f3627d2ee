source flow/lib/open.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
set stem [file rootname $::env(TIMING_ODB)]
set mode [file rootname [file tail $::env(SDC_FILE)]]

read_libraries
read_db $::env(TIMING_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
}
read_sdc $::env(SDC_FILE)

report_to $::env(TIMING_REPORT) {
    puts "mode $mode, parasitics extracted from [file tail $::env(TIMING_ODB)]"
    report_timing_summary
    report_clock_trees slow
    report_clock_trees fast
    report_timing_paths
}
