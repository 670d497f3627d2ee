source flow/lib/platform.tcl
source flow/arf/setup.tcl

# parasitics before the constraints, as in sign-off, since the port budgets take their reference
# register from the clock arrivals that the constraints find when they are read
set corner $::env(CHECK_CORNER)
read_liberty [cell_liberty $corner]
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

foreach side {max min} {
    puts "worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]"
}
foreach port [get_ports *] {
    puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
