# power of one window at the typical corner, with the sign-off's or a stage's parasitics or none, and
# the window's own net activity on every pin; each instance's power
set out $::env(POWER_OUT)

foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
if {[info exists ::env(POWER_ODB)]} {
    read_db $::env(POWER_ODB)
} else {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design arf
}
if {[info exists ::env(POWER_SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc $::env(POWER_PORTS_SDC) {
    source $sdc
}

# wires of a placed stage, estimated with the flow's layer values and written as parasitics for the
# window sessions. The mode's clocks are propagated, so that their nets take the clock wire values.
if {[info exists ::env(POWER_ESTIMATE_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(POWER_MODE_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(POWER_ESTIMATE_SPEF)
    puts "SCRIPT FINISHED"
    exit
}

# the clock network, the engine's clock group, from the mode's clocks; the power of a window is
# computed in a session without them, so that every pin takes the window's activity
if {[info exists ::env(POWER_MODE_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(POWER_MODE_SDC)
    set list [open $out w]
    foreach instance [sta::network_leaf_instances] {
        foreach pin [get_pins -quiet -of_objects $instance] {
            if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} {
                continue
            }
            # a gate held shut by tie cells, as the spare gates are, passes no clock
            if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                puts $list [string map {\\ {}} [get_full_name $instance]]
                break
            }
        }
    }
    close $list
    puts "SCRIPT FINISHED"
    exit
}

# activity
set file [open $::env(POWER_ACTIVITY)]
set duration ""
set header 0
set rows 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {!$header} {
        switch -- [lindex $fields 0] {
            window { continue }
            interval_ns { continue }
            duration_ns { set duration [lindex $fields 1]; continue }
            net {
                if {$fields ne {net toggles high_ns}} {
                    puts "Error: activity header is '$line', not net, toggles and high_ns"
                    exit 1
                }
                set header 1
                continue
            }
            default {
                puts "Error: activity line not understood: $line"
                exit 1
            }
        }
    }
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        puts "Error: activity line without a time at 1: $line"
        exit 1
    }
    set activity([lindex $fields 0]) [lrange $fields 1 2]
    incr rows
}
close $file
if {!$header || $duration eq "" || $duration <= 0} {
    puts "Error: activity file without header or duration"
    exit 1
}

# per second and as a fraction of the window
set per_second [expr {1e9 / $duration}]
set annotated 0
set pins 0
set missed [open $out.missed.txt w]
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        if {$net eq "NULL"} continue
        incr pins
        set name [string map {\\ {}} [get_full_name $net]]
        if {![info exists activity($name)]} {
            puts $missed [string map {\\ {}} [get_full_name $pin]]
            continue
        }
        lassign $activity($name) toggles high
        set duty [expr {min(1.0, max(0.0, $high / $duration))}]
        sta::set_power_pin_activity $pin [expr {$toggles * $per_second}] $duty
        incr annotated
    }
}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [string map {\\ {}} [get_full_name $port]]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    if {[info exists activity($name)]} {
        lassign $activity($name) toggles high
        sta::set_power_input_port_activity $port [expr {$toggles * $per_second}] \
            [expr {min(1.0, max(0.0, $high / $duration))}]
    }
}
close $missed

# the activity that the power is computed with, whatever was set
set used 0
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr used }
    }
}
puts "ACTIVITY rows $rows duration_ns $duration"
puts "PINS $pins annotated $used"

# each instance's power
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macros {}
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        lappend macros $instance
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell \
        {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table

# the engine's share of each macro's power that comes from its clock pin's state energies
set clock_share [open $out.macro_clock.tsv w]
puts $clock_share "instance\ttotal_w\twithout_clock_w"
foreach instance $macros {
    set total [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
    set pin [get_pins -of_objects $instance -filter "lib_pin_name == A_CLK"]
    lassign $activity([string map {\\ {}} [get_full_name [$pin net]]]) toggles high
    set duty [expr {min(1.0, max(0.0, $high / $duration))}]
    sta::set_power_pin_activity $pin 0.0 $duty
    set without [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
    sta::set_power_pin_activity $pin [expr {$toggles * $per_second}] $duty
    puts $clock_share [join [list [string map {\\ {}} [get_full_name $instance]] $total $without] \t]
}
close $clock_share
puts "SCRIPT FINISHED"
