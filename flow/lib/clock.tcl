source flow/lib/reports.tcl

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a buffer of the tree's smaller size that drives a new clock net. Buffers and nets take different
# prefixes, as the tree builder's do: a net named like an instance breaks the reading of its SPEF
# nodes (STA-1652).
proc add_clock_buffer {name x y input_net} {
    global clock_buffers
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_$name]
    if {$inst eq "NULL"} { error "clock: an instance clkbuf_$name exists already" }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# a buffer in front of some loads of a net, placed among them; insert_buffer appends a number to
# the names that it is given, so the new net is found from the buffer
proc buffer_pins {net iterms prefix} {
    global clock_buffers
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [mean $xs] [mean $ys]] -buffer_name clkbuf_$prefix -net_name clknet_$prefix]
    set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    $output setSigType CLOCK
    return $output
}

# the loads of a clock net in groups of at most limit by location, each behind a buffer of its own
proc split_clock_loads {net limit} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [microns $x] [microns $y]]
        }
    }
    if {[llength $loads] <= $limit} { return 0 }
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $index $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        buffer_pins $net [lmap load $members { lindex $load 0 }] split
    }
    return $groups
}

proc tree_means {} {
    set means {}
    foreach clock {clk_core clk_fabric} {
        dict set means $clock [mean [dict values [clock_arrivals $clock slow]]]
    }
    return $means
}

# the pin through which a register gets its clock as one of a group: the clock pin of the nearest
# clock gate above it, or for an ungated register the input of the buffer that drives it
proc group_entry {register} {
    set net [[$register findITerm CLK] getNet]
    set entry ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return [$driver findITerm CLK] }
        if {$entry eq ""} { set entry [$driver findITerm A] }
        set net [[$driver findITerm A] getNet]
    }
    return $entry
}

# clock groups whose mean insertion at the slow corner lies more than tolerance below the given
# percentile of the tree's registers, taken once, get one buffer in front of their entry pin a pass
proc balance_groups {clock percentile tolerance passes parasitics} {
    set added 0
    set target ""
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics $parasitics
        set times [clock_arrivals $clock slow]
        set groups {}
        dict for {pin time} $times {
            set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
            if {[[$inst getMaster] isBlock]} continue
            set entry [group_entry $inst]
            if {$entry ne ""} { dict lappend groups $entry $time }
        }
        if {$target eq ""} {
            set sorted [lsort -real [dict values $times]]
            set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
        }
        set early 0
        dict for {entry values} $groups {
            if {[mean $values] >= $target - $tolerance} continue
            buffer_pins [$entry getNet] [list $entry] pad
            incr early
        }
        incr added $early
        puts [format "clock: %s pass %d, target %.3f ns, %d early groups" $clock $pass $target $early]
        if {!$early} break
    }
    return $added
}

# the fabric root delayed until the tree's mean insertion meets the core tree's at the slow corner
proc delay_fabric_root {match limit parasitics} {
    set bterm [[ord::get_db_block] findBTerm clk_fabric]
    estimate_parasitics $parasitics
    set means [tree_means]
    set delays 0
    while {[dict get $means clk_core] - [dict get $means clk_fabric] > $match} {
        if {$delays == $limit} {
            error "clock: fabric tree still [dict get $means clk_fabric] ns against [dict get $means clk_core] ns after $delays delay buffers"
        }
        set net [$bterm getNet]
        buffer_pins $net [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] fabric_delay
        incr delays
        estimate_parasitics $parasitics
        set means [tree_means]
    }
    puts [format "clock: %d delay buffers at the fabric root, mean insertion %.3f ns core, %.3f ns fabric" \
        $delays [dict get $means clk_core] [dict get $means clk_fabric]]
    return $delays
}
