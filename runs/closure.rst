=====================
Closure of the Top
=====================

1 Runs
======

The sign-off run of the top on the build of commit 5443afd failed on setup
and recovery at SS, the port buffer of scan_out[8], LVS of the pair switch
cell and crossings, and the project's clock tree check failed on insertion
(704.0 ps against 645 ps) and on the skew inside the pair switch. The runs
below were made on the working tree between commits 61d0949 and 4ade670,
all at 8 threads, and are named as in the run table.
r1 is the rebuild of 61d0949 on a clean build folder, which gave the same
figures as the CI-style run of 5443afd.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - Top setup SS / hold FF (ps)
     - Tree (estimate, from the pin)
   * - r1
     - none (61d0949)
     - -86.2 / +0.8
     - top registers 620 ps, partitions 618 ps
   * - r4
     - ready inputs off the gate enables (RTL), reset inputs from the
       source edge, scan output buffers, 40 ps skew bound at the top, pair
       switch tree of strong LVT buffers on M5 and M6, hold margin 5 ps at
       the top
     - -151.1 / +1.4
     - top registers 635 ps, partitions 633 ps
   * - r5
     - spines and taps for the north and east strips, hold margin 3 ps at
       the top with the stock buffer limit
     - -152.5 / +0.5
     - every group 586 to 602 ps
   * - r6
     - east port registers fenced in the east strip (stopped)
     - not reached
     - east taps 862 to 1,011 ps, slews of 1.9 ns
   * - r7
     - two output entries for dense and egress (RTL), gates hung by their
       registers' place, arrivals taken halfway between early and late
     - -22.4 / -1.4
     - every group 573 to 589 ps
   * - r8
     - east ports' own copies of the last reset stage (RTL)
     - -17.5 / -15.0
     - as r7
   * - r9
     - groups balanced at FF
     - -3.7 / -17.0
     - every group 366 to 374 ps at FF
   * - r10
     - trunk, spines and pads of BUFx24 in place of BUFx16f
     - -39.7 / -9.8
     - every group 393 to 407 ps at FF
   * - r11
     - as r9 (r10 taken back)
     - -3.7 / -17.0
     - as r9
   * - r12
     - flow's barred cells also in the routed repair
     - -49.0 / -6.2
     - as r9
   * - r13
     - routed hold margin 8 ps at the top
     - -8.7 / -33.8
     - as r9
   * - r14
     - host first-stage gates open from flops (RTL), port buffers kept
       from repairs
     - -16.7 / -8.6
     - as r9
   * - r15
     - output entries as separate registers (RTL, same netlist)
     - -16.7 / -8.6
     - as r9
   * - r16
     - north taps 9 to 27 ps early, root 4 ps early
     - -10.8 / -5.6
     - north taps 5 to 14 ps before the mean at FF
   * - r17
     - north tap 2 one padding step earlier
     - +3.9 / -2.7
     - north taps 5 to 17 ps before the mean at FF
   * - r18
     - host port registers on the north taps wherever placed
     - -14.3 / +0.7, and a clock slew miss
     - taps rebuilt
   * - r19
     - as r17 (r18 taken back)
     - +3.9 / -2.7
     - as r17
   * - r20
     - routed repair to 0 ps of setup and 1 ps of hold at the top
     - +0.1 / -3.6
     - as r17
   * - r21
     - as r17 (r20 taken back)
     - +3.9 / -2.7
     - as r17
   * - r22
     - release build of f2b5e4e (pair switch channel stripes)
     - -24.4 / +2.6 (sign-off: -5.0 / met)
     - as r17
   * - r23
     - pair switch leaf clusters of at most 20 um (1dc0286)
     - -15.1 / -0.2 (sign-off: -9.5 / -4.2)
     - taps rebuilt
   * - r24
     - top supply grid (9508b25), routed repair margins 15 / 10 ps
       (6de17d6)
     - -11.5 / +1.0 (sign-off: -7.4 / -2.8)
     - taps rebuilt
   * - r25
     - input port registers with no gate in front (RTL, c5de90b),
       routed hold margin 6 ps (550cb7d)
     - +0.2 / -8.1 (sign-off: -0.1 / -14.9)
     - taps rebuilt
   * - r26
     - hold repair may spend setup down to 4 ps, further rounds
     - -34.4 / -32.3 (sign-off: met / -32.7)
     - taps rebuilt
   * - r27
     - as r25 (r26 taken back)
     - as r25
     - as r25
   * - r28
     - closure stage on the routed r25 top (flow/closure/engine.tcl):
       third north tap's second padding buffer out, buffer flavours and
       238 buffers at register pins, timed on sign-off's extraction
       (Section 2.15)
     - +2.85 / +3.53 (sign-off slack check); ECO revision +3.83 / +1.78
     - third north tap 12.5 ps earlier at FF

2 Causes and Fixes
==================

2.1 Setup at SS
---------------

The failing paths of r1 ran from egress_tready to the egress port row and its
clock gates, and from dense_tready to the dense output gates. The gates are
clocked about 100 ps ahead of their registers, and a port budget counts from
the registers' mean arrival, so the ready inputs lost that lead. The output
rows' gates now open from flops whenever a word is there to load, and ready
selects between holding and loading at the flops (commit 5c0b0a9, review item
R4-5). The engine testbench passes at 32 elements per cycle and 20 cycles of
latency.

In r4 the egress ready paths left the worst list, but dense_tready now drives
the hold or load select of 512 flops over 360 um of the north strip:

::

    320.00  962.29 v input external delay
     16.42  980.90 v input57/Y (BUFx6f_ASAP7_75t_SL)
     27.06 1007.97 v hold53443/Y (BUFx2_ASAP7_75t_R)
     38.37 1046.33 v hold53444/Y (BUFx2_ASAP7_75t_R)
     ...   four BUFx12f stages to 14, 25 and 40 loads
     61.53 1278.76 v _47798_/Y (AO332x2_ASAP7_75t_SL)
   -121.75   slack (VIOLATED)

2.2 Recovery at SS
------------------

The input delay of rst_n was counted from the mean register arrival (634.5 ps
at SS), and the latency-free bound of one period then counted that latency as
path delay. The path itself was 48 ps. The reset inputs now count from their
clock's source edge (commit 938df5d). In r4 the recovery bound is met by
617.7 ps.

2.3 Port buffer of scan_out[8]
------------------------------

Port buffering runs at the start of global placement and the chains are
stitched after it, so the last flop of the fabric chain met scan_out[8]
directly. Every scan output now gets its own buffer beside its pin when the
chains are stitched (commit 5093a24). A sign-off run of r4 (electrical) passes
port_buffers.

2.4 LVS of the pair switch cell
-------------------------------

A comparison in KLayout of the 231 cell names that slice.gds and
pair_switch.gds both define found one that differs, the generated via
VIA_VIA56_3_2_66_58. The top's GDS merge keeps one definition for each name,
which redrew the pair switch. Each partition's generated via cells now take
its name as a prefix before the merge (commit 111c0f9).

2.5 Clock insertion and skew
----------------------------

In r1 the latest register was in the pair switch, whose own tree took 285 to
321 ps, and the slice legs were padded to it. Strong LVT buffers on M5 and M6
took the pair switch's tree to 270 to 286 ps and a 25 ps bound took its skew
from 36 to 16 ps (tree step estimates). The top's own tree, restored to the
40 ps bound of every level, then reached 448 to 476 ps below the root, so the
top's registers at 635 ps became the latest.

The north and east strips, which hold most of the top's port registers, lie
600 to 900 um of wire from the pin. They are now fed by spines straight from
the pin with a tap every quarter strip, and the builder grows a tree from each
tap (review item R4-6). Before padding, the tree step estimated the taps at
448 to 548 ps and the root's remaining registers at 559 ps, against 592 ps for
the partitions.

2.6 Hold
--------

A hold margin of 5 ps at the top took 22,077 hold buffers in r4 and left
setup paths detoured round them (-151 ps at SS into a peer credit counter,
with 60 to 80 ps wire stages). Most hold misses are at the port inputs, whose
minimum delay of 0 counts from the mean arrival while the capturing register
is timed late with the 5 % derate. The top keeps a margin of 3 ps.

2.7 Unconstrained endpoints and router violations
-------------------------------------------------

The router's timer lists the 36 AHB-Lite inputs that no register reads as
unconstrained endpoints. An input that drives no cell is no endpoint, so the
routed report lists such inputs and the routed check leaves them out. r4 has
no router violation.

2.8 Ready inputs, second step
-----------------------------

With ready on the hold or load select of 512 flops (r5), dense_tready still
missed by 152.5 ps. The dense and egress outputs now have two entries that
take turns at the port, each loaded only when it was empty at the start of
the cycle, so ready moves only the valid flags, the read pointer and the
credit, and the port is driven through a select of the two entries (commit
3aaaa07). The egress rows went from three to two, so the port still holds
its four flit credits. In r7 the ready paths met setup.

2.9 Reset to the east ports
---------------------------

In r5 the peer ports' credit registers stood in the channel west of the pair
switch, and the shared reset net to the peer ready registers went round the
pair switch (707 ps of wire, -148 ps). Fencing the east port registers in the
east strip (r6) kept the tree builder's buffers out of the strip and broke
the east taps' trees (slews of 1.9 ns), so the fence was dropped. Each east
port now has its own copy of the last reset stage, loaded from the same stage
as the shared one (commit 8e3187e), and in r8 the peer paths left the worst
list.

2.10 Balancing corner
---------------------

Balanced at SS on late arrivals (r5), the strips' registers came 25 ps before
the partitions in flat timing at SS and 30 ps after them at FF. The spines
are long wires, whose delay both corners share, while the partitions' trees
are mostly cells, so the strips fall behind at FF, where hold binds the port
inputs and each hold buffer costs about twice its delay at SS. The groups
are now balanced at FF on the mean of early and late arrivals, which the
partitions' views give as well (r9). In flat timing of r11 every group of
registers lies within 12 ps of the mean at both corners. Three host registers
had sat at 706 ps behind a clock gate of the north strip whose registers lay
far from it; a gate now hangs on the tap its registers are nearest.

2.11 Estimated and routed spines
--------------------------------

Flat timing of r15 put the north taps' registers 9 to 24 ps after the flat
mean at FF and 25 to 34 ps after it at SS, while the east taps, the root and
the partitions lay within 9 ps of it. The top's own registers (root and
taps) are the mean that the top's port budgets count from, so the host input
registers were captured late at FF, their hold padding grew, and setup at SS
failed on the same paths (-16.7 ps setup, -8.6 ps hold). Timing the same
database at the tree step, at global routing and after extraction showed
that the trees below each tap matched their estimate within 2 ps, and that
the north spine's routed delay exceeded its placement estimate by 1, 12, 14
and 19 ps at its four taps, while the east spine came in under its own.

The balance step now sets each north tap ahead of the latest group by that
excess and one padding step more (13, 24, 29 and 31 ps), and the root by
4 ps. In r17 the north taps came 5 to 17 ps before the flat mean at FF, the
dense outputs and the host data inputs met setup and hold, and routed setup
at the top is +3.9 ps. One endpoint is left: host_tvalid into
u_host_ingress.port_valid_q, a register of the root's tree 24 ps after the
mean at FF, misses hold by 2.7 ps with 11.9 ps of setup at SS. Hanging the
host port registers on the north taps wherever they are placed (r18) rebuilt
the taps' trees, broke a clock buffer's slew limit and cost 14 ps of setup.
A routed repair aimed at 1 ps of hold with no setup margin (r20) still left
the endpoint, at -3.6 ps. Both were taken back.

The top-level sessions time the partitions through their views, so the mean
of the port budgets counts the top's registers only. The sign-off command
times the top the same way, while the project's flat timing counts every
register of the hierarchy. Flat timing of r17 gives -3.8 ps of setup at
SS (host data and peer data inputs) and +0.2 ps of hold at FF.

2.12 Supply drop and skew in the pair switch
--------------------------------------------

The pair switch's sign-off run on d64660f failed ir and one port skew item,
and a rebuild of cc1325a at 4 threads gave the same figures (signoff run
--only ir,clocks). The worst drop sat at clock leaf buffers at the west end
of the rows in the 4 um channel between the two register file columns.
Those rows met only the core stripe pair at 22.9 um, so about 80 uA ran
through 2.8 um of M1 and M2 rail and one M2 to M5 via stack, as the solver's
current file shows:

::

    M2,20.4390,382.5900,M2,20.6550,382.5900,4.600e-05
    M1,20.4390,382.5900,M1,20.6550,382.5900,3.386e-05
    M2,23.0310,382.5900,M3,23.1720,382.5900,9.186e-05

The stronger tree of commit f40fc8d made this visible, but the older tree
already stood at 0.99 %. A second M5 stripe pair now stands 0.3 um inside
the channel (commit e0fa90c). Its routed layout passed ir and port skew, but
the sign-off skew over all registers rose from 52.3 to 62.5 ps. The late
end was ten registers of u_egress_buffer_1.gen_stage[0], whose 49 registers
lie over 200 um behind one clock gate, with an 83 um net from the gate to a
leaf buffer. The tree was then built with leaf clusters of at most 20 um
(f99a415, a commit of the working tree), which took that skew to 54.2 ps.
That tree is not in this revision: the release build had been started on
e0fa90c, and its pair switch keeps the 62.5 ps.

Each tree variant was first judged at the tree and global-route stages, as
the table below shows (flow reports, on the placement with the channel
stripes but for the first row). The 12 um clusters added too many buffers,
the 20 ps bound gave the worst setup at global route, and a 40 um limit on
the distance between tree cells raised the latency by 90 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Tree
     - Latency, skew, leaf buffers
     - Registers apart, by the timer
     - Setup at global route
   * - as f40fc8d, without channel stripes
     - 270.4-286.3 ps, 15.9 ps, 460
     - 57.6 ps
     - +5.4 ps
   * - as f40fc8d
     - 235.6-258.0 ps, 22.4 ps, 489
     - 62.6 ps
     - -13.9 ps
   * - leaf clusters within 20 um
     - 254.4-270.5 ps, 16.1 ps, 790
     - 58.3 ps
     - -8.5 ps
   * - leaf clusters within 12 um
     - 277.9-294.4 ps, 16.5 ps, 1,318
     - 61.3 ps
     - -0.8 ps
   * - skew bound 20 ps
     - 251.2-266.9 ps, 15.7 ps, 439
     - 58.9 ps
     - -23.1 ps
   * - 40 um between tree cells
     - 334.2-345.0 ps, 10.8 ps, 436
     - 63.6 ps
     - not run

The three routed layouts were made by make final-pair_switch
report-pair_switch (4 minutes each at 4 threads) and judged by signoff run
--only ir,clocks (cc1325a) or --only ir,clocks,slack,electrical,drc (24
minutes).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Item
     - cc1325a
     - e0fa90c
     - f99a415
     - Limit
   * - static drop VDD / VSS
     - 1.29 / 1.10 %
     - 0.81 / 0.79 %
     - 0.81 / 0.79 %
     - 1 %
   * - port registers from their mean, SS
     - 32.4 ps
     - 24.8 ps
     - 30.1 ps
     - 32 ps
   * - skew over all registers, SS
     - 52.3 ps
     - 62.5 ps
     - 54.2 ps
     - 60 ps
   * - routed setup SS / hold FF
     - +2.0 / +8.1 ps
     - +11.8 / +8.1 ps
     - +13.0 / +8.0 ps
     - 0

The worst drop is now at the register files (5.7 mV on VDD, from the 1.5 mW
given to each), and the worst standard cell drops 3.5 mV. The slack,
electrical and drc checks passed on both new layouts; drc ran its deck on 40
of the 200 windows, as it does by default. Flat skew across the hierarchy
(make clock-tree-check) was not rerun, because the top was not rebuilt on
the new pair switch.

2.13 Supply drop at the top
---------------------------

The release build's sign-off run of the top failed ir: 6.36 % on VDD and
7.29 % on VSS at u_slice_3 against 2 %, because the top now counts each
slice at its own run's 166.5 mW (4.3 W/mm2). The solver's node and current
files (sign-off ir check on r23, the same grid) showed two causes. The
analysis draws a partition's current at the middle of each of its M6 supply
pins, and the core's M7 straps stood 3.7 um from that point, so each pin's
share ran along 3.7 um of 0.288 um M6 (about 4 mA over 4.9 ohm on VDD):
about 22 mV of the 45. The rest fell in the mesh: the M8 and M9 straps,
1.6 um every 8 um, covered a fifth of each layer for each rail, and the
top's own cells beside the slices saw 20.7 mV (3.0 %).

The top's grid now gives each partition an M7 grid of its own, which takes
the place of the core's M7 straps over it, with a VSS strap on the middle of
the pins and a VDD strap 0.744 um to either side (the VSS pins there carry
twice the VDD pins' current); M8 and M9 straps are 1.8 um every 5.6 um (the
rules allow 2 um and want 1 um of space between wide straps); the bumps
stand every 40 um per rail; and each 16 um pad feeds every strap of its
rail that it covers along its whole length (points every 4 um), since a pad
meets the strap under all of it. Each step was checked with the sign-off ir
check alone on the rebuilt top (slices at 166.5 mW, pair switch at
172.8 mW):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Grid
     - VDD
     - VSS
   * - r23: core M7 straps, M8 and M9 1.6 um every 8 um, bumps every 50 um
       fed at the pad's centre
     - 6.38 % (44.6 mV)
     - 7.32 % (51.2 mV)
   * - VSS and VDD straps astride the pins' middle, M8 and M9 1.8 um every
       5.6 um, pads fed along their length, bumps every 50 um
     - met
     - 2.73 % (19.1 mV)
   * - as above, bumps every 40 um
     - met
     - 2.00 % (14.0 mV), worst of the two
   * - VSS strap on the middle, VDD to either side, bumps every 40 um (r24)
     - met
     - 1.77 % (12.4 mV), worst of the two

The result on the closing layout is in the sign-off run of Section 3.1.

2.14 Input port windows and the router's extraction
---------------------------------------------------

Sign-off times each corner on its own, against the register nearest the
mean clock arrival at that corner, and an input's budget leaves its
register the window between setup at SS and hold at FF less the early and
late derates of two clock paths that share nothing behind the trunk (about
60 ps at SS and 38 ps at FF). On r24 host_tvalid missed at both ends of its
window (setup -7.4 ps, hold -2.8 ps): its path held the port buffer, three
hold buffers and the AND3 of the valid, ready and reset, whose delay grows
2.8 times from FF to SS against 2.2 for a buffer, so no padding met both
corners. The host ingress and the peer ports now register tvalid as it
stands and qualify it one register later (c5de90b, same cycles, bench
passed).

The router's own extraction read the top's paths differently from
sign-off's. On r23 a clock gate enable path read +2.6 ps in the router's
timer and -9.5 ps in sign-off, and host_tvalid's hold +3.4 ps against
-4.2 ps. Sign-off's parasitics read into the router's timer gave -9.8 and
-3.0 ps, so the gap lies in the extraction, not the timer; the via
resistances are the same in both (17.2 ohm for V1). The top's routed repair
therefore aims at 15 ps of setup (6de17d6). A hold margin of 10 ps left the
host data inputs with four hold buffers and setup misses at SS (r24); 6 ps
(r25) gave setup within 0.1 ps but hold misses at FF at 184 host inputs,
up to 14.9 ps, whose registers the north taps clocked 66 ps after the
reference with derates, and which the router's timer read as met. Letting
the hold repair spend setup down to 4 ps with further rounds (r26) met
setup but left dense_tready 32.7 ps short of hold at FF, and was taken back.

The top's clock balance and repairs respond to each such change by some
tens of ps at the port registers, since the trees are rebuilt each time. The
next step was therefore a change on the routed top timed with sign-off's
extraction (Section 2.15).

2.15 Closure on the routed top (r28)
------------------------------------

Causes. Sign-off's own timing of the r25 top, read again by the
open-source OpenROAD with sign-off's Liberty, SPEF and the project's SDC one
corner at a time, gave the same slacks to 0.01 ps. Grouped by the tap that
clocks each register (mean arrival of each group against the mean of the
top's 17,681 registers, no derates):

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Group
     - Registers
     - SS
     - TT
     - FF
   * - root
     - 6,732
     - -2.4 ps
     - -1.5 ps
     - -1.0 ps
   * - north tap 0
     - 2,007
     - +15.0 ps
     - +10.1 ps
     - +7.2 ps
   * - north tap 1
     - 1,529
     - -12.5 ps
     - -6.2 ps
     - -3.0 ps
   * - north tap 2
     - 1,729
     - -2.0 ps
     - +3.1 ps
     - +5.7 ps
   * - north tap 3
     - 367
     - +28.6 ps
     - +27.3 ps
     - +26.2 ps
   * - east taps 0 to 3
     - 5,317
     - -7.8 to +7.2 ps
     - -10.9 to +3.2 ps
     - -12.4 to +3.6 ps

The north spine is mostly wire, whose delay the corners share, so its taps
move against the mean from corner to corner. The third tap's registers hold
162 host data inputs, and all of them missed hold at FF. Counting an input's
window as its setup slack at SS plus 2.5 times its hold slack at FF (a hold
buffer's delay grows about 2.5 times from FF to SS: 29.7 against 12.1 ps for
an RVT BUFx2), the third tap's host inputs had -3.0 to +6.4 ps (median), the
first and second 18.7 ps and more. Hold padding cannot close a window below
zero. The peer inputs were bound by setup at SS (-0.14 ps) with 25 ps of
hold at FF to spare; dense_tready reached four registers on three taps and
missed hold at FF (-13.8 ps) and TT (-6.7 ps) with 46 to 57 ps of setup.

What-if on the same data (the tap's padding buffers bypassed in the timer):
without the third tap's second padding buffer its host inputs gained
12.5 ps of hold at FF for 17.7 ps of setup at SS, 13.5 ps of window; without
both buffers the host ingress's own skid rows missed hold at FF by 7.3 ps.
One buffer comes out.

Fix, as a scripted stage on the routed top (flow/closure/engine.tcl,
``make final-engine``; it runs again when an input's content changes):

- The third north tap's second padding buffer is taken out and the tap's
  input net routed again.
- Timing is read on wires extracted by the open-source OpenROAD from a DEF of
  the session's layout (flow/closure/extract.tcl), the extractor that
  sign-off uses, at the slow, typical and fast corner, with the project's
  SDC. Read so, the r25 top gave setup +0.65 ps and hold -13.61 ps, against
  -0.14 ps and -14.92 ps in sign-off: the 1.3 ps of hold left is the one
  reference register that three corners share in one session. The
  router's extraction had read -1.80 and -9.86 ps. Setup at the outputs is
  left to sign-off (tools/README.rst, Section 8).
- Each end that misses 3 ps of setup at SS or of hold at TT or FF takes, one
  step at a time, the flavour change (RVT, LVT, SLVT) of one of the buffers
  that its path owns alone which most raises the smaller of its two
  margins; where none helps and hold binds, a BUFx2 goes in front of the
  register pin, its flavour chosen by trying each with the flavour steps
  that follow it. A flavour change keeps the cell's outline and pins. The
  new buffers are legalized with every other cell locked, and every round
  routes (the router takes the wires off a cell whose master changes).

The router's own repair was tried first in the same session and dropped:
its setup repair took itself back in each of three rounds, and its hold
repair put 2,654 buffers in for 234 ends and left the worst end where it
was (-8.24 to -8.29 ps) (tools/README.rst, Section 8).

Result (r28, session log build/engine/base/closure, make final-engine at 8
threads on the layout of commit 550cb7d):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup SS
     - Hold TT
     - Hold FF
   * - routed top (r25), session's reading
     - +0.65 ps
     - -5.33 ps
     - -13.61 ps
   * - padding buffer out, routed
     - -9.20 ps
     - -7.59 ps
     - -13.40 ps
   * - round 1: 366 ends, 622 cells (234 new buffers)
     - +3.09 ps
     - +11.65 ps
     - +3.01 ps
   * - round 2 on the new wires: 32 cells (4 new buffers); round 3: none
     - +3.02 ps
     - +11.65 ps
     - +3.06 ps
   * - sign-off slack check alone (build/signoff/engine.slack)
     - +2.85 ps
     - met
     - +3.53 ps (worst of TT and FF)

Port skew. The closure build's sign-off run of the top (runs/closure_build.rst)
failed one item of its clocks check: with the third tap earlier, the port
registers' mean arrival at SS moved earlier too, and the fourth north tap's
one dense port register, u_dense_assembly.read_copy_q[3], came 32.8 ps after
it (0.6087 against 0.5759 ns) against sign-off's 32 ps; the project's own
check had read 29.7 ps against its 30 ps on the flat hierarchy. The stage
now also moves that register's clock pin one level up its tap's tree, onto
the net that feeds its leaf buffer (r29); the repair rounds then mend the
paths that the earlier clock moves (620 cells, 233 new buffers; final
timing in the session's reading as in r28). Sign-off on r29 with
``--only slack,clocks``: clocks 16 of 16 items, setup +2.85 ps, hold
+3.70 ps; the ECO revision built on it, setup +3.83 ps, hold +3.88 ps.

2.16 Flat timing in OpenSTA (r29)
---------------------------------

Flat timing of r28 missed setup at SS in functional mode by 22.9 ps at the
dense outputs, in the router's timer, whose output budgets read 48 ps apart
from OpenSTA's on the top alone (Section 2.15 and tools/README.rst, Section
8). The functional sessions of ``make flat-timing`` now run in OpenSTA, the
timer of sign-off, and the shift sessions stay in the router's timer, since
OpenSTA passes no clock edge through a clock gate whose test enable is held
high and left 93,059 of 113,885 register clock pins untimed in shift mode.
The four sessions run side by side (654 s for the base revision at one
thread each), and ``make flat-timing VARIANT=eco`` times the ECO revision.
Two script faults showed up in OpenSTA and were mended: inside a procedure,
``with_output_to_variable`` did not see the procedure's variables (every
register read as having no arrival), and ``report_clock_skew -clocks``
stopped on an unset variable, so the script reports the skew of every clock.

The table below compares the two timers on the same layout and parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - router's timer, r28
     - OpenSTA, r29
   * - setup, SS, func
     - -22.9 ps (dense_tdata[261])
     - -2.43 ps (host_tdata[53])
   * - hold, SS, func
     - +14.0 ps
     - +13.95 ps
   * - hold, FF, func
     - +3.8 ps
     - +3.80 ps
   * - setup, SS, shift; hold, SS and FF, shift
     - met
     - +388.4 ps; +14.0 and +3.76 ps (router's timer)
   * - insertion from clk at SS
     - 669.2 ps
     - 669.1 ps

The ECO revision on r29 (``make flat-timing VARIANT=eco``, 742 s) reads
setup -3.48 ps at SS in func at the same input, hold +13.95 ps at SS and
+3.80 ps at FF, shift met (hold +3.76 ps at FF), and an insertion of
670.8 ps.

The dense outputs now meet. The worst functional path is an input: the host
data input's budget counts from the reference register that the mean of the
whole hierarchy picks, at its late arrival (622.7 ps), and the port register
u_host_ingress.port_data_q[53] captures at its early arrival (554.6 ps), with
no common-path credit between the two branches. Sign-off times the top with
its partitions as timing views and meets every path (setup +2.85 ps), so the
item stays listed (flat-setup-slow-func in signoff/pending) with this figure.

3 Result
========

Run r21 is the layout of commit 241647c (make flow at 8 threads), which
repeats r17 exactly; r11 is the layout of commit 4ade670. Routed timing is
from flow/scripts/report_final.tcl, flat timing and the clock figures from
make flat-timing clock-tree-check (r11's from r9, which r11 repeats), and the
netlist runs and equivalence from make scan-shift four-state equivalence.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - r1
     - r11
     - r21
     - Limit
   * - slice setup SS / hold FF, routed
     - +12.1 / +6.3 ps
     - +3.3 / +3.6 ps
     - +3.3 / +3.6 ps
     - 0

   * - pair switch setup SS / hold FF, routed
     - +4.7 / +3.1 ps
     - +2.0 / +8.1 ps
     - +2.0 / +8.1 ps
     - 0

   * - top setup SS / hold FF, routed
     - -86.2 / +0.8 ps
     - -3.7 / -17.0 ps
     - +3.9 / -2.7 ps
     - 0

   * - top recovery at SS, rst_n
     - -20.7 ps
     - met (+617.7 ps in r4)
     - met (+617.7 ps)
     - 0

   * - router violations at the top
     - 1
     - 0
     - 0
     - 0

   * - flat setup SS func, hold SS / FF
     - -102.3 / +6.0 / +3.1 ps
     - -5.0 / +1.7 / -17.4 ps
     - -3.8 / +12.4 / +0.2 ps
     - 0

   * - insertion from the clk pin, SS
     - 704.0 ps
     - 671.2 ps
     - 666.1 ps
     - 645 ps

   * - skew across the hierarchy, SS / FF
     - 95.4 / 53.8 ps
     - 58.8 / 53.7 ps
     - 67.4 / 59.6 ps
     - 120 ps

   * - skew within the pair switch, SS
     - 68.6 ps
     - 58.8 ps
     - 58.8 ps
     - 60 ps

   * - skew within a slice, SS
     - 24.7 ps
     - 27.5 ps
     - 27.5 ps
     - 60 ps

   * - port registers from their mean, SS / FF
     - 27.4 / 16.2 ps
     - 24.0 / 24.3 ps
     - 30.8 / 22.2 ps
     - 30 ps

   * - scan shift, four-state, equivalence
     - pass
     - pass
     - pass
     - pass

3.1 Sign-off runs
-----------------

A full sign-off run of the top on the layout of 4ade670 (r11) passed
placement, size, structure, design, grid, equiv, parasitics, bench, corners,
crossings, coverage, power, macros, routing, gatesim, mutants, ir, lvs,
exceptions, clocks, constrained and sdc. It failed slack (setup -17.3 ps at
the host first-stage gate enable, hold -20.6 ps at FF at 216 host data inputs,
-8.0 ps at TT) and electrical (the port buffer of ahb_haddr[7], removed by a
repair); both causes were then changed (commits bee8152 and d64660f). Its drc
had checked 279 of 448 windows when the run was stopped for the next layout.
The run of the top on d64660f stopped after its rtl check could not read the
two-entry outputs as registers (fixed in the following commit). The pair
switch's run on d64660f failed ir (1.29 % on VDD, 1.10 % on VSS against the
1 % share) and one port skew (32.4 ps against 32 ps); its new tree's stronger
buffers sit at the worst drop points (runs/signoff/pair_switch.txt). Both
pass on the layout of e0fa90c (Section 2.12). On the
layout of r15, a run of the top with --only rtl,electrical passed both (6 of 6
and 13 of 13 items).

4 Open
======

In r25 (the closing build, Closing Build Runs) the top's sign-off timing
misses setup at SS by 0.14 ps at one peer data input, hold at FF by up to
14.9 ps at 184 host data inputs and hold at TT by 6.7 ps at two dense_tready
ends; every other check of its run passed, ir with 1.77 % (Section 2.13).
The host data input registers hang on the north taps, which the routed
spine clocks 66 ps after the reference register at FF with derates, and the
router's own timing reads those paths as met (Section 2.14), so its hold
repair leaves them. Flat timing misses setup at SS by 20.9 ps at dense
outputs and hold at FF by 4.9 ps at host data inputs. The insertion is
654.3 ps against 645 ps, set by the pair switch's own tree behind about
330 ps of trunk and H-tree; the pair switch's flat skew (57.7 ps) and the
port registers' spread (20.4 ps) now meet their limits. The flat margins of
10 ps of setup and 5 ps of hold are not met. The next step is an ECO on the
routed top, timed with sign-off's parasitics, that pads the host inputs'
hold at FF where sign-off's setup at SS leaves room (6 to 36 ps for most).
