# the netlist of a stage database, for simulation. Verilator refuses an instance that shares its name
# with a net, and renaming one would part the netlist from the database that the power engine reads,
# so such a database is refused.
read_db $::env(STAGE_ODB)

set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    puts "Error: [llength $clashes] instances share their names with nets, the first [lindex $clashes 0]"
    exit 1
}

write_verilog $::env(STAGE_NETLIST)
puts "stage netlist: $::env(STAGE_NETLIST), [llength [$block getInsts]] instances"
