# the drivers of stim_out_data[5] and [6] trade inputs, so the two bits cross over
set block [ord::get_db_block]
set inputs {}
foreach name {stim_out_data[5] stim_out_data[6]} {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm [$iterm getNet] }
    }
}
lassign $inputs five five_net six six_net
$five disconnect
$six disconnect
$five connect $six_net
$six connect $five_net
puts "case: stim_out_data\[5\] and \[6\] swapped at [[$five getInst] getName] and [[$six getInst] getName]"
