=============================
Scamper-ARE Integration Notes
=============================

1 Block
=======

The engine is delivered as one hard block, about 470 x 390 um (estimate
before synthesis), with signal pins on M1 to M7 and power on M8 and M9. The
host and dense ports are on the north edge, the peer and egress ports on the
east edge toward the transport, the AHB-Lite port, clocks and resets at the
southwest corner, and the scan ports on the south edge. The block draws its
supply through M9 bump sites above it. It is allowed 3 % static IR drop per
rail in total, of which the top uses 2 % and each partition 1 %.

2 Clocks
========

The engine needs the two clocks in the table below. They are asynchronous to
each other, and the engine synchronizes every crossing itself.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 56

   * - Clock
     - Port
     - Period
     - Source
   * - core_clk
     - clk
     - 640 ps (1.5625 GHz)
     - the MAC's clock, which arrives at the southwest corner
   * - fabric_clk
     - hclk
     - 2.0 ns (500 MHz)
     - the AHB-Lite fabric clock

In scan shift both clocks run at 10 ns. The engine's own tree uses at most
645 ps of insertion delay from the clk pin, and its skew stays within 120 ps
across the hierarchy.

The port budgets of the functional mode are listed in the table below. The
minimum input and output delays are 0 ps. Every port is specified with a
BUFx4_ASAP7_75t_L driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Input delay
     - Output delay
   * - host (host_tvalid, host_tlast, host_tdata in, host_tready out)
     - 320 ps
     - 320 ps
   * - dense (dense_tready in, the rest out)
     - 320 ps
     - 320 ps
   * - peer (peerN_tready out, the rest in)
     - 256 ps
     - 256 ps
   * - egress (egress_tready in, the rest out)
     - 256 ps
     - 256 ps
   * - AHB-Lite
     - 900 ps
     - 900 ps

3 Reset Sequence
================

Both resets are asynchronous and active low, and each is synchronized inside
the engine. At power-on both are asserted, with rst_n low for at least 16 clk
cycles and hresetn low for at least 8 hclk cycles, each with its clock
running. They can be released in any order. The AHB-Lite master must keep
htrans IDLE until three hclk cycles after hresetn rises, because the register
file leaves reset only then.

After the release of rst_n each slice clears its residual banks, which takes
256 cycles. The peer ports start to accept flits at once, and the host port
waits for the bring-up sequence below.

4 Bring-up Sequence
===================

The first start of a node goes through these steps:

1. Release the resets as in Section 3.
2. Read ID, which must return 0x5343_0001.
3. Write THRESHOLD_INIT, TARGET_COUNT, ESTIMATOR, PAIR_CAP and RANK (Section
   6), and CREDIT_FLOOR in the ECO revision.
4. Write the first tile number to TILE_START. At a first start every node of
   the group uses the same value.
5. Write CONTROL with tile_start_load set (0x1), or with clear_status as well
   (0x3) to clear the core_reset_seen bit of the power-on reset.
6. Poll STATUS until core_ready and started both read 1. host_tready can rise
   from then on, and the host must begin with beat 0 of the tile written in
   step 4.

Each write in steps 3 to 5 is held on the bus until the core has taken it, so
no read-back is needed. The fields are meant to stay unchanged while tiles
flow.

5 Restart After a Core Reset
============================

A core reset of one node stops its stream in the middle of a tile, and its
tile counters must then restart on a tile that its peers have not yet begun to
send. The peers' merges wait for the node meanwhile, so the group stalls until
the node restarts. The restart goes through these steps:

1. Hold the node's host stream. The next beat the host sends must be beat 0 of
   the restart tile.
2. After rst_n is released, read PEER0_TILE, PEER1_TILE and PEER2_TILE until
   bit 31 (seen) is 1 in each.
3. Choose the restart tile R later than every PEERn_TILE[17:0] that was read,
   by the signed 18-bit difference modulo 2^18. The newest value plus 1 is
   enough. A larger margin only makes the node wait longer for its peers.
4. Write R to TILE_START, write CONTROL with tile_start_load and clear_status
   (0x3), and poll STATUS until core_ready and started are both 1.

The peers' merges take the node's first tile R words as the end of its stream
for every earlier tile, and the node's merges drop the peers' words of tiles
before R, which sets STATUS.stale_drop. Clear it once the node runs. The tiles
before R are summed without this node's pairs.

Because a CONTROL write held across a core reset is sent again after the
reset, a clear_status can hide core_reset_seen. STATUS.started = 0 is the
reliable sign that the core has been reset and needs a tile_start_load. If
several nodes are reset together, they must agree on R outside the engine.

6 Rank Programming
==================

Every node must give the same rank to the same source node, so that the four
nodes add their pairs in the same grouping and compute identical sums. The
rank of a stream is the number of the node it comes from. Each node programs
rank_local with its own number and rank_peerN with the number of the node
wired to its peer port N. The table below shows the RANK values for a group
whose peer port N of node i receives from node (i + N + 1) mod 4.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - Node
     - local
     - peer0
     - peer1
     - peer2
     - RANK
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 0x0302_0100 (the reset value)
   * - 1
     - 1
     - 2
     - 3
     - 0
     - 0x0003_0201
   * - 2
     - 2
     - 3
     - 0
     - 1
     - 0x0100_0302
   * - 3
     - 3
     - 0
     - 1
     - 2
     - 0x0201_0003

Any other wiring works the same way. The four ranks of a node must be a
permutation of 0 to 3.

7 Transport Assumptions
=======================

The engine relies on the transport for the points below.

* Latency from the acceptance of a host beat to egress_tvalid with the first
  flit that carries a pair of that beat is at most 20 cycles without
  contention. The transport's credit sizing may assume this. The measured
  figure is recorded in runs/ and in the README.
* The transport delivers every egress flit to the three peers, in order,
  without loss or duplication, and each peer port of a node receives from
  exactly one node.
* The peer links are independent: a full receiver on one link never blocks
  another link, and every link eventually accepts its flits. The engine's
  deadlock freedom rests on this and on its own tile order.
* The transport can hold egress_tready low at any time. The engine then stalls
  its sparsify path through its credits and loses nothing.
* The dense consumer eventually asserts dense_tready and never waits for the
  engine to accept more host beats.
* The tile numbers of all four nodes stay within 2^17 - 1 of each other.

8 Hand-off Views
================

The Makefile builds the views in the table below for the base and the ECO
revision. Every view is generated from the repository and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - merged layout of the engine with its four slices and the pair switch
   * - LEF
     - abstract of the engine, with pins and routing blockages up to M9
   * - Liberty
     - timing model of the engine, one per corner: slow (SS, 0.63 V, 100 C)
       and fast (FF, 0.77 V, 0 C)
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed engine
   * - SDC
     - constraints by mode, one for func and one for shift

The SRAM macros come with a typical-corner model only, so the Liberty timing
of paths through them is an estimate.

9 Scan
======

The engine has full scan with nine chains, reached through scan_en,
test_mode, scan_in[8:0] and scan_out[8:0]. Chains 0 to 7 shift on clk and
chain 8 on hclk, and no chain mixes the two clocks. In shift both clocks run
at 10 ns with scan_en and test_mode at 1. test_mode only bypasses the reset
synchronizers, so that the tester drives rst_n and hresetn directly. The chain
lengths are reported by the flow.

10 Revisions
============

Both revisions have the same ports, floorplan and pins at the engine
boundary. The ECO revision adds the CREDIT_FLOOR register (offset 0x20, reset
value 2), whose use is given in the interface specification, Section 5.2.
The change waits for the
transport owner's approval of early credit return, so both revisions are
delivered and the integration chooses one. In the base revision the register
reads 0 and ignores writes.
