read_db $::env(CASE_ODB)
source $::env(CASE_EDIT)
write_db $::env(CASE_OUT)
