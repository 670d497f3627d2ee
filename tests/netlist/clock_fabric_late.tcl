# four delay cells ahead of the whole clk_fabric tree, about 3.5 ns at the slow corner
set block [ord::get_db_block]
set port [$block findBTerm clk_fabric]
set root [$port getNet]
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [$box xMin]
set y [expr {[$box yMin] - 20000}]
set net $root
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] case_fabric_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_fabric_delay_$index]
    [$cell findITerm X] connect $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
puts "case: [llength $loads] loads of clk_fabric moved behind four delay cells"
