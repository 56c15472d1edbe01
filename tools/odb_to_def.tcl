# -----------------------------------------------------------------------------
# odb_to_def.tcl : a layout database written out as DEF
# -----------------------------------------------------------------------------

# The early sign-off reads DEF, not this tool's database.
read_db $::env(ODB)
write_def $::env(DEF)
