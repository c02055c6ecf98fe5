# =============================================================================
# engine.tcl - timing closure on the routed top, on extracted wires
# =============================================================================
# The flow's routed repair times the top with the router's own extraction,
# which reads the port paths several ps apart from the extraction that
# sign-off makes (runs/closure.rst, Section 2.14). This session starts from
# the routed top, reads wires extracted as sign-off extracts them at the
# slow, typical and fast corner, and mends the ends that miss a margin there
# by buffer flavours and buffers in front of registers, with incremental
# routing. Its inputs are the routed database
# (BASE_INPUT) and the partitions' views; it writes 6_1_fill.odb for the
# stock finishing steps.
source $::env(PROJECT_DIR)/flow/eco/common.tcl
source $::env(PROJECT_DIR)/flow/engine/switch_crossings.tcl

namespace eval closure {
  # Margins over the extracted timing of this session, in ps. The session's
  # timing equalled sign-off's within about 1 ps on the top's port paths
  # (runs/closure.rst, Section 2.15).
  variable setup_margin 3
  variable hold_margin  3
  variable rounds       5
  variable corners      {slow typical fast}
  variable codes        {SS TT FF}
  variable inserted     0
  variable new_buffers  {}
  variable open_ends    {}
  # Buffer drives that the steps move between, smallest first
  variable drives       {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  variable family_sizes
  array set family_sizes {}
}

# Libraries of the three corners that sign-off times
proc closure::read_libraries {} {
  global platform_dir
  variable corners
  variable codes
  define_corners {*}$corners
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners code $codes {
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
    foreach block {slice pair_switch} {
      read_liberty -corner $corner $::env(BUILD_DIR)/$block/base/views/${block}_$corner.lib
    }
  }
}

# Extraction by the open-source OpenROAD from a DEF of the session's layout
# (extract.tcl), read back at every corner; the port delays count from the
# mean clock arrival, so the constraints come after the wires
proc closure::time_extracted {stem} {
  variable corners
  write_def $stem.def
  set command [list openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/closure/extract.tcl]
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF)  $stem.def
  set ::env(EXTRACT_SPEF) $stem.spef
  if {[catch {exec {*}$command > $stem.extract.log 2>@1} message]} {
    utl::error FLW 972 "extraction of $stem.def failed ($stem.extract.log): $message"
  }
  file delete $stem.def
  foreach corner $corners {
    read_spef -corner $corner $stem.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  # The router's timer counts an output delay's reference register at its
  # early arrival, with the pessimism of the shared clock path taken back,
  # where sign-off's counts it at its late arrival: at SS the dense outputs
  # read 48 ps apart (-15.0 against +33.1 ps at dense_tdata[261], layout of
  # commit 550cb7d). Inputs read alike within the 1.3 ps that one reference
  # register for three corners costs. Setup at the outputs is therefore left
  # to sign-off here; the repairs below pad inputs and internal hold paths
  # at their ends and leave the output paths as they are.
  set_false_path -setup -to [all_outputs]
}

# Worst setup and hold slack at each corner, in ps, written to the log
proc closure::worst {label} {
  variable corners
  set worst {1e9 1e9}
  foreach corner $corners {
    set slacks {}
    set ends {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      lappend slacks [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
      lappend ends [expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}]
    }
    puts [format "closure: %s at %s: setup %.2f ps at %s, hold %.2f ps at %s" $label $corner \
      [lindex $slacks 0] [lindex $ends 0] [lindex $slacks 1] [lindex $ends 1]]
    set worst [list [expr {min([lindex $worst 0], [lindex $slacks 0])}] \
                    [expr {min([lindex $worst 1], [lindex $slacks 1])}]]
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Port windows
# -----------------------------------------------------------------------------
# A port path must meet setup at SS and hold at FF and TT. An RVT buffer's
# delay grows about 2.5 times from FF to SS, an SLVT buffer's about 1.7
# times, so the same hold at FF costs less setup at SS on faster flavours,
# and a buffer taken one flavour faster gives setup back at a small cost in
# hold. The pass below changes the flavour of the buffers that a port path
# owns alone (one load each), one step at a time, taking at each step the
# change that most raises the smaller of the path's two margins. A flavour
# change keeps the cell's outline and pins, so the wires stay as routed.
proc closure::slack {pin delay corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# Margin left at an end: the smaller of setup at SS and hold at TT and FF,
# each less its margin
proc closure::end_margin {pin} {
  variable setup_margin
  variable hold_margin
  set setup [closure::slack $pin max slow]
  set hold  [expr {min([closure::slack $pin min fast], [closure::slack $pin min typical])}]
  list [expr {min($setup - $setup_margin, $hold - $hold_margin)}] $setup $hold
}

# The flavours of a master, slowest first, or nothing for another cell.
# Buffers only, unless any logic cell is asked for.
proc closure::flavours {master {cells buffers}} {
  set pattern [expr {$cells eq "buffers" ? {^((?:BUF|HB)\w*_ASAP7_75t_)(R|L|SL)$} : {^(\w+_ASAP7_75t_)(R|L|SL)$}}]
  if {![regexp $pattern $master -> stem vt] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    return {}
  }
  return [list ${stem}R ${stem}L ${stem}SL]
}

# Neighbouring masters of a cell for one step: the next slower and faster
# flavour, and for a buffer the next smaller and larger drive in its own
# flavour. Larger buffers are legalized with the round's new buffers.
proc closure::steps {master cells} {
  variable drives
  set flavours [closure::flavours $master $cells]
  set at [lsearch $flavours $master]
  set result {}
  foreach next [list [expr {$at - 1}] [expr {$at + 1}]] {
    if {$at >= 0 && $next >= 0 && $next < [llength $flavours]} {
      lappend result [lindex $flavours $next]
    }
  }
  if {[regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set at [lsearch $drives $drive]
    foreach next [list [expr {$at - 1}] [expr {$at + 1}]] {
      if {$at >= 0 && $next >= 0 && $next < [llength $drives]} {
        lappend result [lindex $drives $next]_ASAP7_75t_$vt
      }
    }
  } elseif {$cells ne "buffers"} {
    set sizes [closure::logic_sizes $master]
    set at [lsearch $sizes $master]
    foreach next [list [expr {$at - 1}] [expr {$at + 1}]] {
      if {$at >= 0 && $next >= 0 && $next < [llength $sizes]} {
        lappend result [lindex $sizes $next]
      }
    }
  }
  return $result
}

# The drives of a logic cell's family in its own flavour, weakest first:
# XNOR2xp5, XNOR2x1 and XNOR2x2 for XNOR2xp5_ASAP7_75t_SL. The barred drives
# (xp and x1p, scripts' dont_use list) count only as the cell's own.
proc closure::logic_sizes {master} {
  variable family_sizes
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)(?:DC)?_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} {
    return {}
  }
  set key ${family}_$vt
  if {![info exists family_sizes($key)]} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
      foreach cell [$lib getMasters] {
        set name [$cell getName]
        if {[regexp "^${family}x(p?\[0-9\]+f?)_ASAP7_75t_${vt}\$" $name -> size]} {
          set value [expr {[string index $size 0] eq "p" ? "0.[string trimright [string range $size 1 end] f]" : [string trimright $size f]}]
          lappend found [list $name $value]
        }
      }
    }
    set family_sizes($key) [lmap item [lsort -real -index 1 $found] {lindex $item 0}]
  }
  set sizes {}
  foreach name $family_sizes($key) {
    if {$name eq $master || ![regexp {x(p|1p)} $name]} {
      lappend sizes $name
    }
  }
  return $sizes
}

# Logic cells on the worst setup path to an end, whatever their loads
proc closure::path_cells {pin} {
  set found {}
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return {}
  }
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $point_pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {[llength [closure::flavours [[$inst getMaster] getName] logic]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# Buffers on the worst path to an end that drive that path alone
proc closure::own_buffers {pin} {
  set block [ord::get_db_block]
  set found {}
  foreach delay {max min} corner {slow fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      continue
    }
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $point_pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {![llength [closure::flavours [[$inst getMaster] getName]]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
        continue
      }
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

# Logic cells on the worst hold path to an end that drive that path alone
proc closure::own_logic {pin} {
  set found {}
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  if {$path eq ""} {
    return {}
  }
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $point_pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {![llength [closure::flavours [[$inst getMaster] getName] logic]]} {
      continue
    }
    set net [[$inst findITerm [lindex [split [get_full_name $point_pin] /] end]] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
      continue
    }
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}

proc closure::swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 973 "no master $master_name"
  }
  $inst swapMaster $master
}

# Detailed routing of a round. On the top of the repaired RTL the
# incremental route of the first round left three nets between the east
# strip and the slices short against the pair switch's own M6, in every pass
# and on new global routes of those nets alone. The route of the whole top
# had taken them over the pair switch on free M6 tracks outside their
# guides. Where the incremental route leaves a violation, every signal wire
# is therefore taken off, and the top is routed globally and in detail
# again, as the flow routes it.
proc closure::route {report} {
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set file [open $report]
  set count [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  puts "closure: incremental route left $count violations"
  if {$count == 0} {
    return
  }
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "closure: wires taken off $cleared nets, routing the top again"
  global_route -congestion_report_file [file dirname $report]/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  crossings::split
  if {[catch {eco::route $report} message]} {
    write_db [file rootname $report].odb
    error $message
  }
}

# Drivers of the nets that break the Liberty's slew limit (320 ps), read as
# sign-off's electrical check reads them: it counts pins that case analysis
# holds constant too, so the scan and test mode holds are lifted for the
# count. On the top of commit cfbffa9 an INVx1 drove a test-mode net to
# three loads 150 um apart at 562 ps, which only that reading shows.
proc closure::slew_drivers {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  with_output_to_variable text [list report_check_types -max_slew -violators]
  if {![info exists ::env(LAYOUT_FREE_SCAN_ENABLE)]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis 0 [get_ports test_mode]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL" && ![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return $drivers
}

# The next larger drive of a cell in its family and flavour, or nothing
proc closure::larger_drive {master} {
  variable drives
  if {[regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set at [lsearch $drives $drive]
    return [expr {$at >= 0 && $at + 1 < [llength $drives] ? "[lindex $drives [expr {$at + 1}]]_ASAP7_75t_$vt" : ""}]
  }
  set sizes [closure::logic_sizes $master]
  set at [lsearch $sizes $master]
  return [expr {$at >= 0 && $at + 1 < [llength $sizes] ? [lindex $sizes [expr {$at + 1}]] : ""}]
}

# Each driver of a net over the slew limit takes one drive step up a pass,
# four passes at most. Returns the cells changed; wider ones are legalized
# with the round's new buffers.
proc closure::slew_steps {} {
  variable new_buffers
  set changed {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers [closure::slew_drivers]
    puts "closure: slew pass $pass, [dict size $drivers] drivers of nets over the limit"
    set stepped 0
    dict for {name inst} $drivers {
      set now [[$inst getMaster] getName]
      set next [closure::larger_drive $now]
      if {$next eq ""} {
        continue
      }
      closure::swap $inst $next
      lappend changed $name
      if {[[[ord::get_db] findMaster $next] getWidth] > [[[ord::get_db] findMaster $now] getWidth]} {
        lappend new_buffers $name
      }
      incr stepped
    }
    if {!$stepped} {
      break
    }
  }
  return [lsort -unique $changed]
}

# Ends whose setup at SS or hold at TT or FF misses a margin, each with the
# pin that takes a hold buffer: a register's own pin, or for an output port
# that misses hold, the input of the buffer that drives the port
proc closure::window_ends {} {
  variable setup_margin
  variable hold_margin
  set ends [dict create]
  foreach delay {max min min} corner {slow fast typical} margin [list $setup_margin $hold_margin $hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        dict set ends [get_full_name $end] [list $end $end]
      } elseif {$delay eq "min"} {
        set input [closure::port_buffer_input $end]
        if {$input ne ""} {
          dict set ends [get_full_name $end] [list $end $input]
        }
      }
    }
  }
  return $ends
}

# The single input of the cell that drives an output port, or nothing
proc closure::port_buffer_input {port} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return ""
  }
  return $inputs
}

# A buffer in front of a cell's input pin, at the cell, on a net of its own;
# it is legalized and routed with the round
proc closure::insert_buffer {pin master} {
  variable inserted
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  set old [$iterm getNet]
  incr inserted
  set name closure_hold_$inserted
  set net [odb::dbNet_create $block closure_hold_net_$inserted]
  set lib_master [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $lib_master $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A port buffer is kept from changes, but not from a new buffer at its input
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $inst setDoNotTouch $kept
  return [list $buffer $iterm $old $net]
}

proc closure::remove_buffer {insertion} {
  lassign $insertion buffer iterm old net
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $old
  $inst setDoNotTouch $kept
}

# Flavour steps at one end: each step takes the change of one of the end's
# own buffers that most raises its smaller margin, until none does or the
# margins are met. Returns the margin and the changes, for taking back.
proc closure::flavour_steps {pin margin {cells buffers}} {
  set swaps {}
  for {set step 0} {$step < 24 && $margin < 0} {incr step} {
    set best {}
    set best_margin $margin
    switch $cells {
      buffers   { set candidates [closure::own_buffers $pin] }
      own_logic { set candidates [closure::own_logic $pin] }
      default   { set candidates [closure::path_cells $pin] }
    }
    foreach inst $candidates {
      set now [[$inst getMaster] getName]
      foreach next [closure::steps $now $cells] {
        closure::swap $inst $next
        set trial [lindex [closure::end_margin $pin] 0]
        closure::swap $inst $now
        if {$trial > $best_margin + 0.05} {
          set best [list $inst $next $now]
          set best_margin $trial
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best inst master now
    closure::swap $inst $master
    if {[[[ord::get_db] findMaster $master] getWidth] > [[[ord::get_db] findMaster $now] getWidth]} {
      variable new_buffers
      lappend new_buffers [$inst getName]
    }
    lappend swaps [list $inst $now]
    set margin $best_margin
  }
  return [list $margin $swaps]
}

# A setup-bound register end whose path has nothing left to give takes a
# faster flavour of its own scan flop (smaller setup time and clock to
# output), kept only where every path that it launches still meets its
# margins. The flavours share one outline, so the wires stay as routed.
proc closure::register_flavour {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return {}
  }
  set now [[$inst getMaster] getName]
  if {![regexp {^(SDFHx[0-9]+_ASAP7_75t_)(R|L)$} $now -> stem vt]} {
    return {}
  }
  set clock_pin [get_pins "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  set before [lindex [closure::end_margin $pin] 0]
  set best {}
  set best_margin $before
  foreach next [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
    closure::swap $inst $stem$next
    set trial [expr {min([lindex [closure::end_margin $pin] 0], [closure::launch_margin $clock_pin])}]
    closure::swap $inst $now
    if {$trial > $best_margin + 0.05} {
      set best $stem$next
      set best_margin $trial
    }
  }
  if {$best eq ""} {
    return {}
  }
  closure::swap $inst $best
  puts [format "closure: register %s from %s to %s, margin %.2f to %.2f ps" [$inst getName] $now $best $before $best_margin]
  return [list [$inst getName]]
}

proc closure::undo_swaps {swaps} {
  foreach item [lreverse $swaps] {
    closure::swap {*}$item
  }
}

# Each end outside its margins first takes flavour steps. Where hold still
# binds, a buffer goes in front of the register pin, or of the input of an
# output port's buffer: each flavour of BUFx2 is tried with the flavour steps
# that follow it, and the best is kept if it raises the end's smaller margin. A BUFx2 at the pin adds 9 to 10 ps of hold
# at FF for 18 to 27 ps of setup at SS, more than some ends can give, and the
# steps that follow give setup back on the path's other buffers. At most
# four buffers go in at an end. With each buffer tried, the logic that the
# end owns alone also takes steps: a BUFx2_SL with an SLVT XOR in front of it
# fits a port path whose setup at SS could not pay for the buffer alone.
proc closure::windows {label} {
  variable setup_margin
  variable hold_margin
  variable new_buffers
  set ends [closure::window_ends]
  set changed {}
  set open {}
  dict for {name item} $ends {
    lassign $item pin input
    lassign [closure::end_margin $pin] margin
    lassign [closure::flavour_steps $pin $margin] margin swaps
    foreach item $swaps {
      lappend changed [[lindex $item 0] getName]
    }
    for {set added 0} {$added < 4 && $margin < 0} {incr added} {
      lassign [closure::end_margin $pin] margin setup hold
      if {$hold - $hold_margin > $setup - $setup_margin} {
        break
      }
      set best {}
      set best_margin $margin
      foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
        set insertion [closure::insert_buffer $input $master]
        lassign [closure::flavour_steps $pin [lindex [closure::end_margin $pin] 0]] trial swaps
        lassign [closure::flavour_steps $pin $trial own_logic] trial logic_swaps
        closure::undo_swaps $logic_swaps
        closure::undo_swaps $swaps
        closure::remove_buffer $insertion
        if {$trial > $best_margin + 0.05} {
          set best $master
          set best_margin $trial
        }
      }
      if {$best eq ""} {
        break
      }
      set insertion [closure::insert_buffer $input $best]
      lassign [closure::flavour_steps $pin [lindex [closure::end_margin $pin] 0]] margin swaps
      lassign [closure::flavour_steps $pin $margin own_logic] margin logic_swaps
      lappend swaps {*}$logic_swaps
      lassign $insertion buffer iterm old net
      eco::touch $old
      eco::touch $net
      lappend new_buffers [$buffer getName]
      lappend changed [$buffer getName]
      foreach item $swaps {
        lappend changed [[lindex $item 0] getName]
      }
    }
    # A hold miss that no buffer at the pin mends, because a buffer costs
    # more setup at SS than the end has left, takes slower flavours and
    # smaller drives of the logic that the end owns alone
    lassign [closure::end_margin $pin] margin setup hold
    if {$margin < 0 && $hold - $hold_margin <= $setup - $setup_margin} {
      lassign [closure::flavour_steps $pin $margin own_logic] margin swaps
      foreach item $swaps {
        lappend changed [[lindex $item 0] getName]
      }
    }

    # A setup miss that the end's own buffers cannot mend takes faster
    # flavours of the logic on its path. These cells may drive other ends,
    # whose hold the next round checks again.
    lassign [closure::end_margin $pin] margin setup hold
    if {$margin < 0 && $setup - $setup_margin < $hold - $hold_margin} {
      lassign [closure::flavour_steps $pin $margin logic] margin swaps
      foreach item $swaps {
        lappend changed [[lindex $item 0] getName]
      }
    }
    lassign [closure::end_margin $pin] margin setup hold
    if {$margin < 0 && $setup - $setup_margin < $hold - $hold_margin && ![get_property $pin is_port]} {
      lappend changed {*}[closure::register_flavour $pin]
      lassign [closure::end_margin $pin] margin
    }
    if {$margin < 0} {
      lappend open [list $name $margin $pin]
    }
  }
  set changed [lsort -unique $changed]
  variable open_ends
  set open_ends {}
  foreach item $open {
    lappend open_ends [lindex $item 2]
  }
  puts "closure: $label, [dict size $ends] ends outside their margins, [llength $changed] cells changed, [llength $open] ends still outside"
  foreach item [lrange [lsort -real -index 1 $open] 0 19] {
    lassign $item name margin pin
    lassign [closure::end_margin $pin] margin setup hold
    puts [format "closure:   %s: setup %.2f ps, hold %.2f ps" $name $setup $hold]
  }
  return $changed
}

# -----------------------------------------------------------------------------
# Clock moves
# -----------------------------------------------------------------------------
# The copies of the dense read pointer take dense_tready through the same
# gates and hang on three north taps whose leaves arrive up to 70 ps apart,
# so one copy missed setup at SS and another hold at FF, each with no room
# for a data-side change (runs/reload_repairs.rst). A register end that is
# still outside its margins may move its clock pin to another leaf net of
# the same clock within a short distance, one reached from a tap or the
# root through buffers alone, as the register's own net is. The move kept
# raises the smaller of the end's margins and of the paths that the register
# launches. Setup at output ports is not timed in this session, so a move
# shifts the clock by at most max_shift ps at SS, against at least 41 ps of
# output slack from these registers in sign-off's timer.
namespace eval closure {
  variable moved_clocks {}
  variable move_radius 20.0
  variable max_shift   25.0
  variable max_leaf    32
}

# A port register's clock is held near the mean of all port registers: the
# port budgets count from that mean, and sign-off bounds each port register's
# distance from it (32 ps at SS). A clock delay of 37 ps on one dense read
# pointer copy broke that bound (runs/reload_repairs.rst Section 5), so a move
# or a delay of a port register's clock is kept only within port_bound ps of
# the mean. Arrivals here are the late ones at SS, derated by 1.05, so the
# bound stands about 5 ps inside sign-off's.
namespace eval closure {
  variable port_registers {}
  variable port_mean      0.0
  variable port_bound     28.0
}

proc closure::port_inputs {} {
  get_ports {host_tvalid host_tlast host_tdata* dense_tready peer*_tvalid peer*_tlast peer*_tdata* egress_tready}
}

proc closure::port_outputs {} {
  get_ports {host_tready dense_tvalid dense_tlast dense_tdata* peer*_tready egress_tvalid egress_tlast egress_tdata*}
}

# Top registers that a data port reaches, or that reach one, as the clock
# tree check and sign-off's clocks check count them
proc closure::find_port_registers {} {
  variable port_registers
  set port_registers {}
  foreach pin [concat [get_fanout -from [closure::port_inputs] -endpoints_only] \
                      [get_fanin -to [closure::port_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet "[string map {\\ \\\\} $name]/CLK"]
    if {[llength $clock_pin] == 1} {
      dict set port_registers $name $clock_pin
    }
  }
}

proc closure::port_arrival {name} {
  variable port_registers
  get_property [dict get $port_registers $name] arrival_max_rise
}

# Mean and widest distance from it of the port registers' clock arrivals
proc closure::port_skew {label} {
  variable port_registers
  variable port_mean
  set sum 0.0
  set arrivals {}
  dict for {name clock_pin} $port_registers {
    set arrival [get_property $clock_pin arrival_max_rise]
    lappend arrivals $arrival $name
    set sum [expr {$sum + $arrival}]
  }
  set count [expr {[llength $arrivals] / 2}]
  if {!$count} {
    utl::error FLW 978 "no port register found"
  }
  set port_mean [expr {$sum / $count}]
  set widest 0.0
  set where ""
  foreach {arrival name} $arrivals {
    if {abs($arrival - $port_mean) > $widest} {
      set widest [expr {abs($arrival - $port_mean)}]
      set where $name
    }
  }
  puts [format "closure: %s port registers %d, mean clock arrival %.2f ps, widest distance %.2f ps at %s" \
    $label $count $port_mean $widest $where]
  return $widest
}

# Whether a register's clock, as connected now, stands within the bound;
# the database escapes the brackets in a name that the timer gives plain
proc closure::port_clock_ok {name} {
  variable port_registers
  variable port_mean
  variable port_bound
  set name [string map {\\ {}} $name]
  if {![dict exists $port_registers $name]} {
    return 1
  }
  expr {abs([closure::port_arrival $name] - $port_mean) <= $port_bound}
}

# The tap, spine or root buffer above a clock net, through plain buffers, or
# nothing where a clock gate or a partition pin comes first
proc closure::clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match core_clock_* [$inst getName]]} {
      return [$inst getName]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Leaf nets near a point: driven by a buffer, every load a register's clock
# pin, and not gated
proc closure::leaf_nets {x y} {
  variable move_radius
  variable max_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(($move_radius + 20.0) * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) > $reach || abs($iy - $y) > $reach} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getITermCount] > $max_leaf + 1} {
      continue
    }
    set leaf 1
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
        set leaf 0
        break
      }
      lassign [[$iterm getInst] getLocation] lx ly
      if {abs($lx - $x) <= $move_radius * $dbu && abs($ly - $y) <= $move_radius * $dbu} {
        set near 1
      }
    }
    if {$leaf && $near && [closure::clock_source $net] ne ""} {
      lappend found $net
    }
  }
  return $found
}

# Smallest margin of the paths that a register launches, setup at SS and
# hold at FF and TT, each less its margin
proc closure::launch_margin {clock_pin} {
  variable setup_margin
  variable hold_margin
  set margin 1e9
  foreach delay {max min min} corner {slow fast typical} limit [list $setup_margin $hold_margin $hold_margin] {
    set path [lindex [find_timing_paths -from $clock_pin -path_delay $delay -corner $corner] 0]
    if {$path ne ""} {
      set margin [expr {min($margin, [get_property $path slack] - $limit)}]
    }
  }
  return $margin
}

# Clock arrival at a register at SS, from its worst launched path
proc closure::launch_arrival {clock_pin} {
  set path [lindex [find_timing_paths -from $clock_pin -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return ""
  }
  get_property [lindex [get_property $path points] 0] arrival
}

# Where no leaf fits a register that misses setup, a buffer in front of its
# clock pin delays its clock, if what it launches can give the time. Returns
# the buffer's name, or nothing.
proc closure::clock_delay {inst pin clock_pin arrival margin} {
  variable setup_margin
  variable hold_margin
  variable max_shift
  variable new_buffers
  lassign [closure::end_margin $pin] now setup hold
  if {$setup - $setup_margin >= $hold - $hold_margin} {
    return ""
  }
  set clock [$inst findITerm CLK]
  set own [$clock getNet]
  set best {}
  set best_margin $margin
  foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
    set insertion [closure::insert_buffer $clock_pin $master]
    set later [closure::launch_arrival $clock_pin]
    if {$later ne "" && $later - $arrival <= $max_shift && [closure::port_clock_ok [$inst getName]]} {
      set trial [expr {min([lindex [closure::end_margin $pin] 0], [closure::launch_margin $clock_pin])}]
      if {$trial > $best_margin + 0.5} {
        set best $master
        set best_margin $trial
      }
    }
    closure::remove_buffer $insertion
  }
  if {$best eq ""} {
    return ""
  }
  lassign [closure::insert_buffer $clock_pin $best] buffer iterm old net
  $net setSigType CLOCK
  eco::touch $old
  eco::touch $net
  lappend new_buffers [$buffer getName]
  puts [format "closure: clock of %s delayed by %s, margin %.2f to %.2f ps" \
    [$inst getName] $best $margin $best_margin]
  return [$buffer getName]
}

# A register moves to another leaf once: after the route its neighbours'
# timing shifts, and a second move took the first back (r2 of
# runs/reload_repairs.rst). A delay in front of its clock pin may follow.
proc closure::clock_moves {ends} {
  variable max_shift
  variable moved_clocks
  set moved {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $moved_clocks [$inst getName]] && [dict get $moved_clocks [$inst getName]] eq "delayed"} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set own [$clock getNet]
    if {$own eq "NULL" || [closure::clock_source $own] eq ""} {
      continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set arrival [closure::launch_arrival $clock_pin]
    if {$arrival eq ""} {
      continue
    }
    set best {}
    set best_margin [expr {min([lindex [closure::end_margin $pin] 0], [closure::launch_margin $clock_pin])}]
    set start_margin $best_margin
    lassign [$inst getLocation] x y
    set leaves [expr {[dict exists $moved_clocks [$inst getName]] ? {} : [closure::leaf_nets $x $y]}]
    foreach net $leaves {
      if {[$net getId] == [$own getId]} {
        continue
      }
      $clock disconnect
      $clock connect $net
      set now [closure::launch_arrival $clock_pin]
      set shift [expr {$now eq "" ? 1e9 : $now - $arrival}]
      if {abs($shift) <= $max_shift && [closure::port_clock_ok [$inst getName]]} {
        set trial [expr {min([lindex [closure::end_margin $pin] 0], [closure::launch_margin $clock_pin])}]
        if {$trial > $best_margin + 0.5} {
          set best $net
          set best_margin $trial
        }
      }
      $clock disconnect
      $clock connect $own
    }
    if {$best eq ""} {
      set delayed [closure::clock_delay $inst $pin $clock_pin $arrival $best_margin]
      if {$delayed ne ""} {
        lappend moved $delayed
        dict set moved_clocks [$inst getName] delayed
      }
      continue
    }
    $clock disconnect
    $clock connect $best
    eco::touch $own
    eco::touch $best
    lappend moved [$inst getName]
    dict set moved_clocks [$inst getName] moved
    puts [format "closure: clock of %s from %s to %s, margin %.2f to %.2f ps" \
      [$inst getName] [$own getName] [$best getName] $start_margin $best_margin]
  }
  return $moved
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
closure::read_libraries
read_db $::env(BASE_INPUT)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl
source $platform_dir/setRC.tcl
source $::env(FASTROUTE_TCL)
set work $::env(CLOSURE_WORK)

closure::time_extracted $work/routed
lassign [closure::worst "routed"] setup hold
closure::find_port_registers
closure::port_skew "routed:"

eco::take_fillers

# -----------------------------------------------------------------------------
# Repair rounds on extracted wires
# -----------------------------------------------------------------------------
# Each round sets the flavours of the buffers that the ends outside their
# margins own alone, puts buffers in front of the registers where hold still
# binds, legalizes the new buffers and routes their nets. The router's own
# repair is not used: its setup repair took itself back in every round on
# these wires, and its hold repair put 2,654 buffers in for 0.05 ps at the
# worst end (runs/closure.rst, Section 2.15).
set repaired {}
for {set round 1} {$round <= $closure::rounds} {incr round} {
  closure::time_extracted $work/round_$round
  closure::worst "before round $round"
  set closure::new_buffers {}
  global_route -start_incremental
  set changes [closure::windows "round $round"]
  lappend changes {*}[closure::clock_moves $closure::open_ends]
  lappend changes {*}[closure::slew_steps]
  lappend repaired {*}$changes
  lassign [closure::worst "after round $round, on the old wires"] setup hold
  eco::legalize $closure::new_buffers
  eco::clear_touched
  global_route -end_incremental
  crossings::split
  puts "closure: round $round changed [llength $changes] cells, [llength $closure::new_buffers] of them new buffers"
  # A flavour change, and a buffer tried and taken out again, take the wires
  # off the cell's nets too, so every round routes
  closure::route $work/round_${round}_drc.rpt
  if {![llength $changes]} {
    break
  }
}
closure::time_extracted $work/final
lassign [closure::worst "final"] setup hold
set port_skew [closure::port_skew "final:"]
set repaired [lsort -unique $repaired]

set summary [open $work/closure.txt w]
puts $summary "repaired [llength $repaired]"
puts $summary "setup $setup"
puts $summary "hold $hold"
puts $summary "port_skew $port_skew"
close $summary
if {$setup < 0 || $hold < 0} {
  utl::warn FLW 971 "the top still misses after $closure::rounds rounds: setup $setup ps, hold $hold ps"
}

# -----------------------------------------------------------------------------
# Fill, supplies and hand-off to the stock finishing steps
# -----------------------------------------------------------------------------
eco::restore_fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
