source flow/lib/platform.tcl
source flow/arf/setup.tcl

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_ODB)
read_liberty [cell_liberty $corner]
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
read_db $database

# clock network of a port through buffers, inverters and clock gates, given as the tree's pins, the pins
# that it clocks and its largest fanout
proc clock_network {port} {
    set root [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set tree_pins {}
    set sinks {}
    set largest 0
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set largest [expr {max($largest, [llength $loads])}]
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [get_property $cell ref_name]]} {
                lappend sinks $pin
                continue
            }
            lappend tree_pins $pin
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend tree_pins $output
                # the tree builder leaves dummy loads with their outputs open
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] && $next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return [list $tree_pins $sinks $largest]
}

# a built tree leaves no clock net with a fanout near that of an unbuffered clock
set clock_ports {clk_core clk_fabric}
set tree_fanout_limit 32
set tree_built 1
set networks {}
foreach port $clock_ports {
    lassign [clock_network $port] tree_pins sinks largest
    dict set networks $port [list $tree_pins $sinks]
    puts "clock_network $port tree_pins [llength $tree_pins] sinks [llength $sinks] largest_fanout $largest"
    if {$largest > $tree_fanout_limit} { set tree_built 0 }
}
puts "clock_tree [expr {$tree_built ? "built" : "none"}] fanout_limit $tree_fanout_limit"

if {$tree_built} { set ::clock_tree_built 1 }

# sign-off parasitics where they belong to this database, else an estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
set spef $::env(CHECK_SPEF)
if {$spef eq ""} {
    set reason "no extracted parasitics given"
} elseif {![file exists $spef]} {
    set reason "no $spef"
} elseif {!$routed} {
    set reason "the database is not routed"
} elseif {[file mtime $spef] < [file mtime $database]} {
    set reason "$spef is older than the database"
} else {
    set reason ""
}
if {$reason eq ""} {
    read_spef $spef
    puts "parasitics extracted $spef"
} elseif {$::env(CHECK_REQUIRE_SPEF)} {
    error "extracted parasitics required: $reason"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement, $reason"
}

# after the parasitics, because the port budgets take their reference from annotated clock arrivals
read_sdc $::env(CHECK_SDC)
