=====================
Closure of the Top
=====================

1 Runs
======

The sign-off run of the top on the build of commit 5443afd failed on setup
and recovery at SS, the port buffer of scan_out[8], LVS of the pair switch
cell and crossings, and the project's clock tree check failed on insertion
(704.0 ps against 645 ps) and on the skew inside the pair switch. The runs
below were made on the working tree between commits 61d0949 and the commit
that adds this record, all at 8 threads, and are named as in the run table.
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
     - see Section 3
     - see Section 3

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

3 Result
========

Run r5 is the layout of the commit that adds this record (make flow at 8
threads, 9 min 12 s). Routed timing is from flow/scripts/report_final.tcl,
flat timing and the clock figures from make flat-timing clock-tree-check on
the same build, and the sign-off items from a run of signoff --only
structure,electrical,crossings,lvs on the layout of r4, which has the same
scan stitching and GDS merge.

.. list-table::
   :header-rows: 1
   :widths: 50 17 17 16

   * - Item
     - r1
     - r5
     - Limit
   * - slice setup SS / hold FF, routed
     - +12.1 / +6.3 ps
     - +3.3 / +3.6 ps
     - 0
   * - pair switch setup SS / hold FF, routed
     - +4.7 / +3.1 ps
     - +2.0 / +8.1 ps
     - 0
   * - top setup SS / hold FF, routed
     - -86.2 / +0.8 ps
     - -152.5 / +0.5 ps
     - 0
   * - top recovery at SS, rst_n
     - -20.7 ps
     - +617.7 ps
     - 0
   * - flat setup SS func, hold SS / FF
     - -102.3 / +6.0 / +3.1 ps
     - -164.4 / +12.4 / -5.4 ps
     - 0
   * - insertion from the clk pin, SS
     - 704.0 ps
     - 706.3 ps (664.5 ps without three registers)
     - 645 ps
   * - skew across the hierarchy, SS / FF
     - 95.4 / 53.8 ps
     - 127.8 / 113.7 ps
     - 120 ps
   * - skew within the pair switch, SS
     - 68.6 ps
     - 58.8 ps
     - 60 ps
   * - skew within a slice, SS
     - 24.7 ps
     - 27.5 ps
     - 60 ps
   * - port registers from their mean, SS
     - 27.4 ps
     - 24.1 ps
     - 30 ps
   * - router violations at the top
     - 1
     - 1
     - 0
   * - sign-off port_buffers, lvs, crossings
     - fail, fail, fail
     - pass, pass, pass (r4)
     - pass

The scan shift and four-state netlist runs pass at every level on r5.

4 Open
======

The top still misses setup at SS. Every port input of the top is captured by
a register whose clock, about 600 ps deep, is timed early by the 5 % derate
while its budget counts from the mean late arrival, which costs about 60 ps,
and dense_tready must now reach 512 selects across the north strip in the
rest. The next change takes the ready inputs off the data path entirely:
two output entries loaded from flops only, with ready moving only the valid
flags and the read pointer, and the port driven through a two-way select per
quarter. The taps are balanced at SS only, so at FF the east spine brings the
egress registers about 70 ps ahead of the mean, which breaks output hold by
5.4 ps; the balance must hold at both corners. Three host registers at
706 ps are not yet traced. The slice lost 9 ps of routed setup between r1
and r5 with no change of its own beyond the scan output buffer, which shows
how far layout noise reaches at this density. The flat margins of 10 ps of
setup and 5 ps of hold are not met at the top, and the slice's setup margin
is 3.3 ps. The full sign-off run of the top (with drc, mutants and levels)
was not made on r5.
