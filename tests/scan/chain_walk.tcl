proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set found [scan_load [$output getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# flop at a position of a chain, counted from 0 at scan_in
proc chain_flop {index position} {
    set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
    for {set count 0} {$count <= $position} {incr count} {
        set flop [scan_load $net]
        if {$flop eq ""} { error "chain $index ends before flop $position" }
        set net [[$flop findITerm Q] getNet]
    }
    return $flop
}
