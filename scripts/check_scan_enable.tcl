source scripts/check_sta.tcl

# the tester switches scan_en between shift and capture, so its network is timed free
unset_case_analysis [get_ports scan_en]

# the network from the port through buffers and inverters
set root [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set nets [list $root]
set repeaters 0
set depth 0
set level [list $root]
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        # antenna diodes are no fanout
        set fanout [llength [lsearch -all -inline -not [lmap pin $loads { get_property [get_cells -of_objects $pin] ref_name }] $antenna_cell]]
        puts [format "net %s fanout %d level %d" [get_full_name $net] $fanout $depth]
        foreach pin $loads {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                puts [format "sink %s slew %.4f" [get_full_name $pin] [get_property $pin slew_max]]
                continue
            }
            incr repeaters
            puts "repeater [get_full_name $cell]"
            puts [format "sink %s slew %.4f" [get_full_name $pin] [get_property $pin slew_max]]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set out_net [get_nets -quiet -of_objects $output]
                if {[llength $out_net]} {
                    lappend next $out_net
                    lappend nets $out_net
                }
            }
        }
    }
    set level $next
    incr depth
}
puts "repeaters $repeaters levels $depth"

# the library's fanout limit; the timer's slew and capacitance limits, from the library and the
# constraints. The timer counts antenna diodes into fanout, so fanout is counted above.
set stream [open [cell_liberty $corner]]
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $stream] -> fanout_limit]} {
    error "no default_max_fanout in [cell_liberty $corner]"
}
close $stream
puts "fanout_limit $fanout_limit"
set report [file join $::env(CHECK_OUT) limits_$corner.txt]
sta::redirect_file_begin $report
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
puts "limits $report"
