source flow/lib/open.tcl

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)

# one corner in the session, so that the view gets that corner's own delays
read_liberty [cell_liberty $corner]
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
read_db $results/final.odb
read_spef $results/final_$corner.spef

# without the ports' driving cell, which the model would count into every arc
set stream [open constraints/arf_func.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $stream] ""]
close $stream
set model_sdc $handoff/arf_func_model.sdc
set stream [open $model_sdc w]
puts $stream $constraints
close $stream
read_sdc $model_sdc

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
