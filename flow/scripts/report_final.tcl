# =============================================================================
# report_final.tcl - extracted timing of a routed level at one corner
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER_NAME)
set blocks [expr {$level eq "engine" ? {slice pair_switch} : {}}]

read_corner_libraries [dict get {slow SS fast FF} $corner] $blocks $::env(BUILD_DIR)
read_layout_lefs $blocks $::env(BUILD_DIR)
read_def [file rootname $::env(FINAL_ODB)].def

# Run by the open-source OpenROAD from the routed DEF, with its extractor and
# timer, which sign-off uses: the router's own extraction read the top's
# port paths several ps apart from sign-off's (runs/closure.rst, Section
# 2.14), and its timer counts an output delay's reference register
# otherwise (tools/README.rst, Section 8). The technology LEF gives the cut
# layers no resistance, so they get the platform's (setRC.tcl, kOhm). The
# port delays count from the mean clock arrival, so the wires come before
# the SDC.
set tech [ord::get_db_tech]
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $settings
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LEVEL)_$::env(CORNER_NAME).spef
read_spef $::env(LEVEL)_$::env(CORNER_NAME).spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

check_setup -verbose

# Inputs that drive no cell, which the timer also lists as unconstrained
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getITermCount] == 0)} {
    lappend unread [$bterm getName]
  }
}
puts "unread input ports: [llength $unread]"
foreach name [lsort -dictionary $unread] {
  puts "  $name"
}
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout}
report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
