# clusters and cells of the flow's spares.json, checked against the open database. Returns a dict
# with clusters (name -> clock, branch, reset, box and cells) and cells (name -> cluster, function, master).
proc read_spares {file} {
    set block [ord::get_db_block]
    if {![file exists $file]} { error "no spare record $file" }
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream

    set clusters {}
    set cells {}
    set cluster ""
    foreach line $lines {
        if {[regexp {^\s*\{"name": "([^"]+)", "reason": "[^"]*", "clock": "([^"]+)", "branch": "([^"]+)", "reset": "([^"]+)", "box": \[([^\]]+)\], "cells": \[$} \
                $line -> cluster clock branch reset box]} {
            dict set clusters $cluster [dict create clock $clock branch $branch reset $reset box [split [string map {" " ""} $box] ,] cells {}]
        } elseif {[regexp {^\s*\{"name": "([^"]+)", "master": "([^"]+)", "function": "([^"]+)", "x": [-0-9.]+, "y": [-0-9.]+, "orient": "[A-Z0-9]+"\},?$} \
                $line -> name master function]} {
            if {$cluster eq ""} { error "$file: cell $name outside a cluster" }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "$file: spare $name is not in the database" }
            if {[[$inst getMaster] getName] ne $master} { error "$file: spare $name is [[$inst getMaster] getName], not $master" }
            dict set cells $name [dict create cluster $cluster function $function master $master]
            set members [dict get $clusters $cluster cells]
            dict lappend members $function $name
            dict set clusters $cluster cells $members
        } elseif {![regexp {^\s*("radius": [0-9.]+,|"clusters": \[)?[\s\[\]\{\},]*$} $line]} {
            error "$file: unread line: $line"
        }
    }
    if {![dict size $cells]} { error "$file lists no spare cells" }
    return [dict create clusters $clusters cells $cells]
}

proc box_center {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

proc pin_place {iterm} {
    return [box_center [inst_box [$iterm getInst]]]
}

# a spare input that still hangs on one of its cluster's tie-low nets
proc is_tied {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_[^_]+_low_[0-9]+$} [$net getName]]}]
}
