source flow/lib/open.tcl

read_db $results/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
