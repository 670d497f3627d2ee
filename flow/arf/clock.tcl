set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# the branch of every register, to be kept through every edit of the tree below
set register_branches {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} { dict set register_branches [$inst getName] [clock_domain [[$inst findITerm CLK] getNet]] }
}

# gated leaves: each clock gate's registers in leaf groups behind leaf buffers, and the gate copied
# once for each group of leaf buffers by location. The tree then reaches every gate copy, so no
# gated net runs across the die, and a gated register sits two cells below the tree like an
# ungated one. insert_buffer needs one legalization in the session first.
detailed_placement
set gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match spare_* [$inst getName]] && ![is_top_gate $inst] ? $inst : [continue]}
}]
# a gate that clocks other gates (the writer's and the stimulus pipeline's) is grouped after them,
# once its loads stand where the copies of those gates were placed
set lower {}
set upper {}
foreach gate $gates {
    if {[drives_gates [[$gate findITerm GCLK] getNet] $clock_gate_cell]} { lappend upper $gate } else { lappend lower $gate }
}
set leaves 0
set copies 0
foreach group [list $lower $upper] {
    foreach gate $group {
        incr leaves [buffer_gate_leaves $gate $clock_leaf_sinks $clock_leaf_budget]
    }
    foreach gate $group {
        incr copies [split_clock_gate $gate $clock_leaf_sinks $clock_gate_budget]
    }
}
puts "clock: $leaves leaf buffers behind clock gates, $copies clock gate copies"

# the SRAM clock gates leave the register tree here and head lanes of their own below, which clock
# every macro well ahead of its capture flops and its input flops
set macro_gates {}
foreach sram $srams {
    set gate [net_driver [[$sram findITerm A_CLK] getNet]]
    if {$gate eq "" || ![is_top_gate $gate]} { error "clock: [$sram getName] is not clocked by its macro gate" }
    [$gate findITerm CLK] disconnect
    lappend macro_gates [list $sram $gate]
}

# the unit gates and a root buffer for each free branch stand side by side below their clock pin,
# on the pin's own short net, so that in idle only the free branch runs from the pin. Each gate
# drives a buffer beside it, whose net gets a tree of its own, since the gate's one small size can't
# drive a trunk. The tree builder would move the gates toward their sinks, so they are held there.
set tree_nets {}
set held {}
foreach port {clk_core clk_fabric} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [$box xMin]]
    set y [expr {[microns [$box yMin]] - 30.0}]
    set unit_loads {}
    set free_loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact [unit_gate_insts] $inst] < 0} {
            lappend free_loads $iterm
        } else {
            lappend unit_loads $iterm
        }
    }
    set free_net [add_clock_buffer free_$port $x [expr {$y - 10.0}] $port_net $clock_root_buffer]
    foreach iterm $free_loads {
        $iterm disconnect
        $iterm connect $free_net
    }
    lappend tree_nets $free_net
    lappend held [$block findInst clkbuf_free_$port]
    foreach iterm $unit_loads {
        set gate [$iterm getInst]
        set x [expr {$x + 10.0}]
        $gate setLocation [dbu $x] [dbu $y]
        $gate setPlacementStatus PLACED
        set gate_net [[$gate findITerm GCLK] getNet]
        set loads [lmap load [$gate_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        set unit_net [add_clock_buffer unit_[regsub {\.u_cell$} [$gate getName] ""] $x [expr {$y - 10.0}] $gate_net $clock_root_buffer]
        foreach load $loads {
            $load disconnect
            $load connect $unit_net
        }
        lappend tree_nets $unit_net
        lappend held $gate [$block findInst clkbuf_unit_[regsub {\.u_cell$} [$gate getName] ""]]
    }
}

# the test ports' trees, planned once the gate copies have added their scan enable loads; then the
# copies' enable nets and the long enable nets of the unit gates are repaired
detailed_placement
foreach port $scan_tree_ports {
    build_port_tree $port
}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

foreach inst $held { $inst setPlacementStatus FIRM }

# a tree for each free branch, to its leaf gate copies, registers and spare gates, and one below
# each unit gate
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -macro_clustering_size $clock_leaf_sinks -macro_clustering_max_diameter $clock_leaf_diameter \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none \
    -clk_nets [lmap net $tree_nets { $net getName }]

# the tree builder gives the ungated registers a tree of their own, balanced to the gates' tree by
# delay buffers. Their leaf buffers move onto the nets that clock the gate copies instead, and the
# rest of that tree is removed.
set moved 0
while {[set round [merge_register_leaves $clock_gate_cell $clock_leaf_sinks $clock_merge_reach]]} {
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

# SRAM lanes: a buffer beside the clk_core pin drives the macro gates, and each gate one lane of
# repeaters to its macro, down the central column and then along the macro's strip to its clock pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [microns [$pin_box xMin]]
set root_y [expr {[microns [$pin_box yMin]] - 20.0}]
set sram_net [add_clock_buffer sram_root $root_x $root_y [[$block findBTerm clk_core] getNet] $clock_lane_buffer]
foreach entry $macro_gates {
    lassign $entry sram gate
    $gate setLocation [dbu $root_x] [dbu [expr {$root_y - 30.0}]]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $sram_net
    set pin [$sram findITerm A_CLK]
    set gate_net [$pin getNet]
    $pin disconnect
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set lane_y [expr {[$sram getOrient] eq "R0" ? $pin_y - $row_height : $pin_y + 1.0}]
    set down [expr {$root_y - $lane_y}]
    set length [expr {$down + abs($root_x - $pin_x)}]
    set stages [expr {int(ceil($length / $sram_lane_spacing))}]
    set net $gate_net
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

# the free branch and the unit branches that come out early are delayed at their roots to the
# latest branch; then gate copies and ungated leaves that come out early are padded toward the
# tree's median, the drivers of late ones are upsized, and the fabric root is then delayed to the
# core tree's mean
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_fabric} {
    delay_branches $clock $branch_match $fabric_delay_limit -placement
    balance_groups $clock $balance_percentile $balance_tolerance $balance_passes -placement
}

# the fabric root's delay buffers are measured at legal places, since they start stacked on one spot
detailed_placement
delay_fabric_root $clock_tree_match $fabric_delay_limit -placement

# no register may have left its branch, so no sink of a gated unit hangs above its unit gate
set moved_branches 0
dict for {name branch} $register_branches {
    set now [clock_domain [[[$block findInst $name] findITerm CLK] getNet]]
    if {$now ne $branch} {
        if {$moved_branches < 5} { puts "clock: $name moved from $branch to $now" }
        incr moved_branches
    }
}
if {$moved_branches} { error "clock: $moved_branches registers left their clock branch" }
puts "clock: [dict size $register_branches] registers on their branches"
