# ==============================================================================
# write_def.tcl  DEF of a database, for pictures and other tools
# ==============================================================================

read_db $::env(FLOW_DB)
write_def $::env(DEF_FILE)
