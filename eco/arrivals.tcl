source flow/lib/open.tcl
source eco/spares.tcl

# clock arrivals and slacks of the links that a change list makes. On the base database the list is
# applied in memory only, so the new nets carry no wire. ARRIVALS_APPLIED=1 reads a database that
# holds the change, with its extracted parasitics.
set ::clock_tree_built 1
set applied [expr {[info exists ::env(ARRIVALS_APPLIED)] && $::env(ARRIVALS_APPLIED) eq "1"}]
set base_odb $::env(ECO_ODB)
load_stage $base_odb held
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $base_odb]_$corner.spef
}
set block [ord::get_db_block]

proc find_pin {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} { error "arrivals: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "arrivals: no pin $name" }
    return $iterm
}

proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL"} { $object setDoNotTouch 0 }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set stream [open $::env(ECO_CHANGES)]
set flops {}
foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
    lassign $words verb first second
    if {$verb eq "net"} {
        if {!$applied} { odb::dbNet_create $block $first }
        continue
    }
    set iterm [find_pin $first]
    set net [$block findNet $second]
    if {$applied && [$iterm getNet] ne $net} { error "arrivals: $first is not on $second in $base_odb" }
    if {!$applied} { attach $iterm $net }
    set inst [$iterm getInst]
    if {$verb eq "connect" && [is_flop $inst]} { dict set flops [$inst getName] 1 }
}
close $stream
if {![dict size $flops]} { error "arrivals: $::env(ECO_CHANGES) takes no spare register" }

# the clock arrival at a register's clock pin, early or late, at one corner
proc arrival {pin_name corner min_max} {
    set found ""
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found)} { set found $time }
    }
    $paths finish
    if {$found eq ""} { return "none" }
    return [format %.3f $found]
}

# the launching register's clock pin or the input port, the first of either back from the end
proc path_start {path_end} {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [string match */CLK $name]} { return $name }
    }
    error "arrivals: a path to [get_full_name [$path_end pin]] has no start"
}

proc clock_pin {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_pins -quiet [get_full_name $inst]/CLK] eq ""} { return "" }
    return [get_full_name $inst]/CLK
}

proc arrivals {clock_pin} {
    if {$clock_pin eq ""} { return "port" }
    return "[arrival $clock_pin slow min]/[arrival $clock_pin slow max] slow [arrival $clock_pin fast min]/[arrival $clock_pin fast max] fast"
}

# every path into and out of each taken register, worst slack per pair of ends
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set mode [file rootname [file tail $::env(SDC_FILE)]]
report_to $::env(ARRIVALS_REPORT) {
    if {$applied} {
        puts "mode $mode, $base_odb with parasitics extracted, change list $::env(ECO_CHANGES) as built"
    } else {
        puts "mode $mode, base $base_odb, change list $::env(ECO_CHANGES) applied in memory, new nets without wire"
    }
    puts "clock arrivals are early/late in ns at the slow and fast corners"
    foreach name [lsort [dict keys $flops]] {
        set links {}
        foreach {direction pins} [list to [list $name/D $name/SCD] from [list $name/CLK]] {
            foreach scene {slow fast} {
                foreach delay {max min} {
                    foreach pin $pins {
                        set option [expr {$direction eq "to" ? "-to" : "-from"}]
                        foreach path [find_timing_paths $option [get_pins $pin] -path_delay $delay -scenes $scene \
                                -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
                            set start [path_start $path]
                            set end [get_full_name [$path pin]]
                            set key [list $start $end]
                            set slack [sta::time_sta_ui [$path slack]]
                            set column [expr {$delay eq "max" ? "setup_$scene" : "hold_$scene"}]
                            if {![dict exists $links $key $column] || $slack < [dict get $links $key $column]} {
                                dict set links $key $column $slack
                            }
                        }
                    }
                }
            }
        }
        puts ""
        puts "register $name, clock [arrivals $name/CLK]"
        dict for {key columns} $links {
            lassign $key start end
            set text "  link $start -> $end"
            foreach column {setup_slow hold_slow hold_fast} {
                append text [expr {[dict exists $columns $column] ? [format " %s %.3f" $column [dict get $columns $column]] : " $column untimed"}]
            }
            puts $text
            set launch [expr {[string match */CLK $start] ? $start : ""}]
            puts "    launch [arrivals $launch], capture [arrivals [clock_pin [get_pins $end]]]"
        }
    }
}
