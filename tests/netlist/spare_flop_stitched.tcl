source tests/scan/chain_walk.tcl

# the nearest spare flop of its domain joins chain 0 between flops 10 and 11, and its cluster's clock gate is
# enabled through the tie-high, as revision 2 takes a register. The change list of these edits is written
# beside the case database.

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set input NULL
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach pin {A CLK} {
                set input [[$candidate getInst] findITerm $pin]
                if {$input ne "NULL"} break
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# dont_touch is lifted from the cell and both nets for the edit only
proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
}

set block [ord::get_db_block]
set previous [chain_flop 0 10]
set next [chain_flop 0 11]
set clock [clock_root [$previous findITerm CLK]]
lassign [$previous getLocation] x y
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_flop_\d+$} [$inst getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $clock} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
}
if {$best eq ""} { error "no spare flop of $clock" }
set spare [lindex $best 1]
set cluster [regsub {_flop_\d+$} [$spare getName] ""]
set gate [$block findInst ${cluster}_gate_0]
set high [$block findInst ${cluster}_tiehi_0]

# scan stitch
set chain_net [[$next findITerm SCD] getNet]
set spare_q [odb::dbNet_create $block eco_case_q]
attach [$spare findITerm SCD] $chain_net
attach [$spare findITerm Q] $spare_q
attach [$next findITerm SCD] $spare_q

# clock gate enabled
set high_net [odb::dbNet_create $block eco_case_high]
attach [$high findITerm L_HI] $high_net
attach [$gate findITerm GATE] $high_net

set stream [open [file dirname $::env(CASE_OUT)]/changes.txt w]
puts $stream "net eco_case_q"
puts $stream "connect [$spare getName]/SCD [$chain_net getName]"
puts $stream "connect [$spare getName]/Q eco_case_q"
puts $stream "move [$next getName]/SCD eco_case_q"
puts $stream "net eco_case_high"
puts $stream "connect [$high getName]/L_HI eco_case_high"
puts $stream "connect [$gate getName]/GATE eco_case_high"
close $stream
puts "case: [$spare getName] ($clock, [expr {[lindex $best 0] / [$block getDbUnitsPerMicron]}] um away) stitched\
    between [$previous getName] and [$next getName] of chain 0"
