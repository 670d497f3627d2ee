read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die_um %.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
puts [format "core_um %.3f %.3f" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
puts [format "cells %d %.1f" $cells $cell_area]
puts [format "macros %d %.1f" $macros $macro_area]
puts "rows [llength [$block getRows]]"
