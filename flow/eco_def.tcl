# DEF of a stage's database, for the plain antenna check
read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
