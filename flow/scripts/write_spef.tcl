# =============================================================================
# write_spef.tcl - parasitics of a routed level
# =============================================================================
# The wires are extracted from the level's routed DEF by the open-source
# OpenROAD (flow/closure/extract.tcl), whose extractor sign-off uses; the
# router's own read the top's port paths several ps apart from it
# (runs/closure.rst, Section 2.14).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stem  [file rootname $::env(FINAL_ODB)]
set level [file tail $stem]
set revision [file tail [file dirname [file dirname $stem]]]
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_64x64.lef
if {$level eq "engine"} {
  foreach block {slice pair_switch} {
    lappend lefs $::env(BUILD_DIR)/$block/$revision/views/$block.lef
  }
}
set ::env(EXTRACT_LEFS) $lefs
set ::env(PLATFORM_DIR) $platform_dir
set ::env(EXTRACT_DEF)  $stem.def
set ::env(EXTRACT_SPEF) $::env(SPEF_FILE)
exec openroad -no_init -no_splash -exit -threads 4 $::env(PROJECT_DIR)/flow/closure/extract.tcl >@ stdout 2>@ stderr
