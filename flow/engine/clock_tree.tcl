# =============================================================================
# clock_tree.tcl - partition clock trunk and H-tree of the top
# =============================================================================

# The clk pin is at the southwest corner. Built by the tree builder with the
# partitions as sinks, the tree ran along the south strip and back through
# the channels, 24 levels and 900 ps deep, because the partitions cover most
# of the die, and built from the pin without them it still reached the north
# strip only after 970 ps. A trunk is therefore laid by hand up the west
# channel and along the channel between the slice rows to a root at the
# centroid of the four slice clock pins. The builder clocks the top's own
# registers from the root, and an H-tree in the channels feeds the
# partitions from the same root. The slice legs are padded until the slices'
# registers meet the pair switch's, and whichever of the top's tree and the
# partitions is earlier is padded at the root until both meet.

set ::clock_buffer_master BUFx16f_ASAP7_75t_L

proc partition_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {slice pair_switch}} {
      lappend insts $inst
    }
  }
  return $insts
}

# A clock buffer at x, y in um, from net in_net to a new net
proc clock_buffer {name x y in_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer_master]
  set buffer [odb::dbInst_create $block $master $name]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  $buffer setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  [$buffer findITerm Y] connect $out_net
  assign_ndr -ndr clock_trunk -net ${name}_net
  lappend ::clock_trunk_cells $name
  return $out_net
}

# The groups are balanced at the fast corner. The spines are long wires,
# whose delay the corners share, while the partitions' trees are mostly
# cells, so balanced at SS the strips' port registers came 30 ps late at FF,
# and their hold buffers then cost setup at SS: hold at FF binds the port
# paths, and a buffer there costs twice as much at SS.
set ::balance_scene fast

# Balance targets, in ps ahead of the latest group at FF. The north spine's
# routed delay ran 1, 12, 14 and 19 ps over its placement estimate at its
# four taps (runs r15 and r16), while the east spine and the root met
# theirs, so each north tap is set that much early, and another 12 to 15 ps
# so that a whole padding step of about 11 ps lands ahead of the mean. The
# first three clock the host input registers, whose port paths are bound by
# hold at FF: a capture 1 ps earlier at FF saves about 3 ps of hold padding
# at SS and costs 1.5 ps of setup there. The fourth clocks only the dense
# registers of slice 3, and at 31 ps early they came 36 ps before the port
# registers' mean at SS, against the 32 ps port skew limit. The root, with a
# third of the top's registers, is set 4 ps early so that the top's mean
# stays near the partitions'.
set ::balance_advance [dict create \
  root                    4 \
  core_clock_north_tap_0 13 \
  core_clock_north_tap_1 24 \
  core_clock_north_tap_2 29 \
  core_clock_north_tap_3 20]

# Arrival of the rising clock edge at a pin, in ps, halfway between the
# early and the late arrival. The partitions' views give the mean of their
# earliest early and latest late register, so the top's registers are taken
# the same way: late arrivals alone had put the partitions 25 ps after the
# top's registers in flat timing.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::balance_scene -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 931 "no core_clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean internal clock latency of a partition view at the balancing corner,
# from its clock tree path arcs: the one value of a scalar arc, or the entry
# at a clock slew of about 20 ps (the second) of a table
proc view_latency {cell} {
  foreach path $::env([string toupper $::balance_scene]_MACRO_LIBS) {
    if {[string match "*/${cell}_$::balance_scene.lib" $path]} {
      set file [open $path]
      set text [read $file]
      close $file
      set values {}
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\[^\"\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
          utl::error FLW 932 "no $kind in $path"
        }
        set entries [split $row ,]
        lappend values [string trim [lindex $entries [expr {[llength $entries] > 1}]]]
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  utl::error FLW 933 "no $::balance_scene view of $cell among the macro libraries"
}

# Where a sink's registers lie: a clock gate counts at the centroid of the
# pins it clocks, since its registers may be far from it
proc sink_place {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      set xs {}
      set ys {}
      foreach sink [$gated getITerms] {
        if {[$sink isInputSignal]} {
          lassign [$sink getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Sinks of a strip whose coordinate along the strip lies in [from, to)
proc strip_members {sinks from to} {
  set members {}
  foreach item $sinks {
    lassign $item iterm along
    if {$along >= $from && $along < $to} {
      lappend members $iterm
    }
  }
  return $members
}

# Register clock pins among the sinks, as pin names, every few of them
proc sampled_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set step [expr {max(1, [llength $pins] / 40)}]
  set sampled {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sampled [lindex $pins $index]
  }
  return $sampled
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / [llength $pins]}
}

# -----------------------------------------------------------------------------
# Before the tree builder
# -----------------------------------------------------------------------------
proc clock_tree_before {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::clock_trunk_cells {}

  # Trunk wires at twice the width and spacing on M6 and M7, where M5 wires
  # gave about 50 ps for every 100 um
  create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

  set ::partition_clock_pins {}
  foreach inst [partition_insts] {
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins [$inst getName]
    $iterm disconnect
  }

  # Slice clock pins, channels and the root
  set xs {}
  set lefts {}
  set bottoms {}
  set tops {}
  foreach inst [partition_insts] {
    if {[[$inst getMaster] getName] ne "slice"} {
      continue
    }
    set box [[$inst findITerm clk] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set outline [$inst getBBox]
    lappend lefts   [expr {[$outline xMin] / double($dbu)}]
    lappend bottoms [expr {[$outline yMin] / double($dbu)}]
    lappend tops    [expr {[$outline yMax] / double($dbu)}]
  }
  set core [$block getCoreArea]
  set ::trunk_west_x    [expr {([$core xMin] / double($dbu) + [tcl::mathfunc::min {*}$lefts]) / 2}]
  set ::trunk_east_x    [expr {[tcl::mathfunc::max {*}$lefts] - 6.0}]
  set ::trunk_channel_y [expr {([lindex [lsort -real $tops] 0] + [lindex [lsort -real $bottoms] end]) / 2}]
  set ::trunk_root_x    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]

  set port_net [[$block findBTerm clk] getNet]
  set port_box [[$block findBTerm clk] getBBox]
  set ::trunk_port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set sinks [$port_net getITerms]

  # Trunk up the west channel and along the channel between the slice rows
  set west_x $::trunk_west_x
  set port_y $::trunk_port_y
  set channel_y $::trunk_channel_y
  set net [clock_buffer core_clock_trunk_0 $west_x [expr {$port_y + 2}] $port_net]
  set net [clock_buffer core_clock_trunk_1 $west_x [expr {($port_y + $channel_y) / 2}] $net]
  set net [clock_buffer core_clock_trunk_2 $west_x [expr {$channel_y - 2}] $net]
  set net [clock_buffer core_clock_trunk_3 [expr {($west_x + $::trunk_root_x) / 2}] $channel_y $net]
  set ::root_net [clock_buffer core_clock_root $::trunk_root_x $channel_y $net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $::root_net
  }

  # The port registers in the north and east strips lie 600 to 900 um of wire
  # from the pin, and a tree built from the root, where the partitions are
  # balanced, took 450 ps below the root to reach them. Each strip is fed
  # instead by a spine straight from the pin, the north one up the west
  # channel and along the north strip, the east one along the south strip
  # and up the east strip, with a tap every quarter of the strip. The
  # builder grows a tree from each tap, and the taps are balanced afterwards.
  set outline   [[lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} [partition_insts]] 0] getBBox]
  set north_y   [expr {[$outline yMax] / double($dbu)}]
  set east_x    0.0
  foreach inst [partition_insts] {
    set east_x [expr {max($east_x, [[$inst getBBox] xMax] / double($dbu))}]
  }
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]
  set strip_y [expr {($north_y + $die_y) / 2}]
  set strip_x [expr {($east_x + $die_x) / 2}]
  set south_y [expr {[$core yMin] / double($dbu) + 3.0}]

  set north_sinks {}
  set east_sinks {}
  foreach iterm [$::root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [sink_place $iterm] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x > $east_x} {
      lappend east_sinks [list $iterm $y]
    } elseif {$y > $north_y} {
      lappend north_sinks [list $iterm $x]
    }
  }

  set ::clock_taps {}
  set step 70.0

  # North spine: off the trunk below the row channel, up the west channel
  set net [[$block findInst core_clock_trunk_1] findITerm Y]
  set net [$net getNet]
  set y [expr {($port_y + $channel_y) / 2}]
  set index 0
  while {$y + $step < $strip_y} {
    set y [expr {$y + $step}]
    set net [clock_buffer core_clock_north_[incr index] $west_x $y $net]
  }
  set quarter [expr {($die_x - $west_x) / 4}]
  set x $west_x
  for {set tap 0} {$tap < 4} {incr tap} {
    set tap_x [expr {$west_x + ($tap + 0.5) * $quarter}]
    while {$x + $step < $tap_x} {
      set x [expr {$x + $step}]
      set net [clock_buffer core_clock_north_[incr index] $x $strip_y $net]
    }
    set from [expr {$tap == 0 ? 0.0 : $west_x + $tap * $quarter}]
    set to   [expr {$tap == 3 ? $die_x + 1 : $west_x + ($tap + 1) * $quarter}]
    set members [strip_members $north_sinks $from $to]
    dict set ::clock_taps core_clock_north_tap_$tap \
      [list $tap_x [expr {$strip_y - 2}] $net $members]
  }

  # East spine: from the pin along the south strip and up the east strip
  set net $port_net
  set x [expr {$west_x + 2}]
  set index 0
  set net [clock_buffer core_clock_east_[incr index] $x $south_y $net]
  while {$x + $step < $strip_x} {
    set x [expr {$x + $step}]
    set net [clock_buffer core_clock_east_[incr index] $x $south_y $net]
  }
  set bottom [expr {[$core yMin] / double($dbu)}]
  set quarter [expr {($north_y - $bottom) / 4}]
  set y $south_y
  for {set tap 0} {$tap < 4} {incr tap} {
    set tap_y [expr {$bottom + ($tap + 0.5) * $quarter}]
    while {$y + $step < $tap_y} {
      set y [expr {$y + $step}]
      set net [clock_buffer core_clock_east_[incr index] $strip_x $y $net]
    }
    set from [expr {$bottom + $tap * $quarter}]
    set to   [expr {$tap == 3 ? $die_y : $from + $quarter}]
    if {$tap == 0} {
      set from 0.0
    }
    set members [strip_members $east_sinks $from $to]
    dict set ::clock_taps core_clock_east_tap_$tap \
      [list [expr {$strip_x - 2}] $tap_y $net $members]
  }

  # Taps, each with its own clock for the builder
  set clock [get_clocks core_clk]
  set ::core_clock_period [get_property $clock period]
  set ::tap_samples {}
  dict for {name tap} $::clock_taps {
    lassign $tap x y spine members
    set tap_net [clock_buffer $name $x $y $spine]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $tap_net
    }
    dict set ::tap_samples $name [sampled_pins $members]
    puts [format "%s at %.1f %.1f um: %d sinks" $name $x $y [llength $members]]
  }
  set ::root_samples [sampled_pins [lmap iterm [$::root_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set iterm
  }]]

  # The builder starts where a clock is defined, so for this step the core
  # clock is defined at the root and at each tap
  create_clock -name core_clk -period $::core_clock_period [get_pins core_clock_root/Y]
  dict for {name tap} $::clock_taps {
    create_clock -name ${name}_clk -period $::core_clock_period [get_pins $name/Y]
  }
  puts [format "core clock trunk to the root at %.1f %.1f um, partitions %s off the net" \
    $::trunk_root_x $channel_y $::partition_clock_pins]
}

# -----------------------------------------------------------------------------
# After the tree builder
# -----------------------------------------------------------------------------
proc clock_tree_after {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {name tap} $::clock_taps {
    delete_clock [get_clocks ${name}_clk]
  }
  create_clock -name core_clk -period $::core_clock_period [get_ports clk]
  set_propagated_clock [all_clocks]

  set west_x    $::trunk_west_x
  set east_x    $::trunk_east_x
  set channel_y $::trunk_channel_y
  set root_x    $::trunk_root_x
  set tree_inputs {}
  foreach iterm [$::root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_inputs $iterm
    }
  }

  # H-tree: a west and an east branch in the row channel, one leg up and
  # one down each column channel to the slice pins
  set slice_pins {}
  foreach inst [partition_insts] {
    set box [[$inst findITerm clk] getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[[$inst getMaster] getName] eq "pair_switch"} {
      set switch_inst $inst
      set switch_pin $pin
    } else {
      dict set slice_pins [$inst getName] $pin
    }
  }
  set west [clock_buffer core_clock_west [expr {$west_x + 2}] [expr {$channel_y + 2}] $::root_net]
  set east [clock_buffer core_clock_east $east_x $channel_y $::root_net]
  set branch_inputs [list [[$block findInst core_clock_west] findITerm A] \
                          [[$block findInst core_clock_east] findITerm A]]
  set leg_nets {}
  foreach {name pin} $slice_pins {
    lassign $pin x y
    set branch [expr {$x < $root_x ? $west : $east}]
    set leg_x  [expr {$x < $root_x ? $west_x + 2 : $east_x}]
    set leg [clock_buffer ${name}_clock_leg $leg_x [expr {$y + 1}] $branch]
    [[$block findInst $name] findITerm clk] connect $leg
    dict set leg_nets $name $leg
  }

  # Pair switch: on from the east branch along the row channel
  lassign $switch_pin switch_x switch_y
  set net [clock_buffer core_clock_switch_0 [expr {($east_x + $switch_x) / 2}] $channel_y $east]
  set net [clock_buffer core_clock_switch_1 [expr {$switch_x - 4}] $switch_y $net]
  [$switch_inst findITerm clk] connect $net

  estimate_parasitics -placement

  # Pad the slice legs until the slices' registers are no earlier than the
  # pair switch's, since the pair switch's own tree is deeper
  set slice_latency  [view_latency slice]
  set switch_latency [view_latency pair_switch]
  set switch_time [expr {[clock_arrival [$switch_inst getName]/clk] + $switch_latency}]
  foreach {name leg} $leg_nets {
    lassign [dict get $slice_pins $name] x y
    set leg_x [expr {$x < $root_x ? $west_x + 2 : $east_x}]
    for {set pad 0} {$pad < 8} {incr pad} {
      set slice_time [expr {[clock_arrival $name/clk] + $slice_latency}]
      if {$slice_time >= $switch_time - 6} {
        break
      }
      set iterm [[$block findInst $name] findITerm clk]
      $iterm disconnect
      set padded [clock_buffer ${name}_clock_pad_$pad $leg_x [expr {$y + 2 + $pad}] $leg]
      $iterm connect $padded
      set leg $padded
      estimate_parasitics -placement
    }
    puts [format "%s: registers at %.1f ps, pair switch at %.1f ps, %d padding buffers" \
      $name $slice_time $switch_time $pad]
  }

  # The root's tree, each tap's tree and the partitions against one another:
  # each group more than 5 ps ahead of the latest, as first estimated, gets
  # buffers in front of its first cells until it meets that time
  set groups [dict create partitions $branch_inputs root $tree_inputs]
  dict for {name tap} $::clock_taps {
    dict set groups $name [list [[$block findInst $name] findITerm A]]
  }
  set pads [dict create]
  for {set round 0} {$round < 16} {incr round} {
    set times [dict create]
    set partition_times [list [expr {[clock_arrival [$switch_inst getName]/clk] + $switch_latency}]]
    foreach {name pin} $slice_pins {
      lappend partition_times [expr {[clock_arrival $name/clk] + $slice_latency}]
    }
    dict set times partitions [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
    dict set times root [mean_arrival $::root_samples]
    dict for {name samples} $::tap_samples {
      if {[llength $samples]} {
        dict set times $name [mean_arrival $samples]
      }
    }
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $times]]
      dict for {group time} $times {
        puts [format "%s: registers at %.1f ps before padding" $group $time]
      }
    }
    set padded 0
    dict for {group time} $times {
      set advance [expr {[dict exists $::balance_advance $group] ? [dict get $::balance_advance $group] : 0}]
      if {$time >= $latest - $advance - 5} {
        continue
      }
      set inputs [dict get $groups $group]
      set driver [[lindex $inputs 0] getNet]
      set first  [[lindex $inputs 0] getInst]
      lassign [$first getLocation] x y
      foreach iterm $inputs {
        $iterm disconnect
      }
      dict incr pads $group
      set pad_x [expr {$x / double($dbu) + 1.0 * [dict get $pads $group]}]
      set pad_y [expr {$y / double($dbu) + 0.3}]
      if {$group eq "partitions" || $group eq "root"} {
        set pad_x [expr {$root_x + 2 + [dict get $pads $group]}]
        set pad_y [expr {$channel_y - 2}]
      }
      set buffer [clock_buffer core_clock_${group}_pad_[dict get $pads $group] $pad_x $pad_y $driver]
      foreach iterm $inputs {
        $iterm connect $buffer
      }
      set padded 1
    }
    if {!$padded} {
      break
    }
    estimate_parasitics -placement
  }
  dict for {group time} $times {
    puts [format "%s: registers at %.1f ps, %d padding buffers" $group $time \
      [expr {[dict exists $pads $group] ? [dict get $pads $group] : 0}]]
  }

  # The trunk stays as laid: repairs may neither size nor remove it
  set_dont_touch [get_cells $::clock_trunk_cells]
  detailed_placement
}
