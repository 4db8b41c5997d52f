# A stage database as DEF, for tools that read DEF only
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
