# late rising-edge arrival of a clock at each register clock pin, at one corner
proc clock_arrivals {clock corner} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        # spare flops clock nothing that is timed
        if {[string match spare_* [get_full_name $pin]]} continue
        set latest ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
            if {$path_corner ne $corner || $path_clock ne $clock} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        if {$latest ne ""} { dict set found [get_full_name $pin] $latest }
    }
    return $found
}

proc spread {times} {
    set values [dict values $times]
    if {![llength $values]} { return {0 0 0 0} }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# insertion and skew of both trees, and the lead of each SRAM clock over its capture flops
proc report_clock_trees {corner} {
    global macro_masters
    set means {}
    foreach clock {clk_core clk_fabric} {
        set times [clock_arrivals $clock $corner]
        set macro_times [dict filter $times script {pin time} {
            expr {[[[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster] isBlock]}
        }]
        set register_times [dict filter $times script {pin time} { expr {![dict exists $macro_times $pin]} }]
        lassign [spread $register_times] count least mean most
        dict set means $clock $mean
        puts [format "clock %s %s: %d registers, insertion %.3f min %.3f mean %.3f max, skew %.3f ns" \
            $clock $corner $count $least $mean $most [expr {$most - $least}]]
        dict for {pin time} $macro_times {
            set captures {}
            foreach net [get_nets -of_objects [get_pins [file dirname $pin]/A_DOUT*]] {
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set clock_pin [file dirname [get_full_name $load]]/CLK
                    if {[dict exists $register_times $clock_pin]} { dict set captures $clock_pin [dict get $register_times $clock_pin] }
                }
            }
            lassign [spread $captures] capture_count capture_least
            puts [format "clock %s %s: %s at %.3f ns, %.3f ns ahead of its earliest capture flop" \
                $clock $corner $pin $time [expr {$capture_least - $time}]]
        }
    }
    puts [format "clock trees %s: fabric mean minus core mean %.3f ns" $corner \
        [expr {[dict get $means clk_fabric] - [dict get $means clk_core]}]]
}

# the tree by branch: the free clock of each port and each unit gate's subtree, with its registers,
# leaf gate copies, buffers and dummy loads, and the registers' insertion at the corner
proc report_clock_branches {corner} {
    set block [ord::get_db_block]
    set rows {}
    foreach clock {clk_core clk_fabric} {
        dict for {pin time} [clock_arrivals $clock $corner] {
            set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
            if {[[$inst getMaster] isBlock]} continue
            set branch [clock_domain [[$inst findITerm CLK] getNet]]
            dict incr rows "$branch registers"
            dict lappend rows "$branch times" $time
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            if {[is_top_gate $inst] || [string match spare_* [$inst getName]]} continue
            set kind gates
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [[$inst findITerm A] getNet] ne "NULL"
                  && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
            set kind [expr {[is_dummy_load $inst] ? "dummies" : "buffers"}]
            set net [[$inst findITerm A] getNet]
        } else {
            continue
        }
        if {$net eq "NULL"} continue
        dict incr rows "[clock_domain $net] $kind"
    }
    set branches [lsort -unique [lmap key [dict keys $rows] { lindex $key 0 }]]
    puts [format "%-22s %9s %7s %8s %8s %8s %8s %8s" branch registers gates buffers dummies min mean max]
    foreach branch $branches {
        set times [expr {[dict exists $rows "$branch times"] ? [dict get $rows "$branch times"] : {}}]
        set counts [lmap kind {registers gates buffers dummies} { expr {[dict exists $rows "$branch $kind"] ? [dict get $rows "$branch $kind"] : 0} }]
        set stats {0 0 0}
        if {[llength $times]} {
            set stats [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
        }
        puts [format "%-22s %9d %7d %8d %8d %8.3f %8.3f %8.3f" $branch {*}$counts {*}$stats]
    }
}

# functional-mode figures: setup at both corners, hold at both, and the moment loop on its own
proc report_timing_summary {} {
    global moment_loop_registers
    set loop_registers [get_cells $moment_loop_registers]
    set loop_paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -sort_by_slack -scenes slow]
    if {![llength $loop_paths]} { error "no path from the moment registers back to themselves" }
    set loop_slack [sta::time_sta_ui [[lindex $loop_paths 0] slack]]
    set read_paths [find_timing_paths -from [get_cells *u_macro] -path_delay max -sort_by_slack -scenes slow]
    set read_slack [sta::time_sta_ui [[lindex $read_paths 0] slack]]
    puts [format "wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
    puts [format "tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
    puts [format "wns_fast_ns %.3f" [sta::worst_slack -max -corner fast]]
    puts [format "hold_slow_ns %.3f" [sta::worst_slack -min -corner slow]]
    puts [format "hold_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
    puts [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
    puts [format "moment_loop_slack_ns %.3f" $loop_slack]
    puts [format "sram_read_slack_ns %.3f" $read_slack]
}

proc report_timing_paths {} {
    global moment_loop_registers
    set loop_registers [get_cells $moment_loop_registers]
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -scenes slow
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end
    report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -scenes slow
    report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
    report_checks -from $loop_registers -to $loop_registers -path_delay max -format full_clock_expanded -scenes slow
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
