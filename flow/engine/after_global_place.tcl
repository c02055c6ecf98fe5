# =============================================================================
# after_global_place.tcl - engine port registers, scan chains and spares
# =============================================================================

# Global placement puts the dense output registers of the south slices in the
# middle channel beside their FIFOs, 200 um from their pins, and the 300 ps
# output budget does not cover that wire. Each register is moved to its pin
# with the cells between them, so the long wire lies on the register input,
# which has the whole cycle. Detailed placement legalizes them.
set block [ord::get_db_block]
set y     [expr {[[$block getCoreArea] yMax] - 2000}]
set moved 0

foreach bterm [$block getBTerms] {
  if {![string match {dense_tdata*} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]

  # Port back to its register through single-input cells
  set path {}
  set net  [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [lindex $inputs 0]
  }
  if {![llength $path] || ![string match SDFH* [[[lindex $path end] getMaster] getName]]} {
    continue
  }

  foreach inst $path {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  incr moved
}
puts "dense output registers moved to their pins: $moved"

# The host data inputs have 320 ps of their cycle outside, and global placement
# pulled 26 of the 512 port registers 195 um down into the channel between
# the slice rows, toward their loads; the top then missed setup at them by
# up to 17 ps after closure. A port register more than 30 um from its input
# port is moved to the port with the buffers between them, so the long wire
# lies on the register output, which has the whole cycle.
set core_box [$block getCoreArea]
set port_moved 0
foreach bterm [$block getBTerms] {
  if {![string match {host_tdata*} [$bterm getName]]} {
    continue
  }
  lassign [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]] px py
  set path {}
  set net [$bterm getNet]
  set register ""
  while {$net ne "NULL" && [llength $path] < 4} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set register $inst
      break
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      break
    }
    lappend path $inst
    set net [$output getNet]
  }
  if {$register eq ""} {
    continue
  }
  lassign [$register getLocation] rx ry
  if {abs($rx - $px) + abs($ry - $py) <= 30000} {
    continue
  }
  set x [expr {max([$core_box xMin], min($px, [$core_box xMax] - 2000))}]
  set y [expr {max([$core_box yMin], min($py, [$core_box yMax] - 2000))}]
  foreach inst [concat $path [list $register]] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  incr port_moved
}
puts "host data port registers moved to their ports: $port_moved"

# The pair switch's slice egress credit outputs come late in the cycle
# (507 ps at SS in the views of the repaired RTL), and the registers that
# take them (egress_credit_q) have their whole cycle toward the slices. Each
# is moved to its pair switch pin with the reset gate in front of it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pair_switch"} {
    set switch_inst $inst
  }
}
set credit_moved 0
for {set slice 0} {$slice < 4} {incr slice} {
  set register [$block findInst [format {egress_credit_q\[%d\]$_DFF_P_} $slice]]
  if {$register eq "NULL"} {
    set register [$block findInst [format {egress_credit_q[%d]$_DFF_P_} $slice]]
  }
  set pin [$switch_inst findITerm slice${slice}_egress_credit]
  if {$register eq "NULL" || $pin eq "NULL"} {
    utl::error FLW 947 "no egress_credit_q\[$slice\] register or pair switch pin"
  }
  set box [$pin getBBox]
  set x [expr {[$box xMin] - 3000}]
  set y [$box yMin]
  set cells [list $register]
  foreach iterm [[$pin getNet] getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load getInst] eq $register} {
          lappend cells $cell
        }
      }
    }
  }
  foreach cell $cells {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
  }
  incr credit_moved [llength $cells]
}
puts "egress credit registers and their gates moved to the pair switch: $credit_moved cells"

# Scan chains and spares
source $::env(PROJECT_DIR)/flow/scripts/after_global_place.tcl

# Port buffers stay as placed: the timing repair removed the buffer of an
# AHB-Lite address input, and sign-off wants a buffer at every port
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept from repairs: $kept"
