source flow/lib/open.tcl

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)

# one corner in the session, so that the view gets that corner's own delays
read_liberty [cell_liberty $corner]
foreach master $macro_masters {
    read_liberty [macro_liberty $master $corner]
}
read_db $results/final.odb
read_spef $results/final_$corner.spef

# the functional constraints as handed off, without the ports' driving cell, which the model would
# count into every arc
set stream [open $handoff/${design}_func_$corner.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $stream] ""]
close $stream
set stream [file tempfile model_sdc /tmp/${design}_model.sdc]
puts $stream $constraints
close $stream
read_sdc $model_sdc
file delete $model_sdc

set_clock_latency -source 0 [all_clocks]
set view $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# the model writer gives the supplies as plain input pins. They become pg_pin groups at the kit's
# voltage for the corner, and every signal pin names them as its supplies.
set supplies {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { dict lappend supplies [$net getSigType] [$net getName] }
}
if {[llength [dict get $supplies POWER]] != 1 || [llength [dict get $supplies GROUND]] != 1} {
    error "expected one power and one ground net, found $supplies"
}
set power [dict get $supplies POWER]
set ground [dict get $supplies GROUND]

set stream [open [cell_liberty $corner]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> voltage]} {
    error "no nom_voltage in [cell_liberty $corner]"
}
close $stream

set stream [open $view]
set text [read $stream]
close $stream

set maps "\n  voltage_map ($power, $voltage);\n  voltage_map ($ground, 0.0);"
if {![regsub {(\n\s*nom_voltage\s*:\s*)[0-9.]+;} $text "\\1$voltage;$maps" text]} {
    error "no nom_voltage in $view"
}
foreach {name type} [list $power primary_power $ground primary_ground] {
    set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $group text]} {
        error "no pin $name in $view"
    }
}
set related "\\2related_power_pin : \"$power\";\n\\2related_ground_pin : \"$ground\";\n"
regsub -all {(\n\s*pin\("[^"]+"\) \{\n(\s*)direction : \w+;\n)} $text "\\1$related" text

set stream [open $view w]
puts -nonewline $stream $text
close $stream
