# =============================================================================
# equiv_netlist.tcl - netlists of a layout for equivalence checking
# =============================================================================

read_db $::env(DATABASE)

# Tap cells have no signal pins
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST_DIR)/layout.v

# Scan outputs are compared in no mode, so the copy for the proof drops them
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST_DIR)/netlist.v
