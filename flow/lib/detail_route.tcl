source flow/lib/open.tcl

set ::clock_tree_built 1
load_stage $results/11_global_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} { error "11_global_route.odb holds no global routes" }

# plain fill before routing, so that the router sees it; decap cells break the Metal1 spacing rules here
filler_placement $fill_cells
global_connect
check_placement -verbose

route_and_repair_antennas $reports/12_route_drc.rpt

# the database and DEF are written before any extraction, which drops the router's patches
save_stage 12_route
write_def $results/12_route.def

set stream [open $reports/12_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/12_antennas.txt]
report_to $reports/12_route.txt {
    puts "router_violations $violations"
    puts "antenna_violations $antennas"
    report_design_area
}
