# =============================================================================
# write_views.tcl - abstract and timing view of a placed partition
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set level  $::env(LEVEL)
set name   $::env(CORNER_NAME)
set corner [dict get {slow SS typical TT fast FF} $name]

read_corner_libraries $corner
read_db $::env(PLACED_ODB)

# The port driver of the partition SDC would count into every arc of the
# view, and the top gives the real driver, so that line is left out here
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set view_sdc [open view.sdc w]
puts $view_sdc [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}] \n]
close $view_sdc
read_sdc view.sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$name ${level}_$name.lib
if {$name eq "slow"} {
  write_abstract_lef $level.lef
}
