# =============================================================================
# partition_pdn.tcl - partition supply grid, M1 to M6
# =============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, pins on M6 for the top to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A level may draw the core's M5 stripes closer: the slice's clock buffers
# dropped 1.2 % of the supply with 5.4 um of M1 and M2 rail between stripes
set core_pitch [expr {[info exists ::env(CORE_STRAP_PITCH)] ? $::env(CORE_STRAP_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $core_pitch -offset 0.3
# A level may add stripe pairs on M5 at the given offsets from the core's
# edge, where rows between macro columns meet only one regular stripe
if {[info exists ::env(CORE_CHANNEL_STRAPS)]} {
  foreach offset $::env(CORE_CHANNEL_STRAPS) {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_pitch \
      -offset $offset -number_of_straps 1
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their M4 rails meet M5 stripes; unrotated orientations only. A
# level may draw the stripes closer: the 8.36 um register files met only one
# or two at 5.4 um and dropped 1.7 % of the supply.
set macro_pitch [expr {[info exists ::env(MACRO_STRAP_PITCH)] ? $::env(MACRO_STRAP_PITCH) : 5.4}]
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
