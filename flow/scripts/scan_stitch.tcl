# =============================================================================
# scan_stitch.tcl - stitch scan chains by placement
# =============================================================================

# SCAN_CHAIN_CLOCKS names the clock port of each chain, chain 0 first. A chain
# whose scan_out is still tied starts at its scan_in. Otherwise the port is
# already driven through the hardened blocks, and this level's own flops go in
# front of the port.
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 901 "scan flop [$inst getName] has no clock from a port"
  }
  dict lappend flops $source $inst
}

# Each chain runs out from its scan pins and back again: the flops of a clock
# are cut into wedges around the pins, two per chain, and each wedge is walked
# in bands of 5 um from the pins, alternating direction in every band. Both
# ends of a chain then lie near its ports.
proc wedge_walk {insts centre} {
  lassign $centre cx cy
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $cx}]
    set dy [expr {$y - $cy}]
    lappend keyed [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / 5000)}] $inst]
  }
  set walked {}
  set turn 0
  foreach band [lsort -integer -unique [lmap item $keyed { lindex $item 1 }]] {
    set members [lsearch -all -inline -index 1 -integer $keyed $band]
    set order [expr {[incr turn] % 2 ? "-increasing" : "-decreasing"}]
    lappend walked {*}[lmap item [lsort -real $order -index 0 $members] { lindex $item 2 }]
  }
  return $walked
}

proc chain_orders {insts centre count} {
  lassign $centre cx cy
  set by_angle [lsort -real -index 0 [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {atan2($y - $cy, $x - $cx)}] $inst
  }]]
  set total [llength $by_angle]
  set wedges [expr {2 * $count}]
  set orders {}
  for {set k 0} {$k < $count} {incr k} {
    set halves {}
    foreach wedge [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
      set from [expr {$wedge * $total / $wedges}]
      set to   [expr {($wedge + 1) * $total / $wedges - 1}]
      lappend halves [wedge_walk [lmap item [lrange $by_angle $from $to] { lindex $item 1 }] $centre]
    }
    lappend orders [concat [lindex $halves 0] [lreverse [lindex $halves 1]]]
  }
  return $orders
}

set first_stage_pattern $::env(SCAN_FIRST_STAGE_PATTERN)

dict for {clock insts} $flops {
  set chains {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    if {[lindex $chain_clocks $chain] eq $clock} {
      lappend chains $chain
    }
  }
  if {![llength $chains]} {
    utl::error FLW 902 "no scan chain is given for clock port $clock"
  }

  # Centre of the chains' scan pins
  set xs {}
  set ys {}
  foreach chain $chains {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[$block findBTerm $port] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  set orders [chain_orders $insts $centre [llength $chains]]
  foreach chain $chains segment $orders {
    # A synchronizer's first stage never drives the scan output
    for {set last [expr {[llength $segment] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $first_stage_pattern [[lindex $segment $last] getName]]} {
        break
      }
    }
    set segment [concat [lreplace $segment $last $last] [list [lindex $segment $last]]]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$scan_out getNet]
    set tied     0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied [$iterm getInst]
      }
    }
    set previous [expr {$tied ne 0 ? [$scan_in getNet] : $out_net}]

    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        $output connect $net
      }
      set previous [$output getNet]
    }

    # Port buffering runs before the chains exist, so the port gets its own
    # buffer beside the pin here, kept from later repairs
    set port_box [$scan_out getBBox]
    set core_box [$block getCoreArea]
    set master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer   [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out disconnect
    $scan_out connect $port_net
    $buffer setDoNotTouch 1
    # The net that reached the port through a partition keeps the port's
    # name, which a written netlist would merge with the port again
    if {$tied eq 0} {
      $out_net rename "scan_chain_${chain}_entry"
    }
    if {$tied ne 0 && [$out_net getITermCount] == 1 && [$out_net getBTermCount] == 0} {
      odb::dbInst_destroy $tied
      odb::dbNet_destroy $out_net
    }
    puts "scan chain $chain on $clock: [llength $segment] flops"
  }
}
