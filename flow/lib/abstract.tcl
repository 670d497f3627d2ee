source flow/lib/open.tcl

read_db $results/final.odb
set lef $::env(HANDOFF_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# pin shapes by layer, and the highest layer that holds a supply pin
set pin_boxes {}
set top_level 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
}
if {!$top_level} { error "no supply pin in the database" }

# the chip routes over the block above the supply straps, so nothing of the block may reach there
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                error "[$net getName] has a shape on [[$box getTechLayer] getName], above the supply pins"
            }
        }
    }
}
dict for {name boxes} $pin_boxes {
    if {[[[ord::get_db_tech] findLayer $name] getRoutingLevel] > $top_level} {
        error "a pin lies on $name, above the supply pins"
    }
}

# the part of a box outside the holes, as rectangles from slabs across the first axis
proc box_minus {box holes} {
    lassign $box x1 y1 x2 y2
    set cuts [list $x1 $x2]
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hx2 <= $x1 || $hx1 >= $x2 || $hy2 <= $y1 || $hy1 >= $y2} continue
        lappend cuts [expr {max($hx1, $x1)}] [expr {min($hx2, $x2)}]
    }
    set cuts [lsort -integer -unique $cuts]
    set found {}
    set open {}
    foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hx1 < $right && $hx2 > $left && $hy2 > $y1 && $hy1 < $y2} {
                lappend covered [list [expr {max($hy1, $y1)}] [expr {min($hy2, $y2)}]]
            }
        }
        set free {}
        set bottom $y1
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $bottom} { lappend free [list $bottom $low] }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $y2} { lappend free [list $bottom $y2] }

        # a free span that continues from the slab before widens its rectangle
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $left
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend found [list $start {*}[lindex $span 0] $left [lindex $span 1]] }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend found [list $start [lindex $span 0] $x2 [lindex $span 1]]
    }
    return $found
}

proc swap_axes {boxes} {
    return [lmap box $boxes { lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2 }]
}

# obstructions over the whole die on every layer up to the supply straps, cut back from each pin
# by the layer's spacing so that the top can reach the pin
set obstructions "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set spacing [$layer getSpacing]
    set holes {}
    if {[dict exists $pin_boxes [$layer getName]]} {
        foreach box [dict get $pin_boxes [$layer getName]] {
            lassign $box x1 y1 x2 y2
            lappend holes [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
                [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        }
    }
    set across [box_minus $die_box $holes]
    set along [swap_axes [box_minus [lindex [swap_axes [list $die_box]] 0] [swap_axes $holes]]]
    append obstructions "    LAYER [$layer getName] ;\n"
    foreach box [expr {[llength $along] < [llength $across] ? $along : $across}] {
        append obstructions "      RECT [join [lmap value $box { format %.3f [microns $value] }]] ;\n"
    }
}
append obstructions "  END\n"

set stream [open $lef]
set text [read $stream]
close $stream
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "no OBS in $lef"
}
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
