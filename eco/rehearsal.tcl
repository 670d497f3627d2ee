source flow/lib/open.tcl
source eco/spares.tcl

set ::clock_tree_built 1
set base_odb build/flow/arf/results/final.odb
if {[info exists ::env(ECO_ODB)]} { set base_odb $::env(ECO_ODB) }
load_stage $base_odb held
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $base_odb]_$corner.spef
}
set block [ord::get_db_block]
set spares [read_spares [file dirname $base_odb]/spares.json]
set clusters [dict get $spares clusters]
set spare_cells [dict get $spares cells]
# the kit's Liberty limit
set fanout_limit 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} { incr count }
    }
    return $count
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# the net at the head of a chain of buffers
proc root_net {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# the clock port behind a clock pin and the clock gates on the way, or "" through any other cell
proc clock_source {net} {
    global clock_gate_cell
    set gates {}
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gates] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# worst setup and hold slack over the pins, at both corners, or "" if a pin is not timed
proc worst_slacks {iterms} {
    set setup 1e30
    set hold 1e30
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {![string is double -strict $pin_setup] || ![string is double -strict $pin_hold]
            || $pin_setup > 1e6 || $pin_hold > 1e6} { return "" }
        set setup [expr {min($setup, $pin_setup)}]
        set hold [expr {min($hold, $pin_hold)}]
    }
    return [list $setup $hold]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# instances left alone: spares, macros, ties, the moment loop's registers, the stimulus bus and
# the synchronizers
proc is_excluded {inst} {
    global spare_cells moment_loop_registers
    set name [$inst getName]
    if {[dict exists $spare_cells $name] || [[$inst getMaster] isBlock]} { return 1 }
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return 1 }
    foreach pattern [concat $moment_loop_registers {u_stim_pipe?* *sync*}] {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# clock, reset, scan enable and test mode networks: forward from their ports through repeaters and
# clock gates, and back from every clock, reset and scan enable pin through repeaters. Loads on
# control pins (scan data and clock enables included) take no detour.
set network_pins {CLK RESET_B SCE}
set control_pins {CLK RESET_B SCE SCD GATE}
set network {}
set queue {}
foreach port {clk_core clk_fabric rst_core_n rst_fabric_n scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "rehearsal: no net on port $port" }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $network [$net getName]]} continue
    dict set network [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || !([is_repeater $inst] || [[$inst getMaster] getName] eq $clock_gate_cell)} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $network_pins} {
            dict set network [$net getName] 1
            break
        }
    }
}
set repeaters [lmap inst [$block getInsts] { expr {[is_repeater $inst] ? $inst : [continue]} }]
set added 1
while {$added} {
    set added 0
    foreach inst $repeaters {
        set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        set input [[$inst findITerm A] getNet]
        if {$output eq "NULL" || $input eq "NULL" || ![dict exists $network [$output getName]]} continue
        if {![dict exists $network [$input getName]]} {
            dict set network [$input getName] 1
            set added 1
        }
    }
}
puts "rehearsal: [dict size $network] nets in the clock, reset and test networks"

# a spare input is free while it hangs on its tie
proc free_spare {cluster function pins} {
    global clusters block
    if {![dict exists $clusters $cluster cells $function]} { return "" }
    foreach name [dict get $clusters $cluster cells $function] {
        set inst [$block findInst $name]
        set tied 1
        foreach pin $pins {
            if {![is_tied [$inst findITerm $pin]]} { set tied 0 }
        }
        if {$tied} { return $name }
    }
    return ""
}

lassign [core_box] core_x1 core_y1 core_x2 core_y2
set middle_x [expr {($core_x1 + $core_x2) / 2.0}]
set middle_y [expr {($core_y1 + $core_y2) / 2.0}]
set quarter_names {southwest southeast northwest northeast}
proc quarter {point} {
    global middle_x middle_y quarter_names
    return [lindex $quarter_names [expr {([lindex $point 0] >= $middle_x) + 2 * ([lindex $point 1] >= $middle_y)}]]
}

set lines {}
set used_nets {}

# clones of registers: a spare flop of the same clock branch takes the register's data, enable and
# reset, and some of its loads, once in a cluster below a unit gate and once in a cluster on the free
# clock. Its clock passes the spare clock gate, so its data pin needs hold room at both corners.
set clone_reach 80.0
set clone_setup_slack 1.0
set clone_hold_slack 0.5
set clone_load_slack 2.0
set candidates {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_excluded $inst]} continue
    set place [box_center [inst_box $inst]]
    dict for {cluster entry} $clusters {
        set reach [distance $place [box_center [dict get $entry box]]]
        if {$reach <= $clone_reach} { lappend candidates [list $reach $inst $cluster] }
    }
}

# the register's branch (its unit gate, or its port for the free clock) and the leaf gates below it
proc clock_branch {source} {
    lassign $source port gates
    set top [lindex $gates end]
    if {$top ne "" && [lsearch -exact $::unit_gates [regsub {\.u_cell$} [$top getName] ""]] >= 0} {
        return [list [$top getName] [lrange $gates 0 end-1]]
    }
    return [list $port $gates]
}

set clone_kinds {unit free}
foreach kind $clone_kinds {
    set clone ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate reach inst cluster
        set branch [dict get $clusters $cluster branch]
        set free_branch [expr {$branch eq [dict get $clusters $cluster clock]}]
        if {$free_branch != ($kind eq "free")} continue
        if {[dict exists $used_nets [[[$inst findITerm D] getNet] getName]]} continue
        set flop [free_spare $cluster flop {D}]
        set gate [free_spare $cluster gate {GATE}]
        if {$flop eq "" || $gate eq ""} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {$source eq "" || [lindex $source 0] ne [dict get $clusters $cluster clock]} continue
        lassign [clock_branch $source] register_branch gates
        if {$register_branch ne $branch || [llength $gates] > 1} continue
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm Q] getNet]
        set reset [[$inst findITerm RESET_B] getNet]
        if {$data eq "NULL" || $output eq "NULL" || $reset eq "NULL"} continue
        if {[llength [$data getBTerms]] || [llength [$output getBTerms]] || [driver_of $data] eq ""} continue
        if {[dict exists $network [$data getName]] || [load_count $data] >= $fanout_limit} continue
        set spare_reset [[[$block findInst $flop] findITerm RESET_B] getNet]
        set reset_driver [driver_of [root_net $reset]]
        set reset_high [expr {$reset_driver ne "" && [[[$reset_driver getInst] getMaster] getName] eq [lindex $tie_high 0]}]
        if {!$reset_high && ($spare_reset eq "NULL" || [root_net $reset] ne [root_net $spare_reset])} continue

        set loads {}
        set plain 1
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            if {[is_excluded [$iterm getInst]] || [[$iterm getMTerm] getName] in $control_pins} { set plain 0 }
            lappend loads [list [distance [pin_place $iterm] [box_center [dict get $clusters $cluster box]]] $iterm]
        }
        if {!$plain || [llength $loads] < 2} continue
        set moved [lmap load [lrange [lsort -real -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]] { lindex $load 1 }]

        set enable ""
        set test_enable ""
        if {[llength $gates]} {
            set enable [[[lindex $gates 0] findITerm GATE] getNet]
            set test_enable [[[lindex $gates 0] findITerm SCE] getNet]
            if {$enable eq "NULL" || [load_count $enable] >= $fanout_limit} continue
        }

        set data_slacks [worst_slacks [list [$inst findITerm D]]]
        set load_slacks [worst_slacks $moved]
        if {$data_slacks eq "" || $load_slacks eq ""} continue
        if {[lindex $data_slacks 0] < $clone_setup_slack || [lindex $data_slacks 1] < $clone_hold_slack} continue
        if {[lindex $load_slacks 0] < $clone_load_slack} continue
        set clone [list $inst $cluster $reach $flop $gate $enable $test_enable $reset $reset_high $spare_reset $moved $loads $data_slacks $load_slacks $gates $branch]
        break
    }
    if {$clone eq ""} { error "rehearsal: no register to clone within $clone_reach um of a $kind cluster of its clock branch" }

    lassign $clone inst cluster reach flop gate enable test_enable reset reset_high spare_reset moved loads data_slacks load_slacks gates branch
    set name [$inst getName]
    set prefix eco_clone_$kind
    set gating [expr {$enable eq "" ? "no leaf gate" : "behind [[lindex $gates 0] getName]"}]
    lappend lines "" "# clone of $name ([dict get $clusters $cluster clock], branch $branch, $gating) from cluster $cluster ([format %.0f $reach] um)"
    lappend lines [format "# takes %d of its %d loads, data pin slack %.2f ns setup and %.2f ns hold, moved loads %.2f ns setup" \
        [llength $moved] [llength $loads] {*}$data_slacks [lindex $load_slacks 0]]
    lappend lines "net ${prefix}_q"
    lappend lines "connect $flop/D [[[$inst findITerm D] getNet] getName]"
    lappend lines "connect $flop/Q ${prefix}_q"

    # a register without reset has RESET_B tied high: the clone shares that tie where it has room, or
    # else takes the cluster's own tie-high cell
    set reset_room [expr {[load_count $reset] < $fanout_limit}]
    set high [expr {$enable eq "" || ($reset_high && $reset ne $spare_reset && !$reset_room)}]
    if {$high} {
        lappend lines "net ${prefix}_high"
        lappend lines "connect [lindex [dict get $clusters $cluster cells tiehi] 0]/L_HI ${prefix}_high"
    }
    if {$reset ne $spare_reset && $reset_room} {
        lappend lines "connect $flop/RESET_B [$reset getName]"
    } elseif {$reset ne $spare_reset && $reset_high} {
        lappend lines "connect $flop/RESET_B ${prefix}_high"
    }
    if {$enable eq ""} {
        lappend lines "connect $gate/GATE ${prefix}_high"
    } else {
        lappend lines "connect $gate/GATE [$enable getName]"
        if {$test_enable ne "NULL" && [dict exists $network [$test_enable getName]] && [load_count $test_enable] < $fanout_limit} {
            lappend lines "connect $gate/SCE [$test_enable getName]"
        }
    }
    foreach iterm $moved {
        lappend lines "move [pin_name $iterm] ${prefix}_q"
    }
    foreach pin {D Q} { dict set used_nets [[[$inst findITerm $pin] getNet] getName] 1 }
    puts "rehearsal: clone of $name in cluster $cluster on branch $branch"
}

# inverter pairs: in each quarter, a net near a cluster with two free inverters and room in its
# slack. Two inverters and up to 150 um of detour cost well under 0.5 ns at the slow corner.
set pair_reach 60.0
set pair_setup_slack 2.5
set pair_hold_slack 0.3
set pair_loads 6
set candidates {}
foreach net [$block getNets] {
    set net_name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [dict exists $network $net_name]} continue
    if {[dict exists $used_nets $net_name] || [string match spare_* $net_name]} continue
    set driver ""
    set sinks {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {[is_excluded [$iterm getInst]]} { set plain 0; break }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] in $control_pins} { set plain 0; break }
            lappend sinks $iterm
        }
    }
    if {!$plain || $driver eq "" || ![llength $sinks] || [llength $sinks] > $pair_loads} continue
    set where [quarter [pin_place $driver]]
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $sinks] {
        set place [pin_place $iterm]
        if {[quarter $place] ne $where} { set plain 0 }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
    }
    if {!$plain} continue
    set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict for {cluster entry} $clusters {
        set cluster_center [box_center [dict get $entry box]]
        if {[quarter $cluster_center] ne $where} continue
        set reach [distance $center $cluster_center]
        if {$reach <= $pair_reach} { lappend candidates [list $reach $where $net $driver $sinks $cluster] }
    }
}

set pairs {}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate reach where net driver sinks cluster
    if {[dict exists $pairs $where]} continue
    set cluster_center [box_center [dict get $clusters $cluster box]]
    set inverters [lmap name [dict get $clusters $cluster cells inv] {
        expr {[is_tied [[$block findInst $name] findITerm A]] ? $name : [continue]}
    }]
    if {[llength $inverters] < 2} continue
    set slacks [worst_slacks $sinks]
    if {$slacks eq "" || [lindex $slacks 0] < $pair_setup_slack || [lindex $slacks 1] < $pair_hold_slack} continue

    # the loads that lie nearer the cluster than the driver go behind the pair, at least one
    set driver_reach [distance [pin_place $driver] $cluster_center]
    set ordered [lsort -real -index 0 [lmap iterm $sinks { list [distance [pin_place $iterm] $cluster_center] $iterm }]]
    set moved [lmap entry $ordered { expr {[lindex $entry 0] < $driver_reach ? [lindex $entry 1] : [continue]} }]
    if {![llength $moved]} { set moved [list [lindex $ordered 0 1]] }

    lassign $inverters first second
    set middle eco_pair_${where}_middle
    set output eco_pair_${where}_out
    lappend lines "" "# inverter pair in the $where quarter from cluster $cluster ([format %.0f $reach] um)"
    lappend lines [format "# ahead of %d of the %d loads of %s, slack %.2f ns setup and %.2f ns hold" \
        [llength $moved] [llength $sinks] [$net getName] {*}$slacks]
    lappend lines "net $middle" "net $output"
    lappend lines "connect $first/A [$net getName]" "connect $first/Y $middle"
    lappend lines "connect $second/A $middle" "connect $second/Y $output"
    foreach iterm $moved {
        lappend lines "move [pin_name $iterm] $output"
    }
    dict set pairs $where [$net getName]
    puts "rehearsal: inverter pair in the $where quarter on [$net getName]"
}
foreach where $quarter_names {
    if {![dict exists $pairs $where]} { error "rehearsal: no net for an inverter pair in the $where quarter" }
}

set stream [open $::env(ECO_CHANGES) w]
puts $stream "# metal-only change list on the spare cells of the base database, one command a line:"
puts $stream "#   net NAME           creates a net"
puts $stream "#   connect PIN NET    frees a spare's input from its tie and joins it to NET, or joins a"
puts $stream "#                      spare's open output to a new NET"
puts $stream "#   move PIN NET       moves a load pin of the design onto a new NET"
puts $stream "# a pin is INSTANCE/PIN as the database names it, and every new net needs one spare driver"
puts $stream "# and a load"
puts $stream "#"
puts $stream "# rehearsal from $base_odb, logically neutral"
puts $stream [join $lines "\n"]
close $stream
puts "rehearsal: [llength [lsearch -all -regexp $lines {^(net|connect|move) }]] commands in $::env(ECO_CHANGES)"
