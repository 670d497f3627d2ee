source flow/lib/open.tcl

load_stage $results/4_pins.odb
source flow/arf/pdn.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 5_pdn
