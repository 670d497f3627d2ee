set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc place_edge_pin {name edge position} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    switch $edge {
        north { set layer $pin_layer_vertical; set location [list $position $die_height]; set size {0.3 1.0} }
        south { set layer $pin_layer_vertical; set location [list $position 0]; set size {0.3 1.0} }
        west { set layer $pin_layer_horizontal; set location [list 0 $position]; set size {1.0 0.3} }
        east { set layer $pin_layer_horizontal; set location [list $die_width $position]; set size {1.0 0.3} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# pins spread evenly over a stretch of an edge, on the track grid of that edge's layer
proc place_edge_pins {names edge from to} {
    set pitch [expr {$edge eq "north" || $edge eq "south" ? 0.48 : 0.42}]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        place_edge_pin $name $edge [snap [expr {$from + ($index + 0.5) * $step}] $pitch]
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits $name\[$bit\] }
    return $bits
}

# stimulus bus: every output bit at the x of its input bit
foreach {name slot} $stim_pin_slots {
    place_edge_pin $name north [stim_slot_x $die_width $slot]
}
for {set bit 0} {$bit < 128} {incr bit} {
    set x [stim_slot_x $die_width $bit]
    place_edge_pin stim_in_data\[$bit\] north $x
    place_edge_pin stim_out_data\[$bit\] south $x
}
place_edge_pin stim_out_valid south [stim_slot_x $die_width 128]

# bands, from the macros around them
set rings [find_macros $ring_master $ring_pattern]
set stores [find_macros $store_master $store_pattern]
set band1 [list [lindex [inst_box [dict get $rings 2]] 3] [lindex [inst_box [dict get $rings 0]] 1]]
set band2 [list [lindex [inst_box [dict get $rings 4]] 3] [lindex [inst_box [dict get $stores even]] 1]]

# readout stream on the west edge of band 1
place_edge_pins [concat rd_valid rd_ready rd_first [bus rd_data 64]] west {*}$band1

# test, AXI4-Lite and cleaned stream on the east edge of band 2, south to north
set east_pins [concat [bus scan_out 8] [bus scan_in 8] test_mode scan_en \
    s_axi_rready s_axi_rvalid [bus s_axi_rresp 2] [bus s_axi_rdata 32] s_axi_arready s_axi_arvalid [bus s_axi_araddr 12] \
    s_axi_bready s_axi_bvalid [bus s_axi_bresp 2] s_axi_wready s_axi_wvalid [bus s_axi_wstrb 4] [bus s_axi_wdata 32] \
    s_axi_awready s_axi_awvalid [bus s_axi_awaddr 12] \
    [bus out_data 64] out_ready out_valid]
place_edge_pins $east_pins east {*}$band2

# every port placed
foreach bterm [$block getBTerms] {
    set placed [lmap bpin [$bterm getBPins] { expr {[$bpin getPlacementStatus] ne "NONE"} }]
    if {1 ni $placed} { error "port [$bterm getName] has no place" }
}
