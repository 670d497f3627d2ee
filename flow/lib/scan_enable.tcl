# planned buffer trees for the test ports, which reach every scan flop and clock gate

set scan_tree_wire_cap 0.000145
set scan_tree_sink_cap 0.005
set scan_tree_input_caps {sg13g2_buf_2 0.0025 sg13g2_buf_4 0.0035 sg13g2_buf_8 0.0080 sg13g2_buf_16 0.0160}

# tree buffers on a net longer than this take at least buf_8, whose larger gate keeps the net's
# antenna ratio in the rule: route-x1 gave diodes to nets of 775 um and more into buf_2 and buf_4
set scan_tree_antenna_span 250.0
set scan_tree_antenna_buffer sg13g2_buf_8

proc tree_span {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc is_tree_load {point} {
    set iterm [lindex $point 0]
    return [expr {$iterm ne "" && [string match *_tree_* [[$iterm getInst] getName]]}]
}

# a net routes its half perimeter with two pins and about 1.3 times that with eight
proc tree_load {points} {
    global scan_tree_wire_cap scan_tree_antenna_span scan_tree_antenna_buffer scan_tree_input_caps
    set span [tree_span $points]
    set pins 0.0
    foreach point $points {
        set cap [lindex $point 3]
        if {$span > $scan_tree_antenna_span && [is_tree_load $point]} {
            set cap [expr {max($cap, [dict get $scan_tree_input_caps $scan_tree_antenna_buffer])}]
        }
        set pins [expr {$pins + $cap}]
    }
    set factor [expr {min(1.3, 1.0 + 0.05 * ([llength $points] - 2))}]
    return [expr {$pins + $factor * $span * $scan_tree_wire_cap}]
}

# groups of at most limit loads within the budget, by halving along the longer side
proc tree_groups {loads limit budget} {
    if {[llength $loads] < 2} { return [list $loads] }
    if {[llength $loads] <= $limit && [tree_load $loads] <= $budget} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set parts [expr {max(2, int(ceil(double([llength $loads]) / $limit)))}]
    set half [expr {($parts / 2) * [llength $loads] / $parts}]
    return [concat [tree_groups [lrange $loads 0 [expr {$half - 1}]] $limit $budget] \
        [tree_groups [lrange $loads $half end] $limit $budget]]
}

# the place of the load nearest the group's mean, which is legal ground
proc tree_place {loads} {
    set x [mean [lmap load $loads { lindex $load 1 }]]
    set y [mean [lmap load $loads { lindex $load 2 }]]
    set best [lindex $loads 0]
    foreach load $loads {
        if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) < abs([lindex $best 1] - $x) + abs([lindex $best 2] - $y)} {
            set best $load
        }
    }
    return [lrange $best 1 2]
}

# a point outside the macros and their halos
proc tree_legal {x y} {
    global macro_halo scan_tree_macros
    if {![info exists scan_tree_macros]} {
        set scan_tree_macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [inst_box $inst] : [continue]} }]
    }
    foreach box $scan_tree_macros {
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $macro_halo - 2}]
        set y1 [expr {$y1 - $macro_halo - 2}]
        set x2 [expr {$x2 + $macro_halo + 2}]
        set y2 [expr {$y2 + $macro_halo + 2}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
            [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -real -index 0 $moves] 0] move x y
    }
    lassign [core_box] core_x1 core_y1 core_x2 core_y2
    return [list [expr {min(max($x, $core_x1 + 2), $core_x2 - 10)}] [expr {min(max($y, $core_y1 + 2), $core_y2 - 4)}]]
}

proc tree_buffer {port x y} {
    global scan_tree_count
    set block [ord::get_db_block]
    set name ${port}_tree_[incr scan_tree_count($port)]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    lassign [tree_legal $x $y] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# a net from the driver's output to the loads, and the driver sized for it
proc tree_net {driver loads} {
    global scan_tree_sizes scan_tree_input_caps scan_tree_antenna_span scan_tree_antenna_buffer
    set block [ord::get_db_block]
    # a net named like an instance reads as that instance's pins in SPEF (STA-1652)
    set net [odb::dbNet_create $block [$driver getName]_out]
    [$driver findITerm X] connect $net
    foreach load $loads { [lindex $load 0] connect $net }
    lassign [$driver getLocation] x y
    set points [concat [list [list {} [microns $x] [microns $y] 0.0]] $loads]
    set load [tree_load $points]
    if {[tree_span $points] > $scan_tree_antenna_span} {
        set smallest [lsearch $scan_tree_sizes $scan_tree_antenna_buffer]
        foreach point $loads {
            if {![is_tree_load $point]} continue
            set inst [[lindex $point 0] getInst]
            if {[lsearch $scan_tree_sizes [[$inst getMaster] getName]] < $smallest} {
                resize_clock_buffer $inst $scan_tree_antenna_buffer
            }
        }
    }
    foreach {master limit} $scan_tree_sizes {
        if {$load <= $limit} break
    }
    resize_clock_buffer $driver $master
    return $net
}

proc tree_input {inst} {
    global scan_tree_input_caps
    lassign [$inst getLocation] x y
    return [list [$inst findITerm A] [microns $x] [microns $y] [dict get $scan_tree_input_caps [[$inst getMaster] getName]]]
}

# a driver reaches loads directly where they fit one net, else through one repeater among them, else
# through a repeater at each half's place, or at the midpoint for a half of one load, which halves
# the spread each time
proc tree_attach {port driver loads} {
    global scan_tree_loads scan_tree_budget
    lassign [$driver getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set with_driver [concat [list [list {} $x $y 0.0]] $loads]
    if {[llength $loads] <= $scan_tree_loads && [tree_load $with_driver] <= $scan_tree_budget} {
        tree_net $driver $loads
        return
    }
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set repeater [tree_buffer $port [expr {($x + [lindex $load 1]) / 2.0}] [expr {($y + [lindex $load 2]) / 2.0}]]
        tree_attach $port $repeater $loads
        tree_attach $port $driver [list [tree_input $repeater]]
        return
    }
    set place [tree_place $loads]
    if {[llength $loads] <= $scan_tree_loads && [tree_load [concat [list [list {} {*}$place 0.0]] $loads]] <= $scan_tree_budget} {
        set repeater [tree_buffer $port {*}$place]
        tree_net $repeater $loads
        tree_attach $port $driver [list [tree_input $repeater]]
        return
    }
    set repeaters {}
    foreach half [tree_groups $loads [expr {([llength $loads] + 1) / 2}] 1e9] {
        if {[llength $half] == 1} {
            set load [lindex $half 0]
            set repeater [tree_buffer $port [expr {($x + [lindex $load 1]) / 2.0}] [expr {($y + [lindex $load 2]) / 2.0}]]
        } else {
            set repeater [tree_buffer $port {*}[tree_place $half]]
        }
        tree_attach $port $repeater $half
        lappend repeaters [tree_input $repeater]
    }
    tree_attach $port $driver $repeaters
}

# the loads of a port's network, its buffers removed. An inverter is a load like any logic cell,
# since synthesis may share one port's inversion between the reset bypass and the gates' test enable.
proc strip_port_network {port {strip 1}} {
    global scan_tree_sink_cap
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set nets [list $root]
    set sinks {}
    set buffers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend buffers $inst
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm [microns $x] [microns $y] $scan_tree_sink_cap]
            }
        }
    }
    if {!$strip} { return [list $sinks 0] }
    foreach sink $sinks { [lindex $sink 0] disconnect }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    return [list $sinks [llength $buffers]]
}

# leaves and branches from the loads up, then from the port's pin down to what is left
proc build_port_tree {port} {
    global scan_tree_loads scan_tree_budget scan_tree_count
    set scan_tree_count($port) 0
    set block [ord::get_db_block]
    lassign [strip_port_network $port 0] sinks
    if {[llength $sinks] <= $scan_tree_loads} {
        puts "scan tree: $port has [llength $sinks] loads and keeps its repaired net"
        return 0
    }
    lassign [strip_port_network $port] sinks removed
    set members $sinks
    while 1 {
        set groups [tree_groups $members $scan_tree_loads $scan_tree_budget]
        if {[llength $groups] == [llength $members] || [llength $groups] == 1} break
        set next {}
        foreach group $groups {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set driver [tree_buffer $port {*}[tree_place $group]]
            tree_net $driver $group
            lappend next [tree_input $driver]
        }
        set members $next
    }
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set root [tree_buffer $port [expr {[microns [$box xMin]] - 8.0}] [microns [$box yMin]]]
    [$root findITerm A] connect [$bterm getNet]
    tree_attach $port $root $members
    puts "scan tree: $port reaches [llength $sinks] pins through $scan_tree_count($port) buffers, $removed repair buffers removed"
    return $scan_tree_count($port)
}
