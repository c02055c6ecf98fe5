# =============================================================================
# engine.tcl - late change on the routed top
# =============================================================================
source $::env(PROJECT_DIR)/flow/eco/common.tcl

# The top's odb holds the slice master of the base abstract, so the design is
# read from the routed DEF over the ECO abstracts, which add the credit floor
# pins and keep every other pin in place
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
eco::read_libraries {slice pair_switch}
read_def $::env(BASE_INPUT)

# -----------------------------------------------------------------------------
# Change, repair and routing
# -----------------------------------------------------------------------------
eco::run engine {scan_en=0 test_mode=0} {scan_out*}
eco::write engine
