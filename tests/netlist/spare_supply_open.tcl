# spare_c09_tielo_0 loses its VDD connection; dont_touch is lifted for the edit only
set inst [[ord::get_db_block] findInst spare_c09_tielo_0]
set iterm [$inst findITerm VDD]
if {[$iterm getNet] eq "NULL"} { error "spare_c09_tielo_0/VDD is open in the base database already" }
puts "case: spare_c09_tielo_0/VDD taken off [[$iterm getNet] getName]"
set held [$inst isDoNotTouch]
$inst setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch $held
