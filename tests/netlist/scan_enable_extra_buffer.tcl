# a buffer between the scan enable network and the first scan flop that is no spare
set block [ord::get_db_block]
foreach flop [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$flop getMaster] getName]] && ![string match spare_* [$flop getName]]} break
}
set load [$flop findITerm SCE]
set net [$load getNet]

# the tree's nets are dont_touch, and odb refuses to connect to them
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] case_scan_enable_buffer]
$buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$buffer setPlacementStatus PLACED
$load disconnect
[$buffer findITerm A] connect $net
set output [odb::dbNet_create $block case_scan_enable_buffer]
[$buffer findITerm X] connect $output
$load connect $output
puts "case: [$flop getName]/SCE moved from [$net getName] behind case_scan_enable_buffer"
