# DEF of a saved database, for sign-off and the checks
read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
