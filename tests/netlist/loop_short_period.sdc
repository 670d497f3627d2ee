source constraints/arf_func.sdc

# the core clock at 4 ns, shorter than the loop's logic, so that the loop slack is negative
create_clock -name clk_core -period 4.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}
