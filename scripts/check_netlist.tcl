# verilator refuses an instance that shares its name with a net, as the tree builder's buffers can, so such
# instances are renamed in the session before the netlist is written. The database file is left as it was.
proc write_simulation_netlist {path} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} continue
        set suffix 0
        while {[$block findNet ${name}_cell$suffix] ne "NULL" || [$block findInst ${name}_cell$suffix] ne "NULL"} {
            incr suffix
        }
        $inst rename ${name}_cell$suffix
        incr renamed
    }
    write_verilog $path
    puts "netlist: $path, $renamed instances renamed"
}
