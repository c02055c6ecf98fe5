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
