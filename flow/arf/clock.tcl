set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# gated leaves: each clock gate's registers in leaf groups behind leaf buffers, and the gate copied
# once for each group of leaf buffers by location. The tree then reaches every gate copy, so no
# gated net runs across the die, and a gated register sits two cells below the tree like an
# ungated one. insert_buffer needs one legalization in the session first.
detailed_placement
set gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
set leaves 0
foreach gate $gates {
    incr leaves [buffer_gate_leaves $gate $clock_leaf_sinks $clock_leaf_budget]
}
set copies 0
foreach gate $gates {
    incr copies [split_clock_gate $gate $clock_leaf_sinks $clock_gate_budget]
}
puts "clock: $leaves leaf buffers behind clock gates, $copies clock gate copies"

# the test ports' trees, planned once the gate copies have added their scan enable loads; then the
# copies' enable nets are repaired
detailed_placement
foreach port $scan_tree_ports {
    build_port_tree $port
}
detailed_placement
repair_design
detailed_placement

# the SRAM clock pins leave the register tree here and get lanes of their own below, which clock
# every macro well ahead of its capture flops and its input flops
foreach sram $srams {
    [$sram findITerm A_CLK] disconnect
}

# trees of both clocks, each from its pin on the north edge down the central column, to the gate
# copies and the ungated registers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -macro_clustering_size $clock_leaf_sinks -macro_clustering_max_diameter $clock_leaf_diameter \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none \
    -clk_nets [lmap port {clk_core clk_fabric} { [[$block findBTerm $port] getNet] getName }]

# the tree builder gives the ungated registers a tree of their own, balanced to the gates' tree by
# delay buffers. Their leaf buffers move onto the nets that clock the gate copies instead, and the
# rest of that tree is removed.
set moved 0
while {[set round [merge_register_leaves $clock_gate_cell $clock_leaf_sinks]]} {
    incr moved $round
}
puts "clock: $moved register leaf buffers moved onto clock gate nets, [remove_idle_clock_cells] idle tree cells removed"

# nets over the fanout limit are split between copies of their buffer
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr split [split_clock_loads [$iterm getNet] $clock_leaf_sinks]
        }
    }
}
puts "clock: $split buffer copies for wide clock nets"

# SRAM lanes: a buffer beside the clk_core pin drives one lane of repeaters to each macro, down
# the central column and then along the macro's strip to its clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [microns [$pin_box xMin]]
set root_y [expr {[microns [$pin_box yMin]] - 20.0}]
set sram_net [add_clock_buffer sram_root $root_x $root_y [[$block findBTerm clk_core] getNet] $clock_lane_buffer]
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set lane_y [expr {[$sram getOrient] eq "R0" ? $pin_y - $row_height : $pin_y + 1.0}]
    set down [expr {$root_y - $lane_y}]
    set length [expr {$down + abs($root_x - $pin_x)}]
    set stages [expr {int(ceil($length / $sram_lane_spacing))}]
    set net $sram_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$stage * $length / $stages}]
        if {$along <= $down} {
            set x $root_x
            set y [expr {$root_y - $along}]
        } else {
            set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $down)}]
            set y $lane_y
        }
        set net [add_clock_buffer sram_[$sram getId]_$stage $x $y $net $clock_lane_buffer]
    }
    $pin connect $net
}

# gate copies and ungated leaves that come out early are padded toward the tree's median, the drivers
# of late ones are upsized, and the fabric root is then delayed to the core tree's mean
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_fabric} {
    balance_groups $clock $balance_percentile $balance_tolerance $balance_passes -placement
}

# the fabric root's delay buffers are measured at legal places, since they start stacked on one spot
detailed_placement
delay_fabric_root $clock_tree_match $fabric_delay_limit -placement
