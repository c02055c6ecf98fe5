# =============================================================================
# switch_crossings.tcl - signal nets that the global route takes across the
# pair switch
# =============================================================================
# The pair switch stands 392 um tall between the slice array and the east
# strip, and blocks M1 to M6 over its whole area. A net with pins on both
# sides of it has to go round through the north or south strip. Where the
# channel beside the switch is crowded, the global router leaves such a net
# straight across the switch as overflow (net11205 of the top of commit
# 6f68513, on M2), and the detailed router then ends with an M6 short over
# the switch ("pins or wires hemmed in by obstructions or supply wires"),
# in every pass and after a full route of the top as well.
#
# crossings::split gives each such net a buffer in the strip above or below
# the switch: the pins on the driver's side stay on the net, the others go
# to the buffer's output, so that neither part has a reason to cross. It
# works on a globally routed database and routes the changed nets again.

namespace eval crossings {
  variable count 0
  variable buffer_master BUFx4f_ASAP7_75t_L
  # A guide this far inside the switch's edges is not a pin access
  variable depth 4000
}

proc crossings::switch_box {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pair_switch"} {
      return [$inst getBBox]
    }
  }
  return ""
}

proc crossings::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signal nets with a global route guide deep inside the switch on a layer
# that it blocks
proc crossings::find {box} {
  variable depth
  set x0 [expr {[$box xMin] + $depth}]
  set x1 [expr {[$box xMax] - $depth}]
  set y0 [expr {[$box yMin] + $depth}]
  set y1 [expr {[$box yMax] - $depth}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3 M4 M5 M6}} {
        continue
      }
      set rect [$guide getBox]
      if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# x of a net's driver, or "" for a net without one
proc crossings::driver_x {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lindex [center [$iterm getBBox]] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [lindex [center [$bterm getBBox]] 0]
    }
  }
  return ""
}

# One net: the pins across the switch from the driver move to a new buffer
# in the north or south strip, whichever is nearer the pins' mean height.
# Returns the buffer's name, or "" where there is nothing to move.
proc crossings::split_net {net box die} {
  variable count
  variable buffer_master
  set block [ord::get_db_block]
  set middle [lindex [center $box] 0]
  set driver [driver_x $net]
  if {$driver eq ""} {
    return ""
  }
  set west [expr {$driver < $middle}]
  set far {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] x y
    lappend ys $y
    if {[$iterm isInputSignal] && ($x < $middle) != $west } {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lassign [center $box] _ switch_y
  if {$mean >= $switch_y} {
    set y [expr {([$box yMax] + [$die yMax]) / 2}]
  } else {
    set y [expr {([$die yMin] + [$box yMin]) / 2}]
  }
  incr count
  set name switch_cross_$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set out [odb::dbNet_create $block switch_cross_net_$count]
  $buffer setLocation $middle $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $far {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $out
    $inst setDoNotTouch $kept
  }
  foreach wired [list $net $out] {
    set wire [$wired getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "crossings: [$net getName] split at $name, [llength $far] pins moved"
  return $name
}

# New buffers are legalized with every other cell held where it is
proc crossings::legalize {names} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Split every crossing net and route the changed nets globally again, until
# no guide crosses the switch; three passes at most
proc crossings::split {} {
  set box [switch_box]
  if {$box eq ""} {
    return 0
  }
  set die [[ord::get_db_block] getDieArea]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets [find $box]
    puts "crossings: pass $pass, [llength $nets] signal nets routed across the pair switch"
    if {![llength $nets]} {
      return $total
    }
    global_route -start_incremental
    set names {}
    foreach net $nets {
      set name [split_net $net $box $die]
      if {$name ne ""} {
        lappend names $name
      }
    }
    if {![llength $names]} {
      global_route -end_incremental
      utl::error FLW 945 "[llength $nets] nets cross the pair switch with no pin to move"
    }
    legalize $names
    global_route -end_incremental
    incr total [llength $names]
  }
  set nets [find $box]
  if {[llength $nets]} {
    utl::error FLW 946 "[llength $nets] nets still cross the pair switch after three passes"
  }
  return $total
}
