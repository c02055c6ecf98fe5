# =============================================================================
# pair_switch.tcl - ECO revision of the unchanged pair switch
# =============================================================================

# The change leaves the pair switch as it is. Its ECO database is the base
# database copied, and the DEF is written again from that copy, so that
# sign-off compares two layouts and not one file with itself.
read_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
