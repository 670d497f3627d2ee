source flow/lib/open.tcl
source flow/lib/clock.tcl

set ::clock_tree_built 1
set start $::env(ECO_START)
set end $::env(ECO_END)
load_stage $results/$start.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach corner {slow fast} {
    read_spef -corner $corner $results/${start}_$corner.spef
}

source flow/arf/eco.tcl

# written before any extraction, which would drop the router's patches
save_stage $end
write_def $results/$end.def
write_verilog $results/$end.v
