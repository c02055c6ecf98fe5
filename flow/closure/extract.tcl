# =============================================================================
# extract.tcl - parasitics of a routed DEF, for the closure session
# =============================================================================
# Run by the open-source OpenROAD, whose extractor sign-off also uses; the
# router's own extractor read the top's port paths several ps apart from it
# (runs/closure.rst, Section 2.14). Environment: EXTRACT_LEFS (technology
# first), PLATFORM_DIR, EXTRACT_DEF and EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, and the extractor
# takes a via's from its cut layer: the platform's values (setRC.tcl, kOhm)
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set found 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr found
  }
}
close $settings
if {$found == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
