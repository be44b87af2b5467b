# A DEF of one stage's database, for the readers that take no .odb
# (DEF_IN_DB, DEF_OUT)
read_db $::env(DEF_IN_DB)
write_def $::env(DEF_OUT)
