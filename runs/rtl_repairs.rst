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
* The views are written by the layout program, whose timer reads a slice
  path 34 ps slower than sign-off (Section 5). Views written by OpenROAD
  instead (commit f9d3ef0) stopped the top's clock tree step, which reads the
  partitions' clock latency from them, and were taken back (b6fce0b).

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
to write the views again, and that attempt was taken back (Section 4). The
item stands in signoff/pending. No whole run of the top or the top ECO
reached a verdict, and the flat timing, clock tree, scan shift and
four-state scripts were not run on these layouts by make signoff.

6 Not Done
==========

* Whole sign-off runs of the slice ECO, the top and the top ECO.
* A slice view whose minimum period agrees with sign-off's timer, which the
  top's clock tree step can read.
* Flat timing and the clock tree check on the new layouts; the figures of
  signoff/pending for them are from the release build.

7 Weaknesses
============

These were found while the repairs were made and are not covered by a test.

* A fabric reset that begins after the core has taken its reload but before
  the acknowledge has come back still lets the request follow the
  acknowledge, so the capture loop of Section 1 can return. A command acts
  then only if a CONTROL write was in flight when the core reset hit.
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
