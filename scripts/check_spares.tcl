source flow/lib/platform.tcl
source flow/arf/setup.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_FACTS) w]

proc microns {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

proc fact {args} {
    global out
    puts $out [join $args "\t"]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# the root behind a net through buffers, inverters and delay cells, with the inversions and stages on the
# way; with gates set, also through clock gates
proc trace_root {net {gates 0}} {
    set inversions 0
    set stages 0
    while {$stages < 64} {
        if {$net eq "NULL"} { return [list none - $inversions $stages] }
        set port [input_port $net]
        if {$port ne ""} { return [list port $port $inversions $stages] }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { return [list undriven [$net getName] $inversions $stages] }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set input [$inst findITerm A]
        } elseif {$gates && [regexp {^sg13g2_(slgcp|lgcp)_} [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            return [list cell [$inst getName]/[[$driver getMTerm] getName] $inversions $stages]
        }
        if {$input eq "NULL"} { return [list cell [$inst getName]/[[$driver getMTerm] getName] $inversions $stages] }
        incr inversions [is_inverter $inst]
        incr stages
        set net [$input getNet]
    }
    return [list loop [$net getName] $inversions $stages]
}

# plan
fact plan_radius $spare_radius
fact plan_tie_loads $spare_tie_loads
fact tie_low {*}$tie_low
fact tie_high {*}$tie_high
fact antenna_cell $antenna_cell
set planned {}
foreach {master_name function count} $spare_mix {
    fact plan_mix $master_name $function $count
    lappend planned $master_name
}
foreach master_name [concat $planned [lindex $tie_low 0] [lindex $tie_high 0]] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name in the database" }
    foreach mterm [$master getMTerms] {
        fact master_pin $master_name [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    }
}

# the library's fanout limit
set stream [open [cell_liberty slow]]
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $stream] -> fanout_limit]} {
    error "no default_max_fanout in [cell_liberty slow]"
}
close $stream
fact fanout_limit $fanout_limit

# rows and macros
foreach row [$block getRows] {
    set box [$row getBBox]
    fact row [microns [$box xMin]] [microns [$box yMin]] [microns [$row getSpacing]] [$row getSiteCount] \
        [microns [[$row getSite] getHeight]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    fact macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# spares with their pins, and the cells of the rest of the design by master
set spare_nets {}
set usage {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {![string match spare_* [$inst getName]]} {
        dict incr usage [list [$master getName] [$master getType] $area]
        continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    fact spare [$inst getName] [$master getName] [microns $x] [microns $y] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] [format %.4f $area] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        fact pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] [net_name $net] \
            [expr {$net eq "NULL" ? "-" : [$net getSigType]}]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set spare_nets [$net getName] $net }
    }
}
dict for {key count} $usage {
    lassign $key master_name type area
    fact usage $master_name $type $count [format %.4f $area]
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { dict set spare_nets [$net getName] $net }
}

# every net on a spare pin, with its driver, loads and root
dict for {name net} $spare_nets {
    fact net $name [$net getSigType]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set role [expr {[$iterm isOutputSignal] ? "driver" : [$iterm isInputSignal] ? "load" : ""}]
        if {$role ne ""} { fact $role $name [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] }
    }
    foreach bterm [$net getBTerms] {
        fact port $name [$bterm getName] [$bterm getIoType]
    }
    fact root $name {*}[trace_root $net]
}

# the reset roots of the design's registers by clock port
set resets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [$reset getNet] eq "NULL"} continue
    lassign [trace_root [$clock getNet] 1] kind port
    if {$kind ne "port"} continue
    dict incr resets [list $port {*}[lrange [trace_root [$reset getNet]] 0 2]]
}
dict for {key count} $resets {
    fact reset_root {*}$key $count
}

close $out
puts "spare facts written"
