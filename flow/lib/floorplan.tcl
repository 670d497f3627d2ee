source flow/lib/open.tcl

load_stage $results/2_scan.odb
source $results/1_unit_area.tcl
source flow/arf/floorplan.tcl

report_to $reports/3_floorplan.txt { report_design_area }
save_stage 3_floorplan
write_def $results/3_floorplan.def
