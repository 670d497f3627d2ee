# pins, rows, outline and macros of a released database, the start of the frozen comparison of a
# later release
read_db $::env(FROZEN_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {![llength [$net getBTerms]] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(FROZEN_DEF)
