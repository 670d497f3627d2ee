read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)

proc repeater_kind {inst} {
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return buffer }
    if {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} { return inverter }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# scan data pins and scan outputs behind a net, through buffers and inverters, each with its inversion
proc scan_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
            foreach next [output_nets $inst] {
                lappend found {*}[scan_loads $next [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    return $found
}

# the input port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} break
        set input NULL
        foreach pin {A CLK} {
            if {[$driver findITerm $pin] ne "NULL"} { set input [$driver findITerm $pin]; break }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# scan loads behind a flop, from Q and from Q_N
proc flop_loads {flop inverted} {
    set found {}
    foreach {pin flip} {Q 0 Q_N 1} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$iterm getNet] [expr {$inverted ^ $flip}]]
        }
    }
    return $found
}

# chains from each scan input
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set flops {}
    set clocks {}
    set problem ""
    set end ""
    set inverted 0
    set seen [dict create]
    set loads {}
    if {[$bterm getNet] ne "NULL"} { set loads [scan_loads [$bterm getNet] 0] }
    while {1} {
        if {[llength $loads] != 1} {
            set last [expr {[llength $flops] ? [[lindex $flops end] getName] : [$bterm getName]}]
            set problem "has [llength $loads] scan loads after $last, flop [llength $flops]"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $seen $object]} {
            set problem "loops back to [$object getName]"
            break
        }
        dict set seen $object 1
        lappend flops $object
        dict set clocks [clock_port [$object findITerm CLK]] 1
        set loads [flop_loads $object $inverted]
    }
    lappend chains [list $index [$bterm getName] $end $inverted [dict keys $clocks] $problem $flops]
}

# every scan flop of the design, to find those on no chain
set chained [dict create]
foreach chain $chains {
    foreach flop [lindex $chain 6] { dict set chained $flop 1 }
}
set unchained {}
set spares {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    # spare flops join no chain until an ECO puts them to use, and are listed apart with their clock
    if {[string match spare_* [$inst getName]]} {
        lappend spares "\{\"name\": [json_string [$inst getName]], \"clock\": [json_string [clock_port [$inst findITerm CLK]]]\}"
        continue
    }
    if {![dict exists $chained $inst]} { lappend unchained [$inst getName] }
}

set stream [open $out/traced_chains.json w]
puts $stream "\{\"unchained\": \[[join [lmap name $unchained { json_string $name }] ", "]\],"
puts $stream " \"spares\": \[[join $spares ", "]\],"
puts $stream " \"chains\": \["
set entries {}
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index scan_in scan_out inverted clocks problem flops
    set names [lmap flop $flops { json_string [$flop getName] }]
    lappend entries "  \{\"index\": $index, \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out],\
        \"inverted\": $inverted, \"clocks\": \[[join [lmap clock $clocks { json_string $clock }] ", "]\],\
        \"problem\": [json_string $problem], \"length\": [llength $flops],\n   \"flops\": \[[join $names ", "]\]\}"
}
puts $stream "[join $entries ",\n"]\n \]\}"
close $stream

source scripts/check_netlist.tcl
write_simulation_netlist $out/arf.v
puts "scan trace: [llength $chains] chains, [dict size $chained] flops on chains, [llength $unchained] on none"
