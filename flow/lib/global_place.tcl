source flow/lib/open.tcl
source flow/lib/scan.tcl

load_stage $results/5_pdn.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# one tie cell for each load
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]

global_placement -timing_driven -density $place_density

# release the strip and stimulus flops, held at their pins so far, to repair and legalization
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# scan chains by location
set chains [stitch_scan_chains $scan_chains scan_en $scan_stripe]
write_chain_file $results/scan_chains.json $chains scan_en test_mode
foreach chain $chains {
    puts "scan: chain [lindex $chain 0] on [lindex $chain 1], [llength [lindex $chain 2]] flops"
}

estimate_parasitics -placement
report_to $reports/6_global_place.txt {
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}
save_stage 6_global_place
write_def $results/6_global_place.def
