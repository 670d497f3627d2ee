source tests/scan/chain_walk.tcl

# flop 100 of chain 2 loads its functional input while shifting
set block [ord::get_db_block]
set flop [chain_flop 2 100]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
$tie setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block case_scan_enable_low]
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $net
[$tie findITerm L_LO] connect $net
puts "case: [$flop getName] has its scan enable tied low"
