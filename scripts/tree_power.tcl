# power of a clock tree stage at the typical corner, with the workload's activity from a sign-off run
# annotated by name. Registers, gates and logic keep their names from synthesis, and the tree's own
# cells take the activity of the clock or gated clock above them.
source flow/lib/platform.tcl
source flow/arf/setup.tcl

read_liberty [cell_liberty typ]
foreach master $macro_masters {
    read_liberty [macro_liberty $master typ]
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc constraints/arf_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

namespace eval ::so {}
source $::env(TREE_ACTIVITY)
report_power

# clock cells by master, with their internal and switching power
set totals {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp_1$} $master]} continue
    if {![string match *clk* [get_full_name $inst]] && $master ne "sg13g2_slgcp_1"} continue
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {![dict exists $totals $master]} { dict set totals $master {0 0.0 0.0} }
    lassign [dict get $totals $master] count internal_sum switching_sum
    dict set totals $master [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching}]]
}
foreach master [lsort [dict keys $totals]] {
    lassign [dict get $totals $master] count internal switching
    puts [format "clock_cells %s %d internal %.3f mW switching %.3f mW" $master $count [expr {1e3 * $internal}] [expr {1e3 * $switching}]]
}

set worst 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock_pin_slew_typ_ns %.3f" $worst]
