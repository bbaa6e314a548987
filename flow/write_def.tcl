read_db $::env(CHECK_ODB)
write_def $::env(DEF_OUT)
