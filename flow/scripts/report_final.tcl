# =============================================================================
# report_final.tcl - extracted timing of a routed level at one corner
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER_NAME)
set blocks [expr {$level eq "engine" ? {slice pair_switch} : {}}]

read_corner_libraries [dict get {slow SS fast FF} $corner] $blocks $::env(BUILD_DIR)
read_db $::env(FINAL_ODB)

source $platform_dir/setRC.tcl
# The layout program times with extracted wires only once they are read
# back as SPEF, so the extraction goes through a file. The port delays
# count from the mean clock arrival, so the wires come before the SDC.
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
