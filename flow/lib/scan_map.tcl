source flow/lib/open.tcl

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
read_verilog $results/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use

# abc buffers, rebuilt by repair_design once placed
remove_buffers

scan_replace

report_to $reports/2_scan_cells.txt { report_cell_usage }
save_stage 2_scan
