# the last misses of the routed block, repaired in place with the extracted parasitics

# registers whose clock pin slews more than the limit at the slow corner. The limit is 150 ps at the
# typical corner, and the tree's small buffers and clock gates slew about 1.55 times as long at the
# slow corner, so 0.21 ns keeps about 15 ps of margin.
set clock_pin_slew 0.21

proc slow_clock_pins {limit} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit} continue
        lappend found [$inst findITerm [get_property $pin lib_pin_name]]
    }
    return $found
}

proc eco_needed {} {
    global clock_pin_slew
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slow_pins [llength [slow_clock_pins $clock_pin_slew]]
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    set arrivals [dict values [dict filter [clock_arrivals clk_core slow] script {pin time} {
        expr {![[[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster] isBlock]}
    }]]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %d clock pins over %.2f ns of slew, %d slew and %d capacitance misses, core skew %.3f ns" \
        $setup $hold $slow_pins $clock_pin_slew $slew_misses $cap_misses $skew]
    return [expr {$setup < 0.0 || $hold < 0.0 || $slow_pins || $slew_misses || $cap_misses}]
}

# pins, masters and places of every net, to find the nets that the repair touched; a resized cell
# has other pin shapes, so its nets are routed again too
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# pins over their slew limit, read with the extracted parasitics
proc slew_missed_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend found $pin
        }
    }
    return [lsort -unique $found]
}

# loads of the pin's net that lie farther from the driver than the pin itself, by 50 um or more
proc far_loads {block name} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { return {} }
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {} }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) + 50 * [$block getDbUnitsPerMicron]}]
    set far {}
    foreach load [$net getITerms] {
        if {$load eq $driver || $load eq $iterm || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} { lappend far $load }
    }
    return [list $net $driver $far]
}

# planned test-port tree nets (flow/lib/scan_enable.tcl) over the fanout limit only by their antenna
# diodes. The timer counts a diode as fanout, while the sign-off's electrical rule and
# check-scan-enable set diodes aside. Run rev3-repair's first round buffered scan_en_tree_352_out, six
# loads and four diodes from detailed routing, and so broke the planned tree that check-scan-enable
# holds to. Such a net is kept out of repair_design; its slew and capacitance are still judged by the
# sign-off and by check-scan-enable. The same test on 12_route of rev3-repair found 15 other nets over
# the limit only by diodes; those stay in the repair, as in rev3-repair, which passed sign-off.
proc diode_fanout_nets {} {
    global antenna_cell
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set text [sta::redirect_string_end]
    set found {}
    set violated 0
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        incr violated
        # the timer leaves the slack blank where it is -1
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(?:-?[0-9.]+\s+)?\(VIOLATED\)\s*$} $line -> pin limit fanout]} {
            error "eco: unparsed fanout line '$line'"
        }
        # the timer's names, which odb's find commands don't take for a bus register's pins
        set driver ""
        if {[llength [set found_pin [get_pins -quiet $pin]]] == 1} {
            set driver [sta::sta_to_db_pin $found_pin]
            set net [$driver getNet]
        } elseif {[llength [set found_port [get_ports -quiet $pin]]] == 1} {
            set net [[sta::sta_to_db_port $found_port] getNet]
        } else {
            error "eco: no pin $pin for fanout line '$line'"
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} continue
            if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$driver eq "" || ![string match *_tree_* [[$driver getInst] getName]]} continue
        if {$diodes > 0 && $loads <= $limit && $net ni $found} {
            puts "eco: [$net getName] has $loads loads and $diodes antenna diodes"
            lappend found $net
        }
    }
    puts "eco: $violated pins over the fanout limit, [llength $found] of them planned tree nets only by antenna diodes"
    return $found
}

if {![eco_needed]} {
    puts "eco: nothing to repair"
    return
}
# macro pins over their slew limit; the other misses in this session lie on the scan enable tree,
# which both modes hold constant
set slew_missed {}
foreach name [slew_missed_pins] {
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} { lappend slew_missed $name }
}

set block [ord::get_db_block]
set before [net_pins]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# the driver of a slow clock pin is upsized, which keeps the tree's depth; a pin behind a clock
# gate, which has one size, gets a leaf buffer beside it instead. insert_buffer divides by zero until
# the legalizer has run once in the session.
detailed_placement
set upsized {}
foreach iterm [slow_clock_pins $clock_pin_slew] {
    set driver [net_driver [$iterm getNet]]
    set index -1
    if {$driver ne ""} {
        if {[dict exists $upsized [$driver getName]]} continue
        set index [lsearch $clock_upsizes [[$driver getMaster] getName]]
    }
    if {$index >= 0 && $index < [llength $clock_upsizes] - 1} {
        resize_clock_buffer $driver [lindex $clock_upsizes [expr {$index + 1}]]
        dict set upsized [$driver getName] 1
    } else {
        buffer_pins [$iterm getNet] [list $iterm] leaf
    }
}
puts "eco: [dict size $upsized] drivers of slow clock pins upsized"

# a macro pin over its slew limit whose driver also reaches far loads: those loads go behind a buffer
# beside the driver, which then sees only the short route to the pin. repair_design, which estimates the
# routed nets again, left u_ring.u_bank_1.u_macro/A_DIN[41] at 0.637 ns, because its write-data flop
# also starts a scan hop of about 570 um
set slew_buffers 0
foreach name $slew_missed {
    lassign [far_loads $block $name] net driver far
    if {![llength $far]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set pins [lmap load $far { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [microns $driver_x] [microns $driver_y]] -buffer_name eco_slew -net_name eco_slew
    incr slew_buffers
}
puts "eco: [llength $slew_missed] macro pins over their slew limit, $slew_buffers drivers relieved of far loads"

# then slew and capacitance over the whole block, the scan enable tree included. The margins leave
# room for the diodes that the antenna repair adds afterwards: release 1.0 ended with one scan enable
# buffer at 0.33 pF against its limit of 0.30 pF.
set diode_nets [diode_fanout_nets]
foreach net $diode_nets { $net setDoNotTouch 1 }
repair_design -slew_margin 20 -cap_margin 20
foreach net $diode_nets { $net setDoNotTouch 0 }

# the reroute after repair cost up to 50 ps on untouched paths in route-3, and the release holds
# +0.120 ns at sign-off, so the ECO repairs to 0.17 ns. At 0.1 ns, release 1.2's first start ended
# at +0.112 ns.
repair_timing -setup -setup_margin 0.17
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental -allow_congestion
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : $inst} }]]
set resized [llength [dict keys [dict filter $masters script {name master} {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] getName] ne $master}
}]]]
puts "eco: $added cells added, $resized resized, $rerouted nets rerouted"

filler_placement $fill_cells
global_connect
check_placement -verbose
route_and_repair_antennas $reports/${end}_drc.rpt
