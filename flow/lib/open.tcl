source flow/lib/platform.tcl
source flow/arf/setup.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_THREADS)

proc read_libraries {} {
    global macro_masters
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [cell_liberty $corner]
        foreach master $macro_masters {
            read_liberty -corner $corner [macro_liberty $master $corner]
        }
    }
}

# the flow frees the test pins from their case analysis, so that their nets are buffered and the
# shift paths repaired like any other
proc load_stage {odb {test_pins free}} {
    global platform_dir dont_use test_ports
    read_libraries
    read_db $odb
    read_sdc $::env(SDC_FILE)
    if {$test_pins eq "free"} {
        unset_case_analysis [get_ports $test_ports]
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_max_transition $::max_slew [current_design]
}

# repair and placement add cells without supply connections. The antenna repair leaves a spare flop
# PLACED, at its place, when it puts diodes beside it (cluster c60 in release 1.2's first start), so
# the spares are fixed again.
proc save_stage {name} {
    global results
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus FIRM
        }
    }
    write_db $results/$name.odb
}

# detailed routing, then rounds of diodes until no antenna violation is left; the fill makes way
# for the diodes and comes back after each round
proc route_and_repair_antennas {drc_report} {
    global route_iterations antenna_iterations antenna_cell antenna_ratio_margin fill_cells
    detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    set round 0
    while {[check_antennas] && $round < $antenna_iterations} {
        remove_fillers
        repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
        incr round
    }
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros of one master, keyed by the first capture of the name pattern
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp -- $pattern [$inst getName] -> key]} {
            dict set found $key $inst
        }
    }
    return $found
}

proc is_flop {inst} {
    global scan_twins
    set name [[$inst getMaster] getName]
    return [expr {$name in [dict keys $scan_twins] || $name in [dict values $scan_twins]}]
}

proc report_to {file body} {
    sta::redirect_file_begin $file
    set code [catch {uplevel 1 $body} message]
    sta::redirect_file_end
    if {$code} { error $message }
}

proc snap {value step {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc snap_up {value step {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $value }]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# flops whose data pin a net drives directly
proc flops_on_net {net pin_name} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne $pin_name} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { lappend found $inst }
    }
    return $found
}

proc pin_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# capture flops on a macro's outputs and the flops driving its inputs, each with the x of its pin
proc macro_flops {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
            foreach flop [flops_on_net $net D] { dict set found $flop $x }
        } elseif {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [is_flop [$driver getInst]]} { dict set found [$driver getInst] $x }
            }
        }
    }
    return $found
}

# rows inside a box as {y orientation x1 x2}, the given edge's row first
proc rows_in_box {box first} {
    lassign $box box_x1 box_y1 box_x2 box_y2
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set y1 [microns [$row_box yMin]]
        set y2 [microns [$row_box yMax]]
        if {$y1 < $box_y1 - 1e-6 || $y2 > $box_y2 + 1e-6} continue
        set x1 [expr {max([microns [$row_box xMin]], $box_x1)}]
        set x2 [expr {min([microns [$row_box xMax]], $box_x2)}]
        if {$x2 > $x1} { lappend found [list $y1 [$row getOrient] $x1 $x2] }
    }
    return [lsort -real -index 0 [expr {$first eq "top" ? "-decreasing" : "-increasing"}] $found]
}

# legal places near the wanted x, nearest rows first, held through global placement
proc place_near {wanted rows} {
    global site_width row_height
    set origin [lindex [core_box] 0]
    set cursors [lmap row $rows { lindex $row 2 }]
    foreach {inst want} [lsort -real -stride 2 -index 1 $wanted] {
        set width [microns [[$inst getMaster] getWidth]]
        set best {}
        set index 0
        foreach row $rows cursor $cursors {
            set last [snap [expr {[lindex $row 3] - $width}] $site_width $origin]
            set x [snap_up [expr {max(min($want - $width / 2.0, $last), $cursor)}] $site_width $origin]
            set cost [expr {abs($x + $width / 2.0 - $want) + $index * $row_height}]
            if {$x + $width <= [lindex $row 3] + 1e-6 && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $index $x]
            }
            incr index
        }
        if {$best eq ""} { error "no room for [$inst getName] near x $want" }
        lassign $best cost index x
        lassign [lindex $rows $index] y orient
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lset cursors $index [expr {$x + $width}]
    }
}

# a soft blockage, clipped to the core
proc soft_blockage {x1 y1 x2 y2} {
    lassign [core_box] core_x1 core_y1 core_x2 core_y2
    set x1 [expr {max($x1, $core_x1)}]
    set y1 [expr {max($y1, $core_y1)}]
    set x2 [expr {min($x2, $core_x2)}]
    set y2 [expr {min($y2, $core_y2)}]
    if {$x2 > $x1 && $y2 > $y1} {
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    }
}

# flops from an input port to an output port, one per stage, each driving only the next
proc port_pipeline {in_name out_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_name] getNet]
    set stages {}
    while {[llength $stages] < 8} {
        set flops [flops_on_net $net D]
        if {[llength $flops] != 1} {
            error "$in_name: [llength $flops] flops on net [$net getName]"
        }
        lappend stages [lindex $flops 0]
        set net [pin_net [lindex $flops 0] Q]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} { return $stages }
        }
    }
    error "$in_name does not reach $out_name through flops alone"
}
