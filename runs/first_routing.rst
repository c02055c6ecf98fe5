===============================
First Routing of the Partitions
===============================

1 Runs
======

The slice and the pair switch were taken from their placed databases through
the clock tree, global and detailed routing, the post-route repair and the
GDS merge. One layout run took two to four minutes at 5 to 7 threads. Each
change below was judged on the router's own timing, on the project's extracted
timing (``flow/scripts/report_final.tcl``, slow and fast corner in separate
sessions) and, for the runs marked, on the sign-off command with
``--only slack,electrical`` or in full. The runs were made on the working tree
between commits 04781fb and 6d015d5 and are named by their time (UTC, 23 Dec).

The table gives the extracted figures. Setup is at SS, hold at FF, both with
5 % OCV and the specification's uncertainties.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 10 10 10

   * - Time
     - Level
     - Change
     - Setup (ps)
     - Hold (ps)
     - Router DRC
   * - 00:24
     - both
     - stock tree builder, hold margin 10 ps
     - see 2
     - see 2
     - 0 / 24
   * - 00:39
     - pair_switch
     - skew bound 40 ps, repair after detailed routing
     - -84.8
     - +3.1
     - 8
   * - 00:59
     - pair_switch
     - entry clock gates opened by a registered room flag (RTL)
     - -4.0
     - +2.0
     - 8
   * - 01:09
     - pair_switch
     - 1.08 um between stacked register files
     - -17.1
     - +2.6
     - 0
   * - 01:19
     - pair_switch
     - port budget 320 ps outside, 320 ps inside
     - +5.5
     - +3.1
     - 0
   * - 01:40
     - slice
     - scan_en free in the layout steps, slew margin 10 %
     - +7.3
     - +7.0
     - 0
   * - 01:45
     - pair_switch
     - scan_en free in the layout steps
     - +5.4
     - +3.1
     - 0

2 Hold padding
==============

The first clock tree step repaired hold with a 10 ps margin at both corners
and inserted 14,568 hold buffers in the slice and 8,129 in the pair switch.
Most were on scan paths (QN straight to the next SI, 2,317 of 3,140 ends at
zero margin) and on port inputs, whose minimum delay of 0 counts from the mean
clock arrival. The median miss at zero margin was 3.8 ps, so the margin was
cut to 3 ps, which is what flat timing is expected to lose against a
partition timed alone.

3 Port to clock gate paths
==========================

In the pair switch, peer*_valid drove the enables of the four entry clock
gates of each peer port. The router's report read::

    The worst path runs from peer1_valid to
    u_flit_input_buffer_1.gen_entry[1].u_entry_gate.u_icg/ENA, with slack -78.216.

A gate is clocked about 150 ps ahead of its 490 registers (172 ps against a
mean of 327 ps at SS), and the port leaves 256 ps inside, so the path could not
close. The RTL now opens the gate of the write slot whenever its entry is free
(commit c622354), which moved the worst path to the write slot registers at
-4 ps.

4 Router violations
===================

Eight metal spacing violations on M4 remained where the two register files of
each column abutted (bbox 9.475 to 17.635 um at y 159.04, and so on). A 1.08 um
gap between them cleared all eight (commit cc17eb4).

5 Port budget of the pair switch
================================

Each peer data pin feeds four gated entries whose clocks lie up to 30 ps from
the mean arrival, so the hold padding on those pins (two HB cells and two
buffers, about 200 ps at SS) left setup at -17 ps with 256 ps inside. The
budget is now split evenly, 320 ps on each side (commit b5e5921). The slice
keeps 256 ps inside, which it meets.

6 Sign-off findings
===================

A full sign-off run of the slice layout of 00:35 passed slack (36 of 36), DRC,
LVS, routing, clocks, constraints, IR drop and power. It failed on slew (10
pins up to 332 ps against 320 ps, where the router's extraction read them
under the limit), on six unread slice-number bits of the peer words, and on
the gate-level runs (the testbench's first reset; commit 4102c4d). The pair
switch layout of 01:19 passed slack in all modes and corners, and failed slew
on 53 scan enable pins (up to 477 ps): the timer puts no slew on a net that
case analysis holds constant, so the repair had left the scan_en tree
unbuffered. The layout steps now leave scan_en free (commit 786dd93), and the
next pair switch run passed electrical, 13 of 13 items.

7 Not checked here
==================

The top was not routed in these runs. Flat timing across the hierarchy and
the clock insertion from the top's clk pin are covered by the top's own record.
