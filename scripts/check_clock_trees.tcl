source scripts/check_sta.tcl

if {!$tree_built} {
    puts "clock_trees stopped, no clock tree to measure"
    exit 0
}

# late arrival of the rising clock edge along the propagated clock path
proc clock_arrival {pin clock} {
    set worst ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp "\\^max $clock \\^ \\(clock prop\\)" [$path tag]]} continue
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$worst eq "" || $arrival > $worst} { set worst $arrival }
        }
        $iterator finish
    }
    return $worst
}

set taken [expr {[info exists ::env(CHECK_TAKEN_SPARES)] ? $::env(CHECK_TAKEN_SPARES) : ""}]
set visited {}

sta::find_timing_cmd 1
set slews [open $::env(CHECK_OUT)/clock_slew.tsv w]
dict for {port network} $networks {
    lassign $network tree_pins sinks
    set clock_name ""
    foreach clock [all_clocks] {
        if {$port in [get_full_name [get_property $clock sources]]} { set clock_name [get_name $clock] }
    }
    if {$clock_name eq ""} { error "no clock is defined on $port" }

    # insertion at register and macro clock pins
    set arrivals {}
    set other 0
    foreach pin $sinks {
        # spare flops sit behind a clock gate that is held off, so they take no part in skew until an ECO
        # takes them
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {![get_property $pin is_register_clock] || ([string match spare_* $instance] && $instance ni $taken)} {
            incr other
            continue
        }
        dict set visited [get_full_name $pin] 1
        set arrival [clock_arrival $pin $clock_name]
        if {$arrival eq ""} {
            puts "no_arrival $port [get_full_name $pin] constant [sta::pin_sim_logic_value $pin]"
            continue
        }
        if {$instance in $taken} { puts [format "taken_spare %s %s arrival %.4f" $port [get_full_name $pin] $arrival] }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals]} {
        set total 0.0
        foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        puts [format "insertion %s clock %s sinks %d min %.4f mean %.4f max %.4f other_loads %d first %s last %s" \
            $port $clock_name [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest $other \
            $earliest_pin $latest_pin]
    } else {
        puts "insertion $port clock $clock_name sinks 0"
    }

    # slew at every pin of the tree and at every pin that it clocks
    foreach pin [concat $tree_pins $sinks] {
        puts $slews [format "%s\t%s\t%.4f" $port [get_full_name $pin] [get_property $pin slew_max]]
    }
}
close $slews

# taken registers that neither tree reaches
foreach name $taken {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock] && ![dict exists $visited [get_full_name $pin]]} {
            puts "no_arrival none [get_full_name $pin] constant [sta::pin_sim_logic_value $pin]"
        }
    }
}
puts "clock_trees measured"
