source flow/lib/open.tcl

read_db $::env(EXTRACT_ODB)
set stem [file rootname $::env(EXTRACT_ODB)]

# the flow's wire estimates replaced the cut resistances of the technology LEF in the database,
# and the extraction rules hold none, so they are taken from the LEF again
set stream [open $tech_lef]
set layer ""
foreach line [split [read $stream] "\n"] {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} { $tech_layer setResistance $ohms }
    }
}
close $stream

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $stem.spef

# slow and fast corners take the capacitance spread of the kit's max and min rule sets
set stream [open $stem.spef]
set text [read $stream]
close $stream
foreach {corner scale} $capacitance_spread {
    set stream [open ${stem}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
}
file delete $stem.spef
