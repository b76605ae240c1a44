read_db $::env(HANDOFF_DB)
write_abstract_lef $::env(HANDOFF_LEF)
