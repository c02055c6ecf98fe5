# =============================================================================
# engine.tcl - timing closure on the routed top, on extracted wires
# =============================================================================
# The flow's routed repair times the top with the router's own extraction,
# which reads the port paths several ps apart from the extraction that
# sign-off makes (runs/closure.rst, Section 2.14). This session starts from
# the routed top, takes one clock padding buffer out, reads wires extracted
# as sign-off extracts them at the slow, typical and fast corner, and mends
# the ends that miss a margin there by buffer flavours and buffers in front
# of registers, with incremental routing. Its inputs are the routed database
# (BASE_INPUT) and the partitions' views; it writes 6_1_fill.odb for the
# stock finishing steps.
source $::env(PROJECT_DIR)/flow/eco/common.tcl

namespace eval closure {
  # Margins over the extracted timing of this session, in ps. The session's
  # timing equalled sign-off's within about 1 ps on the top's port paths
  # (runs/closure.rst, Section 2.15).
  variable setup_margin 3
  variable hold_margin  3
  variable rounds       3
  variable corners      {slow typical fast}
  variable codes        {SS TT FF}
  variable inserted     0
  variable new_buffers  {}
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

# The flavours of a master, slowest first, or nothing for another cell
proc closure::flavours {master} {
  if {![regexp {^((?:BUF|HB)\w*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  return [list ${stem}R ${stem}L ${stem}SL]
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

proc closure::swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 973 "no master $master_name"
  }
  $inst swapMaster $master
}

# Register ends whose setup at SS or hold at TT or FF misses a margin
proc closure::window_ends {} {
  variable setup_margin
  variable hold_margin
  set ends [dict create]
  foreach delay {max min min} corner {slow fast typical} margin [list $setup_margin $hold_margin $hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set end [get_property $path endpoint]
      if {![get_property $end is_port]} {
        dict set ends [get_full_name $end] $end
      }
    }
  }
  return $ends
}

# A buffer in front of a register pin, at the register, on a net of its own;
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
  $iterm disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return [list $buffer $iterm $old $net]
}

proc closure::remove_buffer {insertion} {
  lassign $insertion buffer iterm old net
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $old
}

# Flavour steps at one end: each step takes the change of one of the end's
# own buffers that most raises its smaller margin, until none does or the
# margins are met. Returns the margin and the changes, for taking back.
proc closure::flavour_steps {pin margin} {
  set swaps {}
  for {set step 0} {$step < 24 && $margin < 0} {incr step} {
    set best {}
    set best_margin $margin
    foreach inst [closure::own_buffers $pin] {
      set now [[$inst getMaster] getName]
      set flavours [closure::flavours $now]
      set at [lsearch $flavours $now]
      foreach next [list [expr {$at - 1}] [expr {$at + 1}]] {
        if {$next < 0 || $next >= [llength $flavours]} {
          continue
        }
        closure::swap $inst [lindex $flavours $next]
        set trial [lindex [closure::end_margin $pin] 0]
        closure::swap $inst $now
        if {$trial > $best_margin + 0.05} {
          set best [list $inst [lindex $flavours $next] $now]
          set best_margin $trial
        }
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best inst master now
    closure::swap $inst $master
    lappend swaps [list $inst $now]
    set margin $best_margin
  }
  return [list $margin $swaps]
}

proc closure::undo_swaps {swaps} {
  foreach item [lreverse $swaps] {
    closure::swap {*}$item
  }
}

# Each end outside its margins first takes flavour steps. Where hold still
# binds, a buffer goes in front of the register pin: each flavour of BUFx2 is
# tried with the flavour steps that follow it, and the best is kept if it
# raises the end's smaller margin. A BUFx2 at the pin adds 9 to 10 ps of hold
# at FF for 18 to 27 ps of setup at SS, more than some ends can give, and the
# steps that follow give setup back on the path's other buffers. At most
# four buffers go in at an end.
proc closure::windows {label} {
  variable setup_margin
  variable hold_margin
  variable new_buffers
  set ends [closure::window_ends]
  set changed {}
  set open {}
  dict for {name pin} $ends {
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
        set insertion [closure::insert_buffer $pin $master]
        lassign [closure::flavour_steps $pin [lindex [closure::end_margin $pin] 0]] trial swaps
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
      set insertion [closure::insert_buffer $pin $best]
      lassign [closure::flavour_steps $pin [lindex [closure::end_margin $pin] 0]] margin swaps
      lassign $insertion buffer iterm old net
      eco::touch $old
      eco::touch $net
      lappend new_buffers [$buffer getName]
      lappend changed [$buffer getName]
      foreach item $swaps {
        lappend changed [[lindex $item 0] getName]
      }
    }
    if {$margin < 0} {
      lappend open [list $name $margin $pin]
    }
  }
  set changed [lsort -unique $changed]
  puts "closure: $label, [dict size $ends] ends outside their margins, [llength $changed] cells changed, [llength $open] ends still outside"
  foreach item [lrange [lsort -real -index 1 $open] 0 19] {
    lassign $item name margin pin
    lassign [closure::end_margin $pin] margin setup hold
    puts [format "closure:   %s: setup %.2f ps, hold %.2f ps" $name $setup $hold]
  }
  return $changed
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

# -----------------------------------------------------------------------------
# Clock: the third north tap without its second padding buffer
# -----------------------------------------------------------------------------
# The north spine is mostly wire, whose delay the corners share, while the
# mean clock arrival that the port delays count from is mostly cells. The
# registers of the third north tap therefore came 6 ps after the mean at FF
# and 2 ps before it at SS, and with the derates of two clock paths that
# share only the trunk's first stages, 66 ps after the reference register at
# FF: the host data inputs there had a window (setup at SS plus 2.5 times
# hold at FF, the ratio of a hold buffer's delay between the corners) of
# -3.0 to 6.4 ps, which no hold padding fits. Without the tap's second
# padding buffer (12.5 ps at FF, 17.7 ps at SS) the window grows by 13.5 ps
# (sign-off parasitics of the layout of commit 550cb7d).
set pad_name core_clock_core_clock_north_tap_2_pad_2
set pad [$block findInst $pad_name]
if {$pad eq "NULL"} {
  utl::error FLW 970 "no clock padding buffer $pad_name in the routed top"
}
eco::take_fillers
global_route -start_incremental
set pad_in  [[$pad findITerm A] getNet]
set pad_out [[$pad findITerm Y] getNet]
set loads {}
foreach iterm [$pad_out getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
eco::touch $pad_in
eco::touch $pad_out
$pad setDoNotTouch 0
odb::dbInst_destroy $pad
foreach iterm $loads {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $pad_in
  $load setDoNotTouch $kept
}
puts "closure: $pad_name taken out, [llength $loads] loads moved to [$pad_in getName]"

# With the third tap earlier, the port registers' mean arrival moved
# earlier too, and the fourth tap's one dense port register,
# read_copy_q[3], which selects the fourth quarter of dense_tdata, came
# 32.8 ps after that mean at SS against sign-off's 32 ps (port skew, sign-off
# run of the closure build). Its clock pin goes one level up its tap's tree,
# onto the net that feeds its leaf buffer.
set register_name {u_dense_assembly.read_copy_q\[3\]$_DFFE_PP_}
set register [$block findInst $register_name]
if {$register eq "NULL"} {
  utl::error FLW 974 "no register $register_name in the routed top"
}
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
set leaf_driver ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [$iterm getInst]
  }
}
if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
  utl::error FLW 975 "the clock of $register_name has no leaf buffer"
}
set upper [[$leaf_driver findITerm A] getNet]
eco::touch $leaf
eco::touch $upper
$clock_pin disconnect
$clock_pin connect $upper
puts "closure: [$register getName] moved from [$leaf getName] to [$upper getName], ahead of [$leaf_driver getName]"
eco::clear_touched
global_route -end_incremental
eco::route $work/clock_drc.rpt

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
  lappend repaired {*}$changes
  lassign [closure::worst "after round $round, on the old wires"] setup hold
  eco::legalize $closure::new_buffers
  eco::clear_touched
  global_route -end_incremental
  puts "closure: round $round changed [llength $changes] cells, [llength $closure::new_buffers] of them new buffers"
  # A flavour change, and a buffer tried and taken out again, take the wires
  # off the cell's nets too, so every round routes
  eco::route $work/round_${round}_drc.rpt
  if {![llength $changes]} {
    break
  }
}
closure::time_extracted $work/final
lassign [closure::worst "final"] setup hold
set repaired [lsort -unique $repaired]

set summary [open $work/closure.txt w]
puts $summary "repaired [llength $repaired]"
puts $summary "setup $setup"
puts $summary "hold $hold"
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
