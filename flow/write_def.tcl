# ----------------------------------------------------------------------
# write_def.tcl
# Database to DEF for checks and pictures
# ----------------------------------------------------------------------

read_db   $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
