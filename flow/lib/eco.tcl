source flow/lib/open.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
load_stage $results/12_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach corner {slow fast} {
    read_spef -corner $corner $results/12_route_$corner.spef
}

source flow/arf/eco.tcl

# written before any extraction, which would drop the router's patches
save_stage final
write_def $results/final.def
write_verilog $results/final.v
