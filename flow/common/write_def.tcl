# DEF of a stage's database, for the tools that can't read it
read_db $::env(DEF_ODB)
write_def $::env(DEF_FILE)
