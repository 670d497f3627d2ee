source flow/lib/open.tcl
source flow/lib/clock.tcl

set ::clock_tree_built 1
load_stage $results/10_cts.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc overflow {report} {
    if {![file exists $report]} { return 0 }
    set stream [open $report]
    set count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    return $count
}

# repairs outside the incremental window and only legalization inside it, since the resizer
# stops with EST-0104 when it starts within the window. Congestion is allowed here because the
# whole route at the end decides the overflow.
proc reroute_moved {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
}

# the resizer can string dozens of rebuffer cells one after another on a side path and still miss
# it; such chains are taken out again before hold repair
proc remove_rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [net_driver [[$inst findITerm A] getNet]]
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {($driver ne "" && [string match rebuffer* [$driver getName]])
            || ([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])} {
            lappend names [$inst getName]
        }
    }
    # the resizer's remove_buffers crashes here, so each is taken out in the database: its loads move
    # onto its input net
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        foreach bterm [$output getBTerms] { $bterm connect $input }
        odb::dbNet_destroy $output
        odb::dbInst_destroy $inst
    }
    puts "global route: [llength $names] chained rebuffer cells removed"
    return [llength $names]
}

proc repair_and_reroute {} {
    global setup_margin hold_margin
    estimate_parasitics -global_routing
    repair_design
    reroute_moved
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin
    if {[remove_rebuffer_chains]} { estimate_parasitics -global_routing }
    repair_timing -hold -hold_margin $hold_margin
    reroute_moved
}

# insert_buffer divides by zero (SIGFPE in dpl::Opendp::pointOffMacro) until the legalizer has run once
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion.rpt -allow_congestion -verbose
set first_overflow [overflow $reports/11_congestion.rpt]

# groups made late by clock wires that detour around the macros get stronger drivers, and the fabric
# root is delayed again to the core mean. Early groups get no pads here: pads placed from the global
# route's estimates made route-9's groups up to 0.3 ns late once routed.
foreach clock {clk_core clk_fabric} {
    balance_groups $clock $balance_percentile $balance_tolerance $balance_passes -global_routing 0
}

# after the resizes above, the resizer's next insertion or repair stops with EST-0104 unless the
# estimate is made afresh
estimate_parasitics -placement
delay_fabric_root $clock_tree_match $fabric_delay_limit -global_routing
reroute_moved
estimate_parasitics -placement

# repair with the routed parasitics, and again once the diodes load the long nets
repair_and_reroute
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
repair_and_reroute
if {[check_antennas]} {
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
check_placement -verbose
set antennas [check_antennas -report_file $reports/11_antennas.txt]

# a whole route of the final placement gives the guides for detailed routing and the true overflow
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion_final.rpt -allow_congestion
set final_overflow [overflow $reports/11_congestion_final.rpt]
set_case_analysis 0 [get_ports $test_ports]
estimate_parasitics -global_routing
report_to $reports/11_global_route.txt {
    puts "overflow_first $first_overflow"
    puts "overflow_final $final_overflow"
    puts "antenna_violations $antennas"
    report_timing_summary
    report_clock_trees slow
    report_clock_trees fast
    report_timing_paths
    report_design_area
}

if {$final_overflow || [sta::worst_slack -max -corner slow] < $route_start_slack} {
    write_db $results/11_global_route_failed.odb
    error "global route ends with $final_overflow overflowing tiles and setup [sta::worst_slack -max -corner slow] ns"
}
save_stage 11_global_route
