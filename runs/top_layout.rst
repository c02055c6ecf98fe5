===================
Top Layout and Tree
===================

1 Runs
======

The top was taken through the clock tree and routing after its partitions were
routed and their views written from the routed layouts. Each run below changed
one thing that the run before had shown to be the cause of a failure. The
runs were made on the working tree between commits 3c11bc0 and ac618bc and
are named by their time (UTC, 23 Dec). Clock figures are the tree step's own
estimates at SS, late arrivals at the register clock pins; the measured
figures of the final layout are in the run table (runs/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 18 20

   * - Time
     - Change
     - Top registers
     - Partition registers
     - Global and detailed route
   * - 01:31
     - stock tree builder, partitions as sinks, clk pin at the southwest
       corner
     - 800 to 955 ps
     - slice pins 617 to 725 ps, so about 840 to 940 ps
     - no access point for one pair switch pin (partition abstract)
   * - 01:37
     - abstracts block each occupied layer whole
     - as before
     - as before
     - 40,901 congested gcells, east strip
   * - 02:00
     - 20 um east strip, east pins level with the pair switch's quarters;
       partitions fed by a hand-laid trunk and H-tree, top's tree from the
       pin; clock nets above the leaves on M6 and M7
     - 547 to 562 ps
     - about 600 ps
     - 3,210 congested gcells, 1,058 nets for 1,046 counted tracks in the
       channel between the slice columns
   * - 02:37
     - builder starts at the root; every channel at most 30 % of cells
     - 421 to 439 ps from the root, 615 ps from the pin
     - 613 to 616 ps
     - 18,717 congested gcells in the channel before the pair switch: its
       registers had been pushed out of it
   * - 02:50
     - channel before the pair switch free, between the slice rows 50 %
     - 691 to 719 ps from the root
     - 847 ps after 12 padding buffers
     - with the congestion passed on: 1,443 router violations
   * - 02:55
     - no cell limit in any channel
     - 752 to 765 ps from the root
     - 847 ps after 12 padding buffers
     - 0 router violations
   * - 03:05
     - tree built of BUFx12f, BUFx16f and BUFx24 (LVT) only
     - 452 to 484 ps from the root, 654 ps from the pin
     - 656 ps after 3 padding buffers
     - 0 router violations

2 Causes
========

The first tree ran from the clk pin along the south strip to (224, 22), up
the column channel and east to the pair switch before it branched, 24 levels
deep, because the partitions cover most of the die and the builder balanced
every sink to the deepest. The trunk and H-tree of the plan fix the way to the
partitions. The builder still made the top's own tree 450 to 770 ps deep from
the root, with BUFx2 and INVx2 stages on wires of 50 to 160 ps; with its cells
restricted to strong LVT buffers the depth fell to about 470 ps.

The global router reads each layer with the platform's 25 % reduction. The
channel between the slice columns carries the northwest slice's pair traffic
to the north strip and the distribution to the south row, and was counted
about 10 % over; the detailed router closed it with no violation. Limits on
the cells in the channels moved the congestion elsewhere each time and were
dropped.

3 Final layout
==============

The CI-style run of commit 5443afd (a clean checkout, ``make flow`` at 8
threads) gave the same figures as the working-tree runs of 03:11 to 03:30.
The tree step estimated the top's registers at 620 ps and the partitions' at
618 ps, with seven padding buffers in each slice leg. Extracted timing and the
flat run of the whole hierarchy (``make flat-timing clock-tree-check``) read:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Measured
     - Limit
   * - top setup at SS, routed (top with partition views)
     - -86.2 ps
     - 0
   * - flat setup at SS, functional mode
     - -102.3 ps
     - 0
   * - flat setup, shift mode and FF
     - +421.8 ps, +70.4 ps
     - 0
   * - flat hold at SS and FF, both modes
     - +6.0 ps, +3.1 ps
     - 0
   * - core-clock insertion from the clk pin, SS
     - 704.0 ps
     - 645 ps
   * - skew across the hierarchy, SS and FF
     - 95.4 ps, 53.8 ps
     - 120 ps
   * - skew within a slice, SS
     - 24.7 ps
     - 60 ps
   * - skew within the pair switch, SS
     - 68.6 ps
     - 60 ps
   * - core-clock port registers from their mean, SS
     - 27.4 ps
     - 30 ps
   * - router violations
     - 1
     - 0

The failing setup paths run from egress_tready to out_valid_q and to the
egress row clock gates, and from dense_tready to the dense output gates: as
in the pair switch (R4-1), a port input reaches clock gate enables that the
tree clocks about 100 ps ahead of their registers. The rst_n bound to the
reset control register misses as well. The latest register is in the pair
switch, whose own tree takes about 300 ps, and the slice legs are padded to
meet it, so the insertion is set by the trunk to the pair switch and its
internal tree.

4 Open
======

The items above stand in signoff/pending. Note that the top's tree step ran
without the 40 ps skew bound of the partitions, because the top's own list of
tree cells replaced the common tree arguments; the skew across the hierarchy
measured 95.4 ps. The next changes are to take the port ready inputs off the
clock gate enables in the top, as was done in the pair switch, to shorten the
pair switch's own tree (its clock nets on M5 and M6), and then to cut the
slice padding.
