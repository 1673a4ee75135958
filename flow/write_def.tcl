# DEF of a saved stage
read_db $::env(DEF_SOURCE)
write_def $::env(DEF_OUT)
