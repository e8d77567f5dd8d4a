# ===========================================================================
# write_def.tcl : DEF of a flow database for sign-off and pictures
# ===========================================================================

read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
