source flow/lib/open.tcl
source eco/spares.tcl

set ::clock_tree_built 1
set base_odb build/flow/arf/results/final.odb
if {[info exists ::env(ECO_ODB)]} { set base_odb $::env(ECO_ODB) }
load_stage $base_odb held
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "eco: $base_odb holds no detailed routes" }
set spares [read_spares [file dirname $base_odb]/spares.json]
set spare_cells [dict get $spares cells]

proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

# the net of every pin outside the spares
proc connections {} {
    global spare_cells
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $spare_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set found [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $found
}

proc find_pin {name where} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} { error "eco: $where: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: $where: [$inst getName] has no pin [string range $name [expr {$slash + 1}] end]" }
    return $iterm
}

# dont_touch is lifted from the cell and both nets for the edit only
proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
}

proc destroy_wires {names} {
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# read the change list
set changes $::env(ECO_CHANGES)
set stream [open $changes]
set lines [split [read $stream] "\n"]
close $stream
set commands {}
set line_number 0
foreach line $lines {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    if {[list [lindex $words 0] [llength $words]] ni {{net 2} {connect 3} {move 3}}} {
        error "eco: $changes line $line_number is no command: [string trim $line]"
    }
    lappend commands [list "$changes line $line_number" {*}$words]
}
if {![llength $commands]} { error "eco: $changes holds no change" }

# check every command before the first edit
set new_nets {}
set drivers {}
set loads {}
set used_pins {}
set moved_pins {}
foreach command $commands {
    lassign $command where verb first second
    if {$verb eq "net"} {
        if {[$block findNet $first] ne "NULL" || [dict exists $new_nets $first]} { error "eco: $where: net $first exists already" }
        dict set new_nets $first $where
        continue
    }
    set iterm [find_pin $first $where]
    if {[dict exists $used_pins $first]} { error "eco: $where: $first is changed twice" }
    dict set used_pins $first 1
    if {[$block findNet $second] eq "NULL" && ![dict exists $new_nets $second]} { error "eco: $where: no net $second" }
    set spare [dict exists $spare_cells [[$iterm getInst] getName]]
    if {$verb eq "connect" && !$spare} { error "eco: $where: [[$iterm getInst] getName] is no spare cell" }
    if {$verb eq "move" && $spare} { error "eco: $where: $first is a spare pin, which takes connect" }
    if {$verb eq "move" && ![$iterm isInputSignal]} { error "eco: $where: $first is no load pin" }
    if {$verb eq "move" && ![dict exists $new_nets $second]} { error "eco: $where: a load pin moves only onto a new net, not $second" }
    if {[$iterm isOutputSignal] && $verb eq "connect"} {
        if {[$iterm getNet] ne "NULL"} { error "eco: $where: $first drives [[$iterm getNet] getName] already" }
        if {![dict exists $new_nets $second]} { error "eco: $where: a spare output drives only a new net, not $second" }
        if {[dict exists $drivers $second]} { error "eco: $where: $second has a driver already" }
        dict set drivers $second $first
    } elseif {[$iterm isInputSignal]} {
        if {$verb eq "move" && [$iterm getNet] eq "NULL"} { error "eco: $where: $first is on no net" }
        dict lappend loads $second $first
        if {$verb eq "move"} { dict set moved_pins $first 1 }
    } else {
        error "eco: $where: $first is neither a signal input nor an output"
    }
}
dict for {name where} $new_nets {
    if {![dict exists $drivers $name]} { error "eco: $where: new net $name gets no driver" }
    if {![dict exists $loads $name]} { error "eco: $where: new net $name gets no load" }
}

set placed_before [placements]
set connected_before [connections]

# edits inside the incremental global route
global_route -start_incremental
set touched {}
foreach command $commands {
    lassign $command where verb first second
    if {$verb eq "net"} {
        odb::dbNet_create $block $first
        dict set touched $first 1
        continue
    }
    set iterm [find_pin $first $where]
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    dict set touched $second 1
    attach $iterm [$block findNet $second]
}

# the kit's Liberty limit, with antenna diodes counted as load and not as fanout
set fanout_limit 8
foreach name [dict keys $loads] {
    set fanout 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} { incr fanout }
    }
    if {$fanout > $fanout_limit} { error "eco: $name gets $fanout loads, over the fanout limit of $fanout_limit" }
}
set connected_after [connections]
dict for {pin net} $connected_before {
    if {[dict get $connected_after $pin] ne $net && ![dict exists $moved_pins $pin]} {
        error "eco: $pin moved from $net to [dict get $connected_after $pin] without a move command"
    }
}

# the base's scan chains with each spare flop whose scan input the list joins placed after the flop
# that drives it, and the flop after it taking its scan input from the spare
source flow/lib/scan.tcl
package require json
set stream [open [file dirname $base_odb]/scan_chains.json]
set chain_record [json::json2dict [read $stream]]
close $stream
set chains {}
set chain_of {}
foreach chain [dict get $chain_record chains] {
    set index [dict get $chain index]
    set members [lmap name [dict get $chain flops] { $block findInst $name }]
    if {"NULL" in $members} { error "eco: chain $index names a flop that the database lacks" }
    dict set chains $index [list [dict get $chain clock] $members]
    foreach inst $members { dict set chain_of [$inst getName] $index }
}
set stitched {}
foreach command $commands {
    lassign $command where verb first second
    if {$verb eq "connect" && [string match */SCD $first]} {
        dict set stitched [[[find_pin $first $where] getInst] getName] $where
    }
}
set pending [dict keys $stitched]
while {[llength $pending]} {
    set left {}
    foreach name $pending {
        set spare [$block findInst $name]
        set driver ""
        foreach iterm [[[$spare findITerm SCD] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![dict exists $chain_of [$driver getName]]} {
            lappend left $name
            continue
        }
        set index [dict get $chain_of [$driver getName]]
        lassign [dict get $chains $index] clock members
        set position [expr {[lsearch -exact $members $driver] + 1}]
        set members [linsert $members $position $spare]
        dict set chains $index [list $clock $members]
        dict set chain_of $name $index
        if {$position + 1 < [llength $members]} {
            set next [lindex $members [expr {$position + 1}]]
            set next_pin [$next getName]/SCD
            if {![dict exists $moved_pins $next_pin] && ![dict exists $stitched [$next getName]]} {
                error "eco: [dict get $stitched $name]: $next_pin still follows [$driver getName] in chain $index"
            }
        }
    }
    if {[llength $left] == [llength $pending]} {
        error "eco: [dict get $stitched [lindex $left 0]]: [lindex $left 0]/SCD is driven by no flop of a chain"
    }
    set pending $left
}
set chain_list {}
foreach index [lsort -integer [dict keys $chains]] {
    lappend chain_list [list $index {*}[dict get $chains $index]]
}

# ECO_CHECK_ONLY=1 ends here, after the fanout check on the edited nets and before any wire or file is changed
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"} {
    puts "eco: change list valid"
    exit 0
}

destroy_wires [dict keys $touched]
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# antenna repair by spare diodes only: the nearest cluster's free diode joins the net, and the net
# and the diode's tie net are routed again. No cell is added and no fill is removed.
set diodes 0
for {set round 0} {[set antennas [check_antennas -report_file $reports/eco_antennas.txt]]} {incr round} {
    set violated [lmap name [dict keys $touched] { expr {[check_antennas -net $name] ? $name : [continue]} }]
    if {![llength $violated]} {
        error "eco: $antennas antenna violations on nets that the change list does not touch, see $reports/eco_antennas.txt"
    }
    if {$round == $antenna_iterations} {
        error "eco: antenna violations left on [join $violated] after $round rounds of spare diodes"
    }
    global_route -start_incremental
    set rerouted {}
    foreach name $violated {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [pin_place $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        dict for {cluster entry} [dict get $spares clusters] {
            if {![dict exists $entry cells diode]} continue
            lassign [box_center [dict get $entry box]] cluster_x cluster_y
            set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
            foreach diode [dict get $entry cells diode] {
                set iterm [[$block findInst $diode] findITerm A]
                if {[is_tied $iterm] && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $iterm] }
            }
        }
        if {$best eq ""} { error "eco: antenna violation on $name and no free spare diode" }
        set iterm [lindex $best 1]
        puts [format "eco: %s joins %s, %.1f um away, for its antenna violation" [[$iterm getInst] getName] $name [lindex $best 0]]
        lappend rerouted $name [[$iterm getNet] getName]
        attach $iterm $net
        incr diodes
    }
    foreach name $rerouted { dict set touched $name 1 }
    destroy_wires $rerouted
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

set stream [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
if {$violations} { error "eco: $violations router violations left, see $reports/eco_drc.rpt" }

set placed_after [placements]
set differences {}
dict for {name entry} $placed_before {
    if {![dict exists $placed_after $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $placed_after $name] ne $entry} {
        lappend differences "$name was {$entry}, is {[dict get $placed_after $name]}"
    }
}
dict for {name entry} $placed_after {
    if {![dict exists $placed_before $name]} { lappend differences "$name added" }
}
if {[llength $differences]} {
    error "eco: [llength $differences] instances differ from $base_odb: [join [lrange $differences 0 9] {; }]"
}

# written before any extraction, which would drop the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_chain_file $results/scan_chains.json $chain_list scan_en test_mode
set stream [open $results/rerouted_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream

report_to $reports/eco.txt {
    puts "eco_base $base_odb"
    puts "eco_changes $changes"
    puts "nets_added [dict size $new_nets]"
    puts "spare_pins_connected [expr {[dict size $used_pins] - [dict size $moved_pins]}]"
    puts "load_pins_moved [dict size $moved_pins]"
    puts "spare_diodes $diodes"
    puts "nets_rerouted [dict size $touched]"
    puts "spare_flops_stitched [dict size $stitched]"
    puts "instances_changed 0"
    puts "router_violations $violations"
    puts "antenna_violations 0"
}
puts "eco: [dict size $touched] nets rerouted, $diodes spare diodes, no instance changed"
