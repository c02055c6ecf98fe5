# =============================================================================
# release_clock_edits.tcl - two clock edits of the release 1.0 top
# =============================================================================
# At commit a8c7c52 (release 1.0) these edits stood in
# flow/closure/engine.tcl between the first extracted timing of the routed
# top and the repair rounds, with the fillers taken out before them. The top
# of the repaired RTL has no padding buffer on its third north tap, and the
# flow no longer runs them.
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
