# spare cluster c12 taken out with its own nets. Its cells hang on dont_touch nets of the design too,
# such as the scan enable tree, which are released for the removal and then held again.
set block [ord::get_db_block]
set cells [lmap inst [$block getInsts] { expr {[string match spare_c12_* [$inst getName]] ? $inst : [continue]} }]
if {![llength $cells]} { error "no cells of spare cluster c12" }
set held {}
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch] && ![string match spare_c12_* [$net getName]]} {
            dict set held [$net getName] $net
        }
    }
}
dict for {name net} $held {
    $net setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[string match spare_c12_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
    if {[string match spare_c12_* [$net getName]]} { odb::dbNet_destroy $net }
}
dict for {name net} $held {
    $net setDoNotTouch 1
}
puts "case: [llength $cells] cells of spare cluster c12 removed"
