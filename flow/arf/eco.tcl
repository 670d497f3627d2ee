# the last setup and hold misses of the routed block, repaired in place with the extracted parasitics

proc eco_needed {} {
    global setup_margin hold_margin
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
    return [expr {$setup < 0.0 || $hold < 0.0}]
}

# pins and places of every net, to find the nets that the repair touched
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

if {![eco_needed]} {
    puts "eco: nothing to repair"
    return
}

set block [ord::get_db_block]
set before [net_pins]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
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
global_route -end_incremental
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : $inst} }]]
set resized [llength [dict keys [dict filter $masters script {name master} {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] getName] ne $master}
}]]]
puts "eco: $added cells added, $resized resized, $rerouted nets rerouted"

detailed_route -output_drc $reports/14_eco_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
