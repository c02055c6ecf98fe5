# =============================================================================
# report_place.tcl - slow-corner timing and DEF of a placed level
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set blocks [expr {$level eq "engine" ? {slice pair_switch} : {}}]

read_corner_libraries SS $blocks $::env(BUILD_DIR)
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout}
report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $level.def
