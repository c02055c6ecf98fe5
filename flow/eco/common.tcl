# =============================================================================
# common.tcl - steps shared by the ECO sessions of every level
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

namespace eval eco {
  variable new_cells  {}
  variable spares     {}
  variable touched    [dict create]
  variable changed    [dict create]
  variable fillers    {}
  variable statuses   [dict create]
}

# -----------------------------------------------------------------------------
# Libraries of both corners
# -----------------------------------------------------------------------------
proc eco::read_libraries {blocks} {
  global platform_dir
  define_corners slow fast
  set lib_dir $platform_dir/lib/NLDM
  foreach corner {slow fast} code {SS FF} {
    foreach flavour {LVT RVT SLVT} {
      foreach file [list asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib \
                         asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                         asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                         asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz \
                         asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/$file
      }
    }
    # The SRAM macros have one typical view for every corner
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    foreach block $blocks {
      read_liberty -corner $corner $::env(BUILD_DIR)/$block/$::env(PARTITION_VARIANT)/views/${block}_$corner.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Netlist dump for the patch
# -----------------------------------------------------------------------------
proc eco::dump {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        puts $out "M\t[$master getName]\t[$mterm getName]\t[$mterm getIoType]"
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    puts $out "I\t[$inst getName]\t[$master getName]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    set block_pins [$master isBlock]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {($net eq "NULL" && !$block_pins) || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set line "P\t[[$iterm getMTerm] getName]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
      # Pins of macros and blocks are far from their centre, and a block's
      # new pins have no net yet
      if {$block_pins} {
        set pin_box [$iterm getBBox]
        append line "\t[expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]\t[expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]"
      }
      puts $out $line
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  close $out
}

# -----------------------------------------------------------------------------
# Patch commands
# -----------------------------------------------------------------------------
proc eco::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc eco::find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "the patch names net $name, which the design lacks"
  }
  return $net
}

proc eco::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "the patch names instance $name, which the design lacks"
  }
  return $inst
}

proc eco::net {name} {
  set block [ord::get_db_block]
  odb::dbNet_create $block $name
}

proc eco::port {name direction} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
}

proc eco::cell {name master x y} {
  set block [ord::get_db_block]
  variable new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 962 "no master $master for $name"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setLocation [expr {$x - [$lib_master getWidth] / 2}] [expr {$y - [$lib_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend new_cells $name
}

# A spare takes the name of the cell that it becomes, and its tied inputs
# are freed
proc eco::spare {spare name} {
  variable spares
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    touch $net
    # A tie cell left with nothing to drive goes with its net
    set ends [$net getITerms]
    if {[llength $ends] == 1 && [$net getBTermCount] == 0} {
      set tie [[lindex $ends 0] getInst]
      if {[[$tie getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
        odb::dbInst_destroy $tie
      }
    }
  }
  $inst rename $name
  lappend spares [list $spare $name]
}

proc eco::connect {name pin net_name} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 963 "$name has no pin $pin"
  }
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco::connect_port {name net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  touch [$bterm getNet]
  $bterm disconnect
  set net [find_net $net_name]
  $bterm connect $net
  touch $net
}

# A base gate takes a master with one more input, at its own place and
# under its own name, and its pins keep their nets
proc eco::remaster {name master} {
  variable new_cells
  set block [ord::get_db_block]
  set inst [find_inst $name]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 976 "no master $master for $name"
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 977 "$master has no pin $pin of $name"
    }
    $iterm connect $net
  }
  lappend new_cells $name
}

proc eco::remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# -----------------------------------------------------------------------------
# Session steps
# -----------------------------------------------------------------------------
# Fillers are kept by name and place, so that those the new cells leave
# alone come back as they were
proc eco::take_fillers {} {
  set block [ord::get_db_block]
  variable fillers
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  puts "eco: [llength $fillers] fillers taken out"
}

proc eco::restore_fillers {} {
  set block [ord::get_db_block]
  variable fillers
  set rows [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set back 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span low high
        if {$low < $right && $high > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr back
    }
  }
  puts "eco: $back of [llength $fillers] fillers put back in place"
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
}

# Every cell that was placed stays where it is while the new ones are legalized
proc eco::lock_placed {} {
  set block [ord::get_db_block]
  variable statuses
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
}

proc eco::unlock_placed {free} {
  set block [ord::get_db_block]
  variable statuses
  foreach name $free {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {name _} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc eco::legalize {free} {
  set block [ord::get_db_block]
  lock_placed
  foreach name $free {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  unlock_placed $free
}

# Wires of the touched nets are taken off, and nets left with no pin go
proc eco::clear_touched {} {
  set block [ord::get_db_block]
  variable touched
  set cleared 0
  dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires cleared on $cleared nets, [dict size $touched] nets touched"
  variable changed
  set changed [dict merge $changed $touched]
  set touched [dict create]
}

# The nets that the repair gave new pins, found by comparing the cells
# before and after it
proc eco::snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc eco::touch_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  return $changed
}

# A cell that repair may size: it has a timing view and is no register.
# The top's partitions are timed as views too, so macros are left out.
proc eco::is_logic {cell} {
  set master [get_lib_cells -quiet -of_objects $cell]
  if {$master eq ""} {
    return 0
  }
  return [expr {![get_property $cell is_macro] && ![get_property $master is_sequential]}]
}

# Logic cells and nets on the setup paths through the change that miss the
# margin, and the other logic cells on those nets, whose size sets their
# load. The new cells alone could not mend the slice, where the change joins
# a path that was already near its limit.
proc eco::late_path_objects {margin} {
  set pins [touched_pins]
  set cells [dict create]
  set nets [dict create]
  if {![llength $pins]} {
    return [list {} {}]
  }
  set ends [find_timing_paths -through $pins -path_delay max -group_path_count 200 \
              -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [eco::is_logic $cell]} {
        dict set cells [get_full_name $cell] 1
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    foreach cell [get_cells -quiet -of_objects [get_nets $name]] {
      if {[eco::is_logic $cell]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  return [list [dict keys $cells] [dict keys $nets]]
}

# Repair reaches the new cells, the touched nets and the late paths through
# the change: everything else is dont_touch for the call, and the flags are
# restored after it
proc eco::repair {free} {
  set block [ord::get_db_block]
  variable changed
  lassign [late_path_objects $::env(SETUP_SLACK_MARGIN)] late_cells late_nets
  puts "eco: [llength $late_cells] cells on late paths through the change are open to repair"
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set kept [$inst getName] 1
    }
    $inst setDoNotTouch 1
  }
  foreach name [concat $free $late_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $kept $name]} {
      $inst setDoNotTouch 0
    }
  }
  set open [dict create {*}[concat {*}[lmap name $late_nets { list $name 1 }]]]
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      continue
    }
    set name [$net getName]
    if {(![dict exists $changed $name] && ![dict exists $open $name]) || [$net getSigType] in {POWER GROUND CLOCK}} {
      $net setDoNotTouch 1
      lappend open_nets $net
    }
  }

  # Setup and hold are repaired only where a path through the change misses
  # its margin, because the base misses that stand elsewhere cannot be mended
  # by the new cells
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  lassign [worst_touched] setup hold
  if {$setup < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves
  }
  if {$hold < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -skip_cell_moves
  }

  foreach net $open_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  dict for {name _} $kept {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# Where a route ends with violations, the nets named in them lose their wires
# and are routed again, three passes at most. Clearing the base's nets around
# a violation is not done: the global router gave such nets no new routes and
# left them open.
proc eco::route {report} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set file [open $report]
    set text [read $file]
    close $file
    set count [llength [regexp -all -inline {violation type} $text]]
    puts "eco: detailed route pass $pass left $count violations"
    if {$count == 0} {
      return
    }
    global_route -start_incremental
    foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
    clear_touched
    global_route -end_incremental
  }
  utl::error FLW 965 "detailed routing left $count violations, listed in $report"
}

# The layout program times with extracted wires only once they are read
# back as SPEF, and the port delays count from the mean clock arrival, so
# the constraints are read after the wires
# The technology LEF gives the cut layers no resistance, and the extractor
# takes a via's resistance from its cut layer. A database written by the
# flow carries the platform's via resistances (setRC.tcl, in kOhm), but one
# read from a DEF over the LEFs, as the top's is, has none, and every via
# then extracts as a short. The cut layers get the platform's values here.
proc eco::set_cut_resistance {} {
  global platform_dir
  set tech [ord::get_db_tech]
  set settings [open $platform_dir/setRC.tcl]
  set found 0
  foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        utl::error FLW 967 "no cut layer $name in the technology"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr found
    }
  }
  close $settings
  if {$found == 0} {
    utl::error FLW 968 "no via resistance in $platform_dir/setRC.tcl"
  }
  puts "eco: via resistance set on $found cut layers"
}

proc eco::time_extracted {stem} {
  global platform_dir
  eco::set_cut_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack through the new cells and the signal nets that
# the change gave other pins, over both corners. A base net that feeds new
# cells carries more load, which slowed a reset tree at the top by 38 ps.
proc eco::touched_pins {} {
  variable new_cells
  variable spares
  variable changed
  set block [ord::get_db_block]
  set objects {}
  foreach name [concat $new_cells [lmap pair $spares { lindex $pair 1 }]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend objects {*}[get_pins -quiet -of_objects [get_cells [$inst getName]]]
    }
  }
  dict for {name _} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend objects {*}[get_nets -quiet [$net getName]]
    }
  }
  return $objects
}

proc eco::worst_touched {{label ""}} {
  set pins [touched_pins]
  set worst {1e9 1e9}
  if {![llength $pins]} {
    return $worst
  }
  foreach corner {slow fast} {
    set slacks {}
    set ends {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack] 0]
      lappend slacks [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
      lappend ends [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
    }
    if {$label ne ""} {
      puts "eco: $label, worst through the change at $corner: setup [lindex $slacks 0] at [lindex $ends 0], hold [lindex $slacks 1] at [lindex $ends 1]"
    }
    set worst [list [expr {min([lindex $worst 0], [lindex $slacks 0])}] \
                    [expr {min([lindex $worst 1], [lindex $slacks 1])}]]
  }
  return $worst
}

# -----------------------------------------------------------------------------
# The change
# -----------------------------------------------------------------------------
# ECO_NETLIST and ECO_WORK come from make; the level's script has
# read the design and made its new ports before this
proc eco::run {level hold ignored} {
  set block [ord::get_db_block]
  variable new_cells
  variable spares
  global platform_dir
  set dir $::env(ECO_WORK)

  # Patch from the new netlist
  dump $dir/base_dump.txt
  set liberty {}
  foreach flavour {LVT RVT SLVT} {
    lappend liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]
  }
  set command [list python3 $::env(PROJECT_DIR)/flow/scripts/eco_patch.py \
    --dump $dir/base_dump.txt --netlist $::env(ECO_NETLIST) --top $level \
    --liberty {*}$liberty --spares spare_* --out $dir/patch.tcl --report $dir/patch.txt]
  foreach item $hold {
    lappend command --hold $item
  }
  foreach item $ignored {
    lappend command --ignore-output $item
  }
  if {[catch {exec {*}$command 2>@1} message]} {
    puts $message
    utl::error FLW 964 "the patch could not be made"
  }
  puts $message

  # Barred cells, constraints and routing layers of the base flow
  source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FASTROUTE_TCL)

  # Edits, with the fillers out and the global routes open
  take_fillers
  global_route -start_incremental
  source $dir/patch.tcl
  set spare_names [lmap pair $spares { lindex $pair 1 }]
  legalize $new_cells
  clear_touched
  global_route -end_incremental
  route $dir/route_drc.rpt

  # Repair of what the change touched, on extracted wires at both corners,
  # in rounds while a path through the change misses its margin
  set repaired {}
  for {set round 1} {$round <= 3} {incr round} {
    time_extracted $dir/round_$round
    lassign [worst_touched "before repair round $round"] setup hold
    if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set before [snapshot]
    global_route -start_incremental
    repair [concat $new_cells $spare_names $repaired]
    set changed_cells [touch_changed $before]
    legalize $changed_cells
    clear_touched
    global_route -end_incremental
    puts "eco: repair round $round changed [llength $changed_cells] cells"
    lappend repaired {*}$changed_cells
    route $dir/repair_drc.rpt
  }
  set repaired [lsort -unique $repaired]
  if {$round > 3} {
    time_extracted $dir/repaired
    lassign [worst_touched "after repair"] setup hold
  }

  # A path through the change that still misses is written down for the
  # ECO check, which fails on it unless signoff/pending lists it, and the
  # layout is written so that its other checks still run
  set slack_file [open $dir/change_slack.txt w]
  puts $slack_file "setup $setup"
  puts $slack_file "hold $hold"
  close $slack_file
  if {$setup < 0 || $hold < 0} {
    utl::warn FLW 966 "a path through the change still misses after three repair rounds: setup $setup ps, hold $hold ps"
  }

  # Fill and supplies. The top's session reads a DEF, which carries no
  # global connection rules, so that global_connect tied nothing there and
  # left the new cells' and fillers' supply pins on no net (sign-off grid
  # check of the top's ECO); the rules are given here at every level.
  restore_fillers
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose

  set report [open $dir/cells.txt w]
  puts $report "new [llength $new_cells]"
  puts $report "spares [llength $spares]"
  puts $report "repaired [llength $repaired]"
  close $report
}

# -----------------------------------------------------------------------------
# Hand-off to the stock finishing steps
# -----------------------------------------------------------------------------
proc eco::write {level} {
  file mkdir $::env(RESULTS_DIR)
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
}
