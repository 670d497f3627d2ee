# spare_c07_inv_0 one site east of its recorded place; it is freed for the move only
set block [ord::get_db_block]
set inst [$block findInst spare_c07_inv_0]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
set held [$inst isDoNotTouch]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(0.48 * [$block getDbUnitsPerMicron])}] $y
$inst setPlacementStatus $status
$inst setDoNotTouch $held
puts "case: spare_c07_inv_0 moved from $x to [lindex [$inst getLocation] 0]"
