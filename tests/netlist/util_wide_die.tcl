# the die 10% wider than 3:2, with the core as it was
set block [ord::get_db_block]
set die [$block getDieArea]
set wide [odb::Rect]
$wide init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.1 * [$die dx])}] [$die yMax]
$block setDieArea $wide
puts "case: die widened to [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}] um"
