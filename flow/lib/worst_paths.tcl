source flow/lib/open.tcl

set ::clock_tree_built 1
if {[info exists ::env(WORST_PATHS_REPORT)]} {
    set report_file $::env(WORST_PATHS_REPORT)
} else {
    set report_file $reports/18_worst_paths.txt
}
file delete $report_file

# slow corner alone, functional mode
read_liberty [cell_liberty slow]
foreach master $macro_masters {
    read_liberty [macro_liberty $master slow]
}
read_db $results/final.odb
read_spef $results/final_slow.spef
read_sdc constraints/arf_func.sdc

# path groups, each a list of queries whose worst path counts. WORST_PATHS_<group> in the environment
# replaces the queries of one group, so that a pattern can be tried without editing this file.
set groups {
    moment_loop {{from {flops u_moment_loop?*} to {flops u_moment_loop?*}}}
    fit_sum {{from {flops u_fit?*} to {flops u_fit?total_sum_q* u_fit?total_carry_q*}}}
    fit_stages {{to {flops u_fit?*}}}
    sram_read {{through {pins *?u_macro/A_DOUT*} to {flops u_ring?u_bank_??read_data* u_moment_loop?u_store_*?read_data*}}}
    ring_sample {{from {flops *} to {flops u_ring?sample_q*}}}
    sram_inputs {{to {cells *?u_macro}}}
    ring_write {{to {flops u_ring?u_bank_??write_data_q*}}}
    clock_gates {{to {pins *?u_cell/GATE *?u_cell_copy*/GATE}}}
    control {{from {flops *} to {flops u_moment_loop?u_sequencer?* u_ring_writer?* u_blank_seq?* u_axil_regs?*}}}
    rd_in {{from {inputs rd_*}}}
    rd_out {{to {outputs rd_*}}}
    out_in {{from {inputs out_*}}}
    out_out {{to {outputs out_*}}}
    stim_in {{from {inputs stim_*}}}
    stim_out {{to {outputs stim_*}}}
    s_axi_in {{from {inputs s_axi_*}}}
    s_axi_out {{to {outputs s_axi_*}}}
    sram_clock {{from {cells *?u_macro}} {to {cells *?u_macro}}}
}
foreach variable [array names ::env WORST_PATHS_*] {
    set name [string range $variable [string length WORST_PATHS_] end]
    if {$name eq "REPORT"} continue
    if {![dict exists $groups $name]} { error "$variable names no path group" }
    dict set groups $name $::env($variable)
}

set flops {}
foreach cell [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { dict set flops $cell 1 }
}

# every pattern must match, so that a renamed instance cannot drop out of its group unseen
proc resolve {group kind args} {
    global flops
    set found {}
    foreach pattern $args {
        switch $kind {
            flops {
                set objects [lmap cell [get_cells -quiet $pattern] {
                    if {![dict exists $flops $cell]} continue
                    set cell
                }]
            }
            cells { set objects [get_cells -quiet $pattern] }
            pins { set objects [get_pins -quiet $pattern] }
            inputs { set objects [get_ports -quiet -filter "direction == input" $pattern] }
            outputs { set objects [get_ports -quiet -filter "direction == output" $pattern] }
            default { error "$group: unknown object kind $kind" }
        }
        if {![llength $objects]} { error "$group: $kind $pattern matches nothing" }
        lappend found {*}$objects
    }
    return $found
}

proc query_args {group query} {
    set arguments {}
    dict for {key terms} $query {
        if {$key ni {from through to}} { error "$group: unknown key $key" }
        lappend arguments -$key [resolve $group {*}$terms]
    }
    return $arguments
}

# recovery, removal and max_delay ends are left out, so that only clocked setup or hold checks count.
# The figures are copied at once, because the next search frees its path ends.
proc worst_path {group delay queries} {
    set roles [expr {$delay eq "max" ? {setup {output setup}} : {hold {output hold}}}]
    set worst ""
    foreach query $queries {
        foreach path [find_timing_paths {*}[query_args $group $query] -path_delay $delay -sort_by_slack] {
            if {[$path is_path_delay] || [$path check_role] ni $roles} continue
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < [dict get $worst slack]} {
                set worst [dict create query $query delay $delay slack $slack \
                    required [sta::time_sta_ui [$path data_required_time]] \
                    arrival [sta::time_sta_ui [$path data_arrival_time]] \
                    start [get_property $path startpoint] end [get_property $path endpoint] \
                    transition [$path end_transition]]
            }
            break
        }
    }
    if {$worst eq ""} { error "$group: no timed path" }
    return $worst
}

# the worst path in full, and its clock pins and stages read back from that report
proc describe {group path} {
    global macro_masters
    set start [get_full_name [dict get $path start]]
    set end [get_full_name [dict get $path end]]
    set transition [expr {[dict get $path transition] eq "^" ? "-rise_to" : "-fall_to"}]
    set through {}
    if {[dict exists $path query through]} {
        set through [list -through [resolve $group {*}[dict get $path query through]]]
    }

    sta::redirect_string_begin
    report_checks -from [dict get $path start] {*}$through $transition [dict get $path end] \
        -path_delay [dict get $path delay] -group_path_count 1 -format full_clock_expanded -digits 3 -no_line_splits
    set text [sta::redirect_string_end]

    set count [regexp -all -line {^Startpoint:} $text]
    if {$count != 1} { error "$group: report_checks gave $count paths" }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> report_slack] ||
        abs($report_slack - [dict get $path slack]) > 0.0015} {
        error "$group: report_checks and find_timing_paths disagree on the slack"
    }

    set section launch
    set clocks {}
    set rows {launch {} capture {}}
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {[string match "*data required time*" $line]} break
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
            dict set clocks $section [list $clock $time]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \((.*)\)\s*$} $line -> increment time pin cell]} {
            dict lappend rows $section [list $increment $time $pin $cell]
        }
    }

    set launch_rows [dict get $rows launch]
    set first [lsearch -index 2 -exact $launch_rows $start]
    if {$first < 0} { error "$group: startpoint $start not found in the report" }
    set stages [lsort -real -decreasing -index 0 [lrange $launch_rows $first end]]
    set clock_pins [list launch [lindex $launch_rows $first-1] capture [lindex [dict get $rows capture] end]]

    set lines {}
    lappend lines $group
    lappend lines [format "  %-14s %s" startpoint $start]
    lappend lines [format "  %-14s %s" endpoint $end]
    lappend lines [format "  %-14s %.3f ns, required %.3f, arrival %.3f" slack \
        [dict get $path slack] [dict get $path required] [dict get $path arrival]]
    set latencies {}
    foreach side {launch capture} {
        lassign [dict get $clock_pins $side] increment time pin cell
        if {$pin eq "" || ![dict exists $clocks $side]} {
            lappend lines [format "  %-14s none" "$side clock"]
            continue
        }
        lassign [dict get $clocks $side] clock edge
        set latency [expr {$time - $edge}]
        dict set latencies $side [list $cell $latency]
        lappend lines [format "  %-14s %s at %s, %.3f ns after its edge at %.3f" "$side clock" $clock $pin $latency $edge]
    }
    if {[dict size $latencies] == 2} {
        lassign [dict get $latencies launch] launch_cell launch_latency
        lassign [dict get $latencies capture] capture_cell capture_latency
        set launch_macro [expr {$launch_cell in $macro_masters}]
        if {$launch_macro != ($capture_cell in $macro_masters)} {
            set lead [expr {$launch_macro ? $capture_latency - $launch_latency : $launch_latency - $capture_latency}]
            lappend lines [format "  %-14s %.3f ns ahead of the flop clock" "sram clock" $lead]
        }
    }
    set label "largest stages"
    foreach stage [lrange $stages 0 4] {
        lassign $stage increment time pin cell
        lappend lines [format "  %-14s %6.3f %s (%s)" $label $increment $pin $cell]
        set label ""
    }
    lappend lines "" [string trimright $text] ""
    return [join $lines "\n"]
}

# setup by group
set summary {}
set details {}
set least ""
dict for {name queries} $groups {
    set path [worst_path $name max $queries]
    set slack [dict get $path slack]
    lappend summary [format "%-12s %8.3f  %s" $name $slack [get_full_name [dict get $path end]]]
    lappend details [describe $name $path]
    if {$least eq "" || $slack < [lindex $least 1]} { set least [list $name $slack] }
}

# the groups must hold the block's worst setup path, or the line that names the limit would be wrong
set block_setup [worst_path block max {{}}]
if {[dict get $block_setup slack] < [lindex $least 1] - 0.0005} {
    error [format "the block's worst setup path (%.3f ns, into %s) lies outside every group" \
        [dict get $block_setup slack] [get_full_name [dict get $block_setup end]]]
}

# hold over the whole block
set hold [describe "worst hold" [worst_path block min {{}}]]

set stream [open $report_file w]
puts $stream "mode arf_func, slow corner, parasitics from final_slow.spef"
puts $stream [format "block worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
puts $stream ""
puts $stream [format "%-12s %8s  %s" group slack endpoint]
puts $stream [join $summary "\n"]
puts $stream ""
puts $stream [join $details "\n"]
puts $stream $hold
puts $stream [format "limits the clock: %s, slack %.3f ns" {*}$least]
close $stream
