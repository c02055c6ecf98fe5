========================
RTL Repairs and Relayout
========================

1 Faults
========

Five RTL faults against the requirements and the specification were found by
directed simulation at the engine's ports. Each was mended in the base RTL,
the ECO patch was written again on the mended base, and each got a test of
the engine testbench that fails on the old RTL and passes on the new one, in
both revisions. The table below lists them with the unit that changed and the
test.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Fault
     - Mend
     - Test (bench run)
     - Old RTL, both revisions
   * - A burst of pairs held the host: every beat reserved LANES + 1 credits
       whatever pair cap was left
     - sparsify_path, pair_compactor: reservation of the pairs the cap allows
       after the beat ahead, plus the marker of a last beat
     - pair_burst (run stalls,pair_burst), threshold 0 and cap 63, 32.0
       elements per cycle needed
     - 30.80 elements per cycle, host held 80 cycles in four tiles
   * - A tile_start_load kept during the clearing loaded a TILE_START or
       THRESHOLD_INIT written after it
     - reset_control copies both fields when it accepts the command
     - core_reset, phase kept_load_run
     - CURRENT_TILE and CURRENT_THRESHOLD of the later write
   * - PEERn_TILE showed seen = 1 and the tile from before a core reset
     - config_bridge masks the seen bits with the reload flag
     - core_reset, phase peer_reset_status_run
     - PEER0_TILE reads 8003d883 five cycles after the reset
   * - A fabric reset during a held write made its command act about every
       four hclk cycles
     - config_bridge holds the request level in a fabric reset, unless a
       core reload is pending
     - resets, phase fabric_reset_command_run
     - STATUS 00000003, tlast_error lost to a repeated clear_status
   * - host_tready and peerN_tready were high at the edge at which the port
       registers took their reset
     - a reset synchronizer of the readies' own clears them at the first
       edge after rst_n falls
     - port_reset (run core_reset,port_reset), with a check on every edge of
       every run
     - host beat and peer 0 flit taken at the third edge after rst_n fell

Bench runs with several tests run them one after another in one simulation,
because sign-off takes twelve runs. The first combined run,
core_reset,port_reset, failed on dense sums: the peer models still held
flits of the tiles that core_reset ended, and sent them into port_reset. The
testbench now clears its own state at the start of every test of a run
(commit 66ec273). Sign-off's bench check then passed 16 of 16 items in both
revisions (runs engine.bench and engine-eco.bench of commit af1fbc5).

2 Crossing Bound
================

The core loads the held configuration one core period after the first
sample of its request toggle, so a bound of 640 ps on the vector left no
room for setup and clock skew. The vector (config_hold_q) is now bounded to
320 ps in both modes, which leaves at least 50 ps at the worst skew of the
hierarchy (specification, Section 9.2). The other crossing paths keep 640 ps.

3 Shift Timing in Sign-off
==========================

Flat timing keeps shift mode in the router's timer, because OpenSTA passed no
clock through a clock gate whose test enable is held at 1 there. Sign-off's
own shift sessions were read for the same question: each session's
timing/MODE/CORNER/sta.tsv lists every register clock pin with a flag for a
rising clock arrival. The counts below come from the sign-off runs of this
record.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Register clock pins
     - With a clock arrival, shift SS and FF
     - Timed setup ends, func and shift
   * - pair_switch, base and ECO
     - 9,864
     - 9,840 (the other 24 are the clock pins of spare flops, tied off)
     - 21,897 and 21,897
   * - slice
     - 21,639
     - 21,591 (the other 48 are spare flops)
     - 44,746 and 44,746
   * - engine (run stopped after its slack check, Section 5)
     - 18,282
     - 18,234 (the other 48 are spare flops)
     - 40,687 and 40,674

Every register clock pin but the spare flops' has a clock arrival in
sign-off's shift sessions at SS and FF, so its shift slack covers the
clock-gated registers. No pending row is needed for it.

The slice and engine rows are open: the runs that would give them were not
made (Section 5).

4 Layout
========

Every level was laid out again from the repaired RTL at the flow's 8
threads, and both revisions were built from it. Four flow changes followed
from these layouts, each in a commit of its own:

* The slice's placement left egress_credit_return without a port buffer (its
  one load is the reset gate of its input register), and sign-off's
  electrical check failed the slice. The slice's after-placement hook now
  buffers an input port with one load and no buffer, and keeps every port
  buffer from the repairs (6 buffers added, 563 kept).
* The top's closing stage removed a clock padding buffer and moved a port
  register by name, both from the release 1.0 layout, and stopped on the new
  top, whose third north tap has no padding. The edits moved to
  flow/closure/release_clock_edits.tcl, out of the flow. The stage now also
  mends hold at output ports (a buffer in front of the port buffer) and
  setup ends that own no buffer (faster flavours of the logic on the path).
* On an earlier build of the repaired RTL the closing stage's incremental
  route left three nets from the east strip short against the pair switch's
  M6 obstruction in every pass. A full global and detailed route of that top
  left the same three, so the fallback that the stage now has (a full route
  where the incremental one fails) is not shown to cure it. The final top
  routed with no violation in its first incremental pass and never used it.
* The views were written by the layout program, whose timer reads a slice
  path 34 ps slower than sign-off (Section 5). Views written by OpenROAD
  instead (commit f9d3ef0) stopped the top's clock tree step, which reads the
  partitions' clock latency from them, and were taken back (b6fce0b). They
  came back with a clock tree step that reads them (Section 6).

The table below gives the routed figures of the flow's reports (OpenROAD on
the routed DEF, setup at SS and hold at FF) and the ECO figures of make eco.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level
     - Setup SS
     - Hold FF
     - Router violations
     - ECO cells
   * - slice
     - +7.54 ps
     - +1.25 ps
     - 0
     - 28 (ECO: +7.55 / +1.25 ps)
   * - pair_switch
     - +18.20 ps
     - +6.65 ps
     - 0
     - 0 (unchanged)
   * - engine
     - +2.51 ps
     - +2.85 ps
     - 0
     - 125 (ECO: +2.42 / +2.33 ps)

The ECO's paths through the change: slice +8.13 ps setup and +15.39 ps hold,
engine +12.18 and +11.24 ps (make eco-change). The top's closing stage ended
at +3.01 ps setup at SS and +3.03 ps hold at FF on its own extraction, after
three rounds that changed 334, 6 and 0 cells (80 and 2 new buffers). The
engine figures are from the build of commit 0792231, whose layouts the views
of commit b6fce0b give again.

5 Sign-off
==========

Whole runs, each with --record, on the layouts of Section 4:

::

    SIGNOFF PASS slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pair_switch-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pair_switch-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off of the slice: setup +7.54 ps at SS, hold +1.25 ps, 166.2 mW, drop
0.49 % (VDD) and 0.50 % (VSS). The pair switch is the layout of release 1.0
and repeats its figures.

The first slice run failed electrical (egress_credit_return with no port
buffer), which the slice's port buffers mended (Section 4). The slice ECO's
first run failed frozen: on the new base the pin after clk on the west edge
is config_hist_base[0] and the ECO legalizer moved one base hold buffer, so
the [frozen] exceptions name them (a frozen-only run then passed 9 of 9).
The whole slice ECO run after it was stopped by the kernel for memory beside
the top's run, and its second was stopped by hand to give the CI rehearsal
the cores; neither reached a verdict.

The top's whole run on the layout of commit 0792231 failed slack at 38 of 39
items: min_period at the four slice clock pins, -26.86 ps. The slice view's
minimum period (666.86 ps) comes from the layout program's timer, which
reads the slice's merge adder path at -26.86 ps, where OpenSTA reads +10.64
ps and the slice's worst at +7.54 ps (minimum period 632.46 ps, the figure
of the slice's own slack check). The run was stopped once slack had failed,
to write the views again, and that attempt was taken back (Section 4).
Section 6 gives the views that replaced them, the top laid out again on
them, and its sign-off; the slice ECO's whole run is below.

::

    SIGNOFF PASS slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice ECO run (layout of commit 0792231, unchanged since) gave setup
+7.55 ps at SS, hold +1.25 ps, 31 ECO cells in its own count and 165.95 mW
(runs/signoff.csv).

6 Views from OpenROAD and the Top Laid Out Again
================================================

The top's min_period failure (Section 5) came from the slice view, not from
the slice: the layout program's write_timing_model gave the slice a minimum
period of 666.86 ps, from its own timer's reading of one merge adder path,
where sign-off's timer reads the slice's worst path at +7.54 ps. The views
of every level are therefore written by OpenROAD's write_timing_model from
the routed DEF, one corner a session and from an SDC without
set_driving_cell, as before (commit 6ed625d). Their model has scalar clock
tree path arcs and no minimum period, and the top's clock tree step now
reads either form. Two things followed from the new views:

* OpenROAD's abstract LEF of the same slice began every layer's
  obstruction at y = 1.057 um instead of 0, and the top's router ran M6
  wires into that strip (two shorts, then 154 M6 spacing faults in its
  repair after routing; that run was stopped). The abstract stays with the
  layout program (flow/scripts/write_abstract.tcl, commit 6f68513); the
  slice and pair switch LEFs are byte for byte those of the earlier build.
* The models differ from the layout program's at the partition outputs.
  The slice's scan_out[1] clock-to-output at SS is 422.17 ps at 11.52 fF in
  OpenROAD's view and 379.25 ps in the earlier one; the clock tree path
  arcs agree within 2.4 ps (slice 190.86 / 223.27 ps against 190.89 /
  224.06 ps). The release 1.0 top was signed off with the earlier views.

The top was then laid out again from synthesis, each layout at the flow's 8
threads, with the changes below; each figure is from the named layout's
closing stage (setup at SS, on sign-off's extraction) unless marked.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layout (commit of the change)
     - Change
     - Result
   * - OpenROAD views and LEF (6ed625d)
     - views written by OpenROAD
     - detailed route: 2 M6 shorts, then 154 M6 spacing faults; stopped
   * - LEF from the layout program (6f68513)
     - abstract LEF as before
     - one M6 short over the pair switch (net11205, routed across it on M2
       by the global router as overflow); the closing stage's incremental
       route left 1 violation and its full route 4
   * - switch crossings (389b5f8)
     - a net routed across the pair switch gets a buffer in the strip
       beside it (flow/engine/switch_crossings.tcl)
     - no router violation; routed -93.84 ps at
       u_peer_port_0.peer_tready_q, closing stage -37.04 ps at
       u_pair_switch/scan_in[0], 9 ends outside
   * - peer port registers moved east of the switch (not kept)
     - registers of the peer ports and the port reset copies moved across
       the switch after global placement
     - routed -231.73 ps, 41 ends outside after the first round; taken back
   * - drive steps for buffers (in cfbffa9)
     - the closing stage may take a buffer one drive up or down
     - -21.52 ps at egress_credit_q[0], 4 ends outside (that register and
       three host data port registers)
   * - port and credit registers placed (c2bb768)
     - host data port registers more than 30 um from their port (248 after
       global placement) go to the port; egress_credit_q to its pair switch
       pin
     - routed -9.11 ps; closing stage -3.31 ps at
       u_dense_assembly.read_copy_q[3], 1 end outside
   * - drive steps for logic (cfbffa9)
     - a logic cell on a setup path may take one drive up or down
     - +1.83 ps setup at SS, +3.03 ps hold at FF; sign-off then failed
       electrical (four pins over 320 ps at SS and TT, 562 ps at
       load_slew29897/A) and crossings (Section 6.1)
   * - slew steps (085c42a)
     - drivers of nets over the slew limit, read with the scan and test
       holds lifted, take drive steps (INVx1 to INVx2)
     - +1.83 ps setup at SS, +3.03 ps hold at FF; routed report (OpenROAD
       on the routed DEF) +1.21 ps setup at SS and +3.04 ps hold at FF, no
       router violation

6.1 Sign-off of the Top
-----------------------

Whole runs with --record on the layout of commit 7d2ac91 (top with the
OpenROAD views and the closing stage of commit 085c42a):

* The first run of the top, on the closing stage of commit cfbffa9 and
  stopped once its result was clear, failed crossings, electrical and
  slack. Crossings: the entry that named the input port readies as reached
  by the raw rst_n matched no crossing, since sign-off's search of this
  netlist lists rst_n reaching only the two synchronizers' stages and the
  reset registers (crossings/crossings.tsv); the entry names those alone now
  (commit 7d2ac91). Electrical: four pins over the 320 ps slew limit at SS
  and TT, which the slew steps of commit 085c42a mended. Slack: the pending
  min_period row had nothing left to excuse and was removed.
* The top's second run ended
  ``SIGNOFF FAIL engine-base (not signed off): 28 passed; failed: clocks``.
  The one failed item is port_skew/func/SS/core_clk, 36.31 ps against
  32 ps (257 of 4135 port registers over). drc (448 windows) and lvs
  passed; power 879 mW. The pending row for port skew was written while the
  run was going, after its clocks check had failed.
* The top ECO's first run failed frozen placement on one cell,
  remap12375, a gate of the base repair that the ECO left driving nothing
  and removed; the exceptions name remap* beside _N_ now (commit a5ddb65).
  Its second run had passed 22 checks when this record was written, among
  them frozen, crossings, electrical, slack (setup +1.7 ps at SS, hold
  +2.2 ps at FF), ir (1.76 % and 1.53 %), equiv, rtl, bench and gatesim;
  clocks, sdc, constrained, lvs and drc had not reported, and the run has
  no verdict. It shares the base's clock tree, so its clocks check meets
  the same port skew.

Sign-off figures of the top (second run): setup +1.2 ps at SS and hold
+3.0 ps at FF in functional mode (+59.1 ps setup at SS and +3.0 ps hold
at FF in shift mode), static drop 1.76 % (VDD) and 1.53 % (VSS). The port skew miss stands
in signoff/pending with its cause: the dense output registers of slice 3
hang on the fourth north tap, which flow/engine/clock_tree.tcl sets 31 ps
ahead at FF for hold at the host inputs, and their clock arrives about
35 ps before the port registers' mean at SS.

On the same layouts, outside sign-off: make equivalence and make
equivalence-eco proved the routed netlists of all three levels of both
revisions equal to their RTL (EQUIVALENT); make scan-shift and four-state
passed at all three levels of the base revision; the floorplan and target
checks, placed-slack (engine OPEN on its pending row) and routed-checks
passed; make eco-cells counted 28, 0 and 115 cells and make eco-change read
slice +8.13 / +15.39 ps and engine +35.04 / +5.07 ps (setup / hold). The
routed report of the ECO top reads +1.70 ps setup at SS and +2.19 ps hold
at FF, and its route left no violation.

7 Not Done
==========

* SIGNOFF PASS of the top and of the top ECO: the port skew item, and the
  whole run of the top ECO, which reached no verdict (Section 6.1).
* A smaller advance of the north clock taps, laid out with hold at the host
  inputs checked again.
* Flat timing and the clock tree check (make flat-timing, make
  clock-tree-check) on the new layouts; the figures of signoff/pending for
  them are from the release build.
* Scan shift and four-state runs of the ECO revision, and the early checks,
  on the new layouts (CI runs them).
* A CI rehearsal from a new clone of this commit: the views now take longer
  to write (OpenROAD, about three minutes a corner for the slice), which
  lengthens the chain before the top.

8 Weaknesses
============

These were found while the repairs were made and are not covered by a test.

* A fabric reset that begins after the core has taken its reload but before
  the acknowledge has come back still lets the request follow the
  acknowledge, so the capture loop of Section 1 can return. A command acts
  then only if a CONTROL write was in flight when the core reset hit. This
  was mended later, with a test (runs/reload_repairs.rst, Section 1).
* The bench's AHB-Lite master makes one transfer at a time, so the kept
  tile_start_load test writes back to back rather than with TILE_START's
  address phase inside CONTROL's held data phase. Both reach the same RTL
  path.
* The copies of tile_start and threshold_init in reset_control have no
  reset and read X until the first accepted command. No gate-level run from
  a random start was made on them here.
* The ready flops take the second synchronizer's output, which asserts
  asynchronously, on a synchronous clear, so host_tready and peerN_tready
  can be metastable for one cycle when rst_n falls. The core is being reset
  then, and what is in flight is lost in any case.
* The bench runs took 28 s (base) and 36 s (ECO) of sign-off's 40 s budget
  for all runs together (runs engine.bench and engine-eco.bench of commit
  1e1bb44, estimated from the run logs' times).
* Mutant survivors in the CI rehearsal of commit 847b2a2 (each level passed
  its bar) include rtl/config_bridge.sv:207, '!config_req_q' stuck at 0 in
  the reload branch of the fabric sender, which no run reaches with both
  fabric and core in that state.
