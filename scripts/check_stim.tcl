read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc pin_edge {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# pin centers in database units, one line per pin shape
set stream [open $out/stim_pins.tsv w]
puts $stream "units\t$units"
set names {stim_in_valid stim_out_valid}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend names stim_in_data\[$bit\] stim_out_data\[$bit\]
}
foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts $stream "$name\tmissing"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $stream "$name\t$x\t$y\t[pin_edge $box]\t[[$box getTechLayer] getName]\t[$bpin getPlacementStatus]"
        }
    }
}
close $stream
puts "stim pins: [llength $names] ports"

source scripts/check_netlist.tcl
write_simulation_netlist $out/arf.v
