source flow/lib/open.tcl

load_stage $results/3_floorplan.odb
source flow/arf/pins.tcl

save_stage 4_pins
