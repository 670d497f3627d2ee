source flow/lib/open.tcl
source flow/lib/reports.tcl

set ::clock_tree_built 1
set odb $::env(ECO_TIMING_ODB)
read_libraries
read_db $odb
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $odb]_$corner.spef
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set stream [open $::env(ECO_TIMING_NETS)]
set names [regexp -all -inline {\S+} [read $stream]]
close $stream
if {![llength $names]} { error "no nets in $::env(ECO_TIMING_NETS)" }

# the worst of the paths, which come one for each path group
proc path_slack {paths} {
    if {![llength $paths]} { return untimed }
    return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]]
}

report_to $::env(ECO_TIMING_REPORT) {
    puts "parasitics extracted from $odb"
    report_timing_summary

    # worst paths through the driver of each rerouted net
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "net $name absent"
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            puts "net $name undriven"
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set setup [path_slack [find_timing_paths -through $pin -path_delay max -scenes slow]]
        set hold_slow [path_slack [find_timing_paths -through $pin -path_delay min -scenes slow]]
        set hold_fast [path_slack [find_timing_paths -through $pin -path_delay min -scenes fast]]
        puts "net $name setup_slow_ns $setup hold_slow_ns $hold_slow hold_fast_ns $hold_fast"
    }
}
