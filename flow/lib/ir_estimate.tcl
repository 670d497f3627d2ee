source flow/lib/open.tcl

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
read_def $results/8_place.def
read_sdc $::env(SDC_FILE)

# the grid analysis takes the platform's layer values, meant for wire estimates, in place of the kit's
# resistances, which sign-off uses. Only the platform's wire values are read here, for the power.
set stream [open $platform_dir/setRC.tcl]
foreach line [split [read $stream] "\n"] {
    if {[string match "set_wire_rc *" $line]} { eval $line }
}
close $stream
estimate_parasitics -placement
report_to $reports/9_power.txt { report_power -corner slow }

# static drop at the default activity, fed from the TopMetal1 straps as the block pins
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $reports/9_ir_$net.csv
}
