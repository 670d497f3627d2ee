# stim_out_data[37] one pin pitch east of stim_in_data[37]
set bterm [[ord::get_db_block] findBTerm {stim_out_data[37]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] + 1.44}]
place_pin -pin_name {stim_out_data[37]} -layer Metal2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
puts "case: stim_out_data\[37\] moved to x $x"
