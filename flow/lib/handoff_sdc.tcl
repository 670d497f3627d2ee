source flow/lib/open.tcl

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set mode_sdc $::env(SDC_FILE)
set mode [file rootname [file tail $mode_sdc]]

read_liberty [cell_liberty $corner]
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
read_db $results/final.odb

# parasitics before the constraints, as sign-off reads them, because the port budgets take their
# reference register from the clock arrivals at the time the constraints are read
read_spef $results/final_$corner.spef
read_sdc $mode_sdc

# port lists and clock references by variable name, filled as the mode's file is read again below
set port_lists {}
set references {}
set lines {}

proc emit {text} {
    global lines
    if {$text eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} return
    lappend lines $text
}

proc inline_port_lists {command} {
    global port_lists
    dict for {name text} $port_lists {
        set command [string map [list "\$$name" $text] $command]
    }
    return $command
}

# a delay with a reference pin becomes a delay from the clock edge at its port, one line for each of
# -max and -min, since the pin's late and early arrivals differ
proc resolve_port_delay {command} {
    global references
    regexp {\{\*\}\$(\w+)} $command -> name
    lassign [dict get $references $name] clock pin
    set command [inline_port_lists [regsub {\{\*\}\$\w+ } $command ""]]
    if {![regexp {^(\S+) (.*?) ?(\[.*\])$} $command -> kind options objects]} {
        error "cannot resolve '$command'"
    }
    set sides {}
    set delay ""
    foreach word [split $options] {
        if {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word]} {
            set delay $word
        } else {
            error "$kind: cannot resolve '$word' in '$command'"
        }
    }
    if {$delay eq ""} { error "$kind without a delay in '$command'" }
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        set arrival [get_property $pin arrival_${side}_rise]
        set value [expr {$kind eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        emit [format "%s -clock %s -%s %.3f %s" $kind $clock $side $value $objects]
    }
}

proc resolve {text} {
    global port_lists references corner
    regexp {^(\S+)} $text -> head
    if {$head eq "if"} {
        lassign $text - condition body
        if {[uplevel #0 [list expr $condition]]} {
            foreach line [split [string trim $body] "\n"] { resolve_line [string trim $line] }
        }
        return
    }
    set command [regsub -all {\s+} $text " "]
    if {$head eq "source"} return
    if {$head eq "set"} {
        regexp {^set (\S+) (.*)$} $command -> name value
        if {[string match {\[get_ports *} $value]} {
            dict set port_lists $name [regsub -all {\s+} $value " "]
        } elseif {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
            set pin [dict get [uplevel #0 [string range $value 1 end-1]] -reference_pin]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            dict set references $name [list $clock $pin]
            emit "# port delays on $clock count from its edge at the port. Each is the outside budget plus (inputs)"
            emit "# or minus (outputs) the clock's arrival at [get_full_name $pin], the register nearest the mean,"
            emit [format "# which is %.3f ns late (-max) and %.3f ns early (-min) at the %s corner." $late $early $corner]
        } else {
            error "cannot resolve 'set $name $value'"
        }
        return
    }
    if {[regexp {\{\*\}\$} $command]} {
        if {$head ni {set_input_delay set_output_delay}} { error "cannot resolve '$command'" }
        resolve_port_delay $command
        return
    }
    set command [inline_port_lists $command]
    if {[string first "\$" $command] >= 0} { error "cannot resolve '$command'" }
    emit $command
}

set pending ""
proc resolve_line {line} {
    global pending
    if {$pending eq "" && ($line eq "" || [string index $line 0] eq "#")} {
        emit $line
        return
    }
    set pending [expr {$pending eq "" ? $line : "$pending\n$line"}]
    if {[info complete $pending]} {
        set text $pending
        set pending ""
        resolve $text
    }
}

set stream [open $mode_sdc]
foreach line [split [read $stream] "\n"] {
    resolve_line [string trimright $line]
}
close $stream
if {$pending ne ""} { error "$mode_sdc ends inside a command" }

set stream [open $::env(HANDOFF_DIR)/${mode}_$corner.sdc w]
puts $stream "set sdc_version 2.1"
puts $stream "current_design $design"
puts $stream ""
puts $stream [string trimright [join $lines "\n"]]
close $stream
