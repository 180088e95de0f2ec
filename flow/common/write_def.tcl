# A saved stage as DEF, for tools that can't read the router's database

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
