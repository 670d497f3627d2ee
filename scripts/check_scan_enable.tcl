set ports {scan_en test_mode}

# the network of a test port through buffers, inverters and delay cells: its nets and its input pins,
# each with its level, the number of repeaters between the port and the net
proc port_network {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
    set nets {}
    set pins {}
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        lappend nets $net $level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend pins $iterm $level
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$level + 1}]
                }
            }
        }
    }
    return [list $nets $pins]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

if {[info exists ::env(CHECK_STAGE_ODB)]} {
    # repeaters and diodes on the networks of a stage database, and the count of other loads
    read_db $::env(CHECK_STAGE_ODB)
    foreach port $ports {
        lassign [port_network $port] nets pins
        set loads 0
        foreach {iterm level} $pins {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master]} {
                puts "cell $port [$inst getName] $master"
            } else {
                incr loads
            }
        }
        puts "loads $port $loads"
    }
} else {
    source scripts/check_sta.tcl

    # the tester switches the test ports between shift and capture, so their networks are timed free,
    # with a change on the port at the core clock's edge
    unset_case_analysis [get_ports $ports]
    set_input_delay 0 -clock clk_core [get_ports $ports]

    foreach port $ports {
        lassign [port_network $port] nets pins
        set fanouts {}
        foreach {net level} $nets {
            dict set fanouts [$net getName] 0
        }
        foreach {iterm level} $pins {
            set pin [get_pins [pin_name $iterm]]
            set master [[[$iterm getInst] getMaster] getName]
            puts [format "sink %s %s level %d slew %.4f" $port [get_full_name $pin] $level [get_property $pin slew_max]]

            # antenna diodes are no fanout
            if {$master eq $antenna_cell} continue
            dict incr fanouts [[$iterm getNet] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                puts "repeater $port [[$iterm getInst] getName]"
                continue
            }
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            puts [format "load %s %s arrival %.4f" $port [get_full_name $pin] $arrival]
        }
        foreach {net level} $nets {
            puts [format "net %s %s fanout %d level %d" $port [$net getName] [dict get $fanouts [$net getName]] $level]
        }
    }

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
}
