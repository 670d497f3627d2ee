# spare_c05_nand2_0 loses the tie on its A input; dont_touch is lifted for the edit only
set inst [[ord::get_db_block] findInst spare_c05_nand2_0]
set iterm [$inst findITerm A]
set net [$iterm getNet]
puts "case: spare_c05_nand2_0/A taken off [$net getName]"
set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
foreach {object state} $held {
    $object setDoNotTouch $state
}
