# ============================================================================
# write_def.tcl       Database to DEF for the checks and pictures
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
