set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# the SRAM clock pins leave the register tree here and get lanes of their own below, which clock
# every macro well ahead of its capture flops and its input flops
foreach sram $srams {
    [$sram findITerm A_CLK] disconnect
}

# register trees of both clocks, each from its pin on the north edge down the central column
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none

# the tree builder leaves short gated trees without inner levels, so that their first buffer can
# drive up to 32 leaf buffers. Loads beyond the fanout limit are split into groups by location.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr split [split_clock_loads [$iterm getNet] $clock_leaf_sinks]
        }
    }
}
puts "clock: $split buffers split wide clock nets"

# SRAM lanes: a buffer beside the clk_core pin drives one lane of repeaters to each macro, down
# the central column and then along the macro's strip to its clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [microns [$pin_box xMin]]
set root_y [expr {[microns [$pin_box yMin]] - 20.0}]
set sram_net [add_clock_buffer sram_root $root_x $root_y [[$block findBTerm clk_core] getNet]]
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
        set net [add_clock_buffer sram_[$sram getId]_$stage $x $y $net]
    }
    $pin connect $net
}

# clock gates and ungated leaves that the tree builder left early are padded toward the late end
# of their tree, and the fabric root is then delayed to the core tree's mean
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_fabric} {
    balance_groups $clock $balance_percentile $balance_tolerance $balance_passes -placement
}
delay_fabric_root $clock_tree_match $fabric_delay_limit -placement
