source flow/lib/open.tcl

# the routing congestion heat map is filled only in a session with the GUI, run offscreen
set ::clock_tree_built 1
load_stage $results/11_global_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
gui::dump_heatmap Routing $reports/11_congestion.csv
exit
