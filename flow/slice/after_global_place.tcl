# =============================================================================
# after_global_place.tcl - slice scan, spares and port buffers
# =============================================================================

source $::env(PROJECT_DIR)/flow/scripts/after_global_place.tcl

# Port buffers
# The placement buffers every port, except egress_credit_return, whose one
# load is the reset gate of its input register, and the timing repair may
# remove a port buffer later. Sign-off wants a buffer at every port, so a
# port with one load gets a buffer if it has none, and its buffer is kept
# from repairs.
set block [ord::get_db_block]
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name port_buffer]
    set inst [sta::sta_to_db_inst $buffer]
    incr added
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "port buffers added: $added, kept from repairs: $kept"
