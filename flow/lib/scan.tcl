# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set input ""
        foreach other [$driver getITerms] {
            set name [[$other getMTerm] getName]
            if {[$other isInputSignal] && $name in {A CLK}} { set input $other }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    return [lindex $loads 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# the one flop whose data pin a flop feeds, through buffers and inverters only
proc only_next_flop {flop} {
    set net [pin_net $flop Q]
    while {$net ne "NULL"} {
        set load [single_load $net]
        if {$load eq ""} { return "" }
        set inst [$load getInst]
        if {[is_flop $inst]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
        }
        if {![is_repeater $inst]} { return "" }
        set net [output_net $inst]
    }
    return ""
}

# a constant or an asynchronous input behind a data pin, through buffers and inverters
proc from_outside {net} {
    global async_ports
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $async_ports} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 1 }
        if {![is_repeater $driver]} { return 0 }
        set net [pin_net $driver A]
    }
    return 0
}

# the second stage behind a synchronizer's first stage, whose data is a constant or asynchronous
proc synchronizer_next {flop} {
    set next [only_next_flop $flop]
    if {$next eq "" || ![from_outside [pin_net $flop D]]} { return "" }
    return $next
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# units of one or more flops: a synchronizer's stages stay together, in order
proc scan_units {flops} {
    set next {}
    set follows {}
    foreach flop $flops {
        set second [synchronizer_next $flop]
        if {$second ne ""} {
            dict set next $flop $second
            dict set follows $second $flop
        }
    }
    set units {}
    foreach flop $flops {
        if {[dict exists $follows $flop]} continue
        set unit [list $flop]
        while {[dict exists $next [lindex $unit end]]} { lappend unit [dict get $next [lindex $unit end]] }
        lappend units $unit
    }
    return $units
}

# split units into slices of equal count along the longer side, then run each slice as a serpentine;
# a chain never ends on a flop that only feeds the next one, as a synchronizer's first stage does
proc order_chains {units count stripe} {
    set points {}
    foreach unit $units { lappend points [list $unit {*}[inst_centre [lindex $unit 0]]] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set split [expr {$along_x ? 1 : 2}]
    set across [expr {$along_x ? 2 : 1}]
    set points [lsort -real -index $split $points]
    set chains {}
    set total [llength $points]
    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [lrange $points [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set keyed {}
        foreach point $slice {
            set band [expr {int(floor([lindex $point $across] / $stripe))}]
            set position [lindex $point $split]
            lappend keyed [list $band [expr {$band % 2 ? -$position : $position}] [lindex $point 0]]
        }
        set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [only_next_flop [lindex $order $last end]] ne ""} { incr last -1 }
        if {$last < 0} { error "chain $chain has no flop to end on" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [concat {*}$order]
    }
    return $chains
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc connect_pin {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# drive an output port from a net, dropping the tie cell that held it low
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
    }
}

# stitch every flop into the chains of its clock; returns {index clock flops} for each chain
proc stitch_scan_chains {chain_clocks enable_port stripe} {
    set enable [port_net $enable_port]
    set by_clock {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} continue
        if {[$inst findITerm SCD] eq "NULL"} { error "[$inst getName] is no scan flop" }
        dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
    }
    set counts {}
    foreach {index clock} $chain_clocks { dict incr counts $clock }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $counts $clock]} { error "flops on $clock have no chain" }
    }
    set result {}
    dict for {clock count} $counts {
        set chains [order_chains [scan_units [dict get $by_clock $clock]] $count $stripe]
        foreach {index chain_clock} $chain_clocks {
            if {$chain_clock ne $clock} continue
            set flops [lindex $chains 0]
            set chains [lrange $chains 1 end]
            set previous [port_net scan_in\[$index\]]
            foreach flop $flops {
                connect_pin $flop SCE $enable
                connect_pin $flop SCD $previous
                set previous [pin_net $flop Q]
            }
            drive_port scan_out\[$index\] $previous
            lappend result [list $index $clock $flops]
        }
    }
    return [lsort -integer -index 0 $result]
}

proc write_chain_file {path chains enable_port mode_port} {
    set stream [open $path w]
    puts $stream "\{\n  \"shift_enable\": {\"$enable_port\": 1, \"$mode_port\": 1},\n  \"chains\": \["
    set separator ""
    foreach chain $chains {
        lassign $chain index clock flops
        set names [lmap flop $flops { format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$flop getName]] }]
        puts -nonewline $stream "$separator    \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", "
        puts -nonewline $stream "\"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $flops],\n"
        puts -nonewline $stream "     \"flops\": \[\n      [join $names ",\n      "]\]\}"
        set separator ",\n"
    }
    puts $stream "\n  \]\n\}"
    close $stream
}
