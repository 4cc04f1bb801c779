# DEF of a database, for the Python checks
read_db $::env(L2C_DB)
write_def $::env(L2C_DEF)
