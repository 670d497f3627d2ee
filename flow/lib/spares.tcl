source flow/lib/open.tcl
source flow/lib/clock.tcl

load_stage $results/6_global_place.odb
set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
lassign [core_box] core_x1 core_y1 core_x2 core_y2

# keep-outs: the macros with their halos, and the stimulus bus's column between its pins
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [inst_box $inst] x1 y1 x2 y2
    set margin [expr {$macro_halo + $spare_keepout}]
    lappend keepouts [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set die_width [microns [[$block getDieArea] xMax]]
set stim_x1 [expr {[stim_slot_x $die_width $stim_first_slot] - $spare_keepout}]
set stim_x2 [expr {[stim_slot_x $die_width $stim_last_slot] + $spare_keepout}]
lappend keepouts [list $stim_x1 $core_y1 $stim_x2 $core_y2]

# the cells of a cluster in rows of about spare_row_width, widest first
set cells {}
foreach {master_name function count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $function $index $master [microns [$master getWidth]]]
    }
}
set ties_low 0
proc tie_plan {} {
    global spare_mix spare_tie_loads ties_low
    set low 0
    foreach {master_name function count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            set pin [$mterm getName]
            if {$function eq "flop" && $pin in {CLK SCE RESET_B}} continue
            if {$function eq "gate" && $pin eq "CLK"} continue
            incr low $count
        }
    }
    set ties_low [expr {($low + $spare_tie_loads - 1) / $spare_tie_loads}]
}
tie_plan
set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
for {set index 0} {$index < $ties_low} {incr index} {
    lappend cells [list tielo $index $tie_low_master [microns [$tie_low_master getWidth]]]
}
lappend cells [list tiehi 0 $tie_high_master [microns [$tie_high_master getWidth]]]
set cells [lsort -real -decreasing -index 3 $cells]

set cluster_rows {}
foreach cell $cells {
    set placed 0
    for {set row 0} {$row < [llength $cluster_rows]} {incr row} {
        set used [lindex $cluster_rows $row 0]
        if {$used + [lindex $cell 3] <= $spare_row_width + 1e-6} {
            lset cluster_rows $row 0 [expr {$used + [lindex $cell 3]}]
            lset cluster_rows $row 1 [concat [lindex $cluster_rows $row 1] [list $cell]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend cluster_rows [list [lindex $cell 3] [list $cell]] }
}
set cluster_width [snap_up [tcl::mathfunc::max {*}[lmap row $cluster_rows { lindex $row 0 }]] $site_width]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# the legal cluster box nearest a wanted center, on the row and site grid
set cluster_boxes {}
proc cluster_box {want_x want_y} {
    global core_x1 core_y1 core_x2 core_y2 cluster_width cluster_height site_width row_height keepouts cluster_boxes
    set best ""
    for {set distance 0} {$distance <= 600} {incr distance 6} {
        for {set dx -$distance} {$dx <= $distance} {incr dx 6} {
            foreach sign {1 -1} {
                set dy [expr {$sign * ($distance - abs($dx))}]
                set x [snap [expr {$want_x + $dx - $cluster_width / 2.0}] $site_width $core_x1]
                set y [snap [expr {$want_y + $dy - $cluster_height / 2.0}] $row_height $core_y1]
                set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
                if {$x < $core_x1 || $y < $core_y1 || [lindex $box 2] > $core_x2 || [lindex $box 3] > $core_y2} continue
                set free 1
                foreach keepout $keepouts {
                    if {[overlaps $box $keepout]} { set free 0; break }
                }
                if {!$free} continue
                foreach other $cluster_boxes {
                    lassign $other ox1 oy1 ox2 oy2
                    if {[overlaps $box [list [expr {$ox1 - 10}] [expr {$oy1 - 10}] [expr {$ox2 + 10}] [expr {$oy2 + 10}]]]} { set free 0; break }
                }
                if {$free} { return $box }
            }
        }
    }
    error "spares: no room for a cluster near $want_x $want_y"
}

proc box_distance {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
}

# grid clusters
set clusters {}
set grid_row 0
for {set y [expr {$core_y1 + $spare_pitch / 2.0}]} {$y < $core_y2 + $spare_pitch / 2.0} {set y [expr {$y + $spare_pitch}]} {
    set first [expr {$core_x1 + ($grid_row % 2 ? $spare_pitch : 0.0)}]
    for {set x $first} {$x < $core_x2 + $spare_pitch} {set x [expr {$x + 2.0 * $spare_pitch}]} {
        set want_x [expr {min(max($x, $core_x1 + $cluster_width / 2.0), $core_x2 - $cluster_width / 2.0)}]
        set want_y [expr {min(max($y, $core_y1 + $cluster_height / 2.0), $core_y2 - $cluster_height / 2.0)}]
        set box [cluster_box $want_x $want_y]
        lappend cluster_boxes $box
        lappend clusters [list $box grid]
    }
    incr grid_row
}
puts "spares: [llength $clusters] grid clusters of $cluster_width x $cluster_height um"

# the units most likely to change, at the mean place of their cells
foreach unit $spare_dense_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "$unit\[./\]*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    if {![llength $xs]} { error "spares: no cells of $unit" }
    set x [mean $xs]
    set y [mean $ys]
    set near [tcl::mathfunc::min {*}[lmap box $cluster_boxes { box_distance $box $x $y }]]
    if {$near > $spare_dense_distance} {
        set box [cluster_box $x $y]
        lappend cluster_boxes $box
        lappend clusters [list $box $unit]
        puts [format "spares: a cluster for %s at %.1f %.1f" $unit $x $y]
    }
}

# every site in reach, with 10 um to spare for the sites between the points: points every 10 um
# along every second row, outside the macros
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [inst_box $inst] : [continue]} }]
set points {}
set rows [$block getRows]
for {set index 0} {$index < [llength $rows]} {incr index 2} {
    set row_box [[lindex $rows $index] getBBox]
    set y [microns [$row_box yMin]]
    for {set x [microns [$row_box xMin]]} {$x <= [microns [$row_box xMax]]} {set x [expr {$x + 10.0}]} {
        set inside 0
        foreach macro $macro_boxes {
            if {[box_distance $macro $x $y] == 0} { set inside 1; break }
        }
        if {!$inside} {
            lappend points [list $x $y [tcl::mathfunc::min {*}[lmap box $cluster_boxes { box_distance $box $x $y }]]]
        }
    }
}
while 1 {
    set far [lindex [lsort -real -decreasing -index 2 $points] 0]
    lassign $far x y near
    if {$near <= $spare_radius - 10.0} break
    set box [cluster_box $x $y]
    lappend cluster_boxes $box
    lappend clusters [list $box cover]
    puts [format "spares: a cluster for the site at %.1f %.1f, %.1f um from the nearest" $x $y $near]
    set points [lmap point $points {
        lassign $point x y near
        list $x $y [expr {min($near, [box_distance $box $x $y])}]
    }]
}

# each cluster takes the clock branch and reset of most of its nearest registers: the unit gate that
# they hang below, or the free clock
set registers {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_port $clock_net]
    set branch [clock_domain $clock_net]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$clock eq "" || $branch eq "" || $reset eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend registers [list [microns $x] [microns $y] $clock $reset $branch]
}

# the reset of a domain is the net that most of its registers with a reset share
set reset_counts {}
foreach register $registers {
    lassign $register x y clock reset
    set driver [net_driver $reset]
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    dict incr reset_counts [list $clock [$reset getName]]
}
set domain_reset {}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $reset_counts] {
    lassign $key clock name
    if {![dict exists $domain_reset $clock]} { dict set domain_reset $clock $name }
}
foreach clock {clk_core clk_fabric} {
    if {![dict exists $domain_reset $clock]} { error "spares: no reset net of $clock" }
    puts "spares: $clock registers reset by [dict get $domain_reset $clock]"
}

# the branch that most of the 16 nearest registers share, with the number of free ones among them
proc cluster_branch {box} {
    global registers
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set nearest [lrange [lsort -real -index 0 [lmap register $registers {
        list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 4]
    }]] 0 15]
    set votes {}
    set free 0
    foreach entry $nearest {
        dict incr votes [lindex $entry 1]
        if {[lindex $entry 1] eq "clk_core"} { incr free }
    }
    return [list [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] $free]
}

# branches of all clusters; where fewer than spare_free_clusters fall on the free core clock, those
# with the most free registers near them move to it, so that logic that must run in idle has spares
set branches {}
set free_votes {}
foreach cluster $clusters {
    lassign [cluster_branch [lindex $cluster 0]] branch free
    lappend branches $branch
    lappend free_votes $free
}
set free_count [llength [lsearch -all -exact $branches clk_core]]
set candidates {}
foreach index [lsearch -all -not -exact $branches clk_fabric] {
    if {[lindex $branches $index] ne "clk_core"} { lappend candidates [list $index [lindex $free_votes $index]] }
}
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    if {$free_count >= $spare_free_clusters} break
    lset branches [lindex $candidate 0] clk_core
    incr free_count
}
puts "spares: [llength [lsearch -all -exact $branches clk_core]] clusters on the free clk_core branch"

# the clock net of a branch: a unit gate's output, or the clock port's net
proc branch_net {branch} {
    set block [ord::get_db_block]
    set port [$block findBTerm $branch]
    if {$port ne "NULL"} { return [$port getNet] }
    return [[[$block findInst $branch] findITerm GCLK] getNet]
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {abs([microns [[$row getBBox] yMin]] - $y) < 1e-3} { return [$row getOrient] }
    }
    error "spares: no row at y $y"
}

# cells, ties and connections of each cluster
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $results/spares.json w]
puts $record "\{\n  \"radius\": $spare_radius,\n  \"clusters\": \["
set cluster_index 0
set total 0
foreach cluster $clusters {
    lassign $cluster box reason
    lassign $box box_x1 box_y1 box_x2 box_y2
    set name [format c%02d $cluster_index]
    set branch [lindex $branches $cluster_index]
    set clock_net [branch_net $branch]
    set clock [clock_port $clock_net]
    set reset_net [$block findNet [dict get $domain_reset $clock]]

    set insts {}
    set row_y $box_y1
    foreach row $cluster_rows {
        set x $box_x1
        set orient [row_orient $row_y]
        foreach cell [lindex $row 1] {
            lassign $cell function index master width
            set inst [odb::dbInst_create $block $master spare_${name}_${function}_$index]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $row_y]
            $inst setPlacementStatus FIRM
            dict set insts ${function}_$index $inst
            set x [expr {$x + $width}]
        }
        set row_y [expr {$row_y + $row_height}]
    }

    # tie nets of at most spare_tie_loads inputs each
    set tie_nets {}
    for {set index 0} {$index < $ties_low} {incr index} {
        set net [odb::dbNet_create $block spare_${name}_low_$index]
        [[dict get $insts tielo_$index] findITerm [lindex $tie_low 1]] connect $net
        lappend tie_nets $net
    }
    set gclk [odb::dbNet_create $block spare_${name}_gclk]
    $gclk setSigType CLOCK
    set tied 0
    dict for {key inst} $insts {
        set function [regsub {_[0-9]+$} $key ""]
        if {$function in {tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$function eq "gate" && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$function eq "flop" && $pin eq "CLK"} {
                $iterm connect $gclk
            } elseif {$function eq "flop" && $pin eq "SCE"} {
                $iterm connect $scan_enable
            } elseif {$function eq "flop" && $pin eq "RESET_B"} {
                $iterm connect $reset_net
            } else {
                $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_loads}]]
                incr tied
            }
        }
        if {$function eq "gate"} { [$inst findITerm GCLK] connect $gclk }
    }

    set separator [expr {$cluster_index < [llength $clusters] - 1 ? "," : ""}]
    puts $record [format "    {\"name\": \"%s\", \"reason\": \"%s\", \"clock\": \"%s\", \"branch\": \"%s\", \"reset\": \"%s\", \"box\": \[%.3f, %.3f, %.3f, %.3f\], \"cells\": \[" \
        $name $reason $clock $branch [$reset_net getName] $box_x1 $box_y1 $box_x2 $box_y2]
    set entries {}
    dict for {key inst} $insts {
        lassign [$inst getLocation] x y
        lappend entries [format "      {\"name\": \"%s\", \"master\": \"%s\", \"function\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"orient\": \"%s\"}" \
            [$inst getName] [[$inst getMaster] getName] [regsub {_[0-9]+$} $key ""] [microns $x] [microns $y] [$inst getOrient]]
        incr total
    }
    puts $record [join $entries ",\n"]
    puts $record "    \]}$separator"
    incr cluster_index
}
puts $record "  \]\n\}"
close $record
puts "spares: $total cells in [llength $clusters] clusters"

# supplies first, since global_connect skips dont_touch cells. The flops and the clock gate stay
# free, because the tree builder stops on a dont_touch cell in its nets (ODB-0370) and repair on a
# dont_touch load of a scan enable or reset net (RSZ-3006); they drive nothing that repair or timing
# sees. Nets stay free, since the antenna repair stops on a dont_touch net (ODB-0373).
global_connect
foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_(flop|gate)_} [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

save_stage 6_spares
