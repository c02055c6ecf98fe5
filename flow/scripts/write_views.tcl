# =============================================================================
# write_views.tcl - timing views of a routed level, one corner a session
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set name   $::env(CORNER_NAME)
set corner [dict get {slow SS typical TT fast FF} $name]
set blocks [expr {$level eq "engine" ? {slice pair_switch} : {}}]

read_corner_libraries $corner $blocks $::env(BUILD_DIR)
read_layout_lefs $blocks $::env(BUILD_DIR)
read_def [file rootname $::env(FINAL_ODB)].def

# Extracted as the routed reports and sign-off extract, in the open-source
# OpenROAD from the routed DEF, with the platform's via resistances on the
# cut layers. The layout program's own session on the database read a slice
# path 34 ps slower than sign-off did, and the slice view's minimum period
# (666.9 ps) then failed the top. The extraction goes through a file, and
# the port delays count from the mean clock arrival, so the wires come
# before the SDC.
set tech [ord::get_db_tech]
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $settings
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LEVEL)_$::env(CORNER_NAME).spef
read_spef $::env(LEVEL)_$::env(CORNER_NAME).spef

# The port driver of the partition SDC would count into every arc of the
# view, and the top gives the real driver, so that line is left out here
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set view_sdc [open view.sdc w]
puts $view_sdc [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $view_sdc
set ::clock_tree_built 1
read_sdc view.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$name ${level}_$name.lib
# The abstract comes from flow/scripts/write_abstract.tcl
