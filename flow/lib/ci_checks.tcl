source flow/lib/open.tcl

load_stage $::env(CHECK_ODB) held
set block [ord::get_db_block]
set failures {}

# every endpoint constrained
set mode [file rootname [file tail $::env(SDC_FILE)]]
report_to $reports/check_setup_$mode.txt {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set stream [open $reports/check_setup_$mode.txt]
set found [string trim [read $stream]]
close $stream
if {$found ne ""} { lappend failures "check_setup in $mode: [lindex [split $found \n] 0]" }

# macros placed and fixed, on the manufacturing grid, inside the core and clear of each other
set grid [dbu 0.005]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "power grid $net: $message" }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 50] { puts "FAIL: $failure" }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed in $mode: endpoints, [llength $macros] macros, supplies"
