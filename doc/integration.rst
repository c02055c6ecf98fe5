=============================
Scamper-ARE Integration Notes
=============================

1 Block
=======

The engine is delivered as one hard block of 510.12 x 425.1 um that holds
four slices and the pair switch. Its signal pins are on M4 and M5, with the
host and dense ports on the north edge, the peer and egress ports on the east
edge toward the transport, the AHB-Lite port, clocks and resets at the
southwest corner, and the scan ports on the south edge. The abstract blocks
every layer from M1 to M9 over the whole block. The block draws its supply
through M9 bump sites above it: one VDD and one VSS site every 40 um in both
directions, the VSS sites offset by 20 um in x and y from the VDD sites, each
a 16 um pad that meets the M9 straps of its rail under it
(scripts/bump_sources.py writes them as the IR analysis's feed points). It
is allowed 3 % static IR drop per rail in total, of which the top uses 2 %
and each partition 1 %.

2 Revisions
===========

The engine is delivered in two revisions, base and ECO, and the integration
chooses one. The ECO revision adds the CREDIT_FLOOR register and waits for
the transport owner's approval of early credit return. The differences are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base
     - ECO
   * - CREDIT_FLOOR (offset 0x20)
     - reserved, reads 0, ignores writes and does not hold the bus
     - read-write in bits 2:0 with reset value 2, each write held until the
       core has taken it
   * - slice pins
     - as the interface specification, Section 6
     - three more inputs, config_credit_floor[2:0]
   * - engine ports, die, pins, macros and clock tree
     - as Section 1
     - unchanged
   * - layout
     - routed by the flow
     - the base layout with the change made on it, at most 300 cells added
       or moved in each partition and in the top
   * - hand-off folder
     - build/views/base
     - build/views/eco

CREDIT_FLOOR sets a floor of egress credits below which each slice holds its
sparsify pipeline, with the residual write of the beat ahead of the held one.
Its value, reset, reload after a core reset and stall rules are given in the
interface specification, Section 5.4. A slice receives the field from a
register in the top on the three new pins listed in the table below. They
lie on the slice's west edge on M4, in a stretch that the base layout keeps
free for them next to the clock pin, whose middle is at y = 95.05 um.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 36

   * - Pin
     - Dir
     - Layer
     - Position (x, y)
   * - config_credit_floor[0]
     - in
     - M4
     - 0, 97.05 um
   * - config_credit_floor[1]
     - in
     - M4
     - 0, 98.55 um
   * - config_credit_floor[2]
     - in
     - M4
     - 0, 100.05 um

3 Clocks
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

In scan shift both clocks run at 10 ns. The core-clock insertion delay from
the clk pin may be at most 645 ps, and the skew at most 120 ps across the
hierarchy and 60 ps within a partition. The closure build (Closure Build
Runs, Section 2) measured 669.2 ps of insertion at SS, 80.9 ps of skew across
the hierarchy and 57.9 ps within the pair switch (make clock-tree-check on
wires extracted as sign-off extracts them), so the insertion is open
(Section 12).

4 Port Budgets
==============

Every core-clock port has a register inside the engine. The functional SDC
gives each port group the budget outside the engine that is listed in the
table below. Once the clock tree is built, a budget counts from the mean
clock arrival at the engine's rising-edge registers of its clock, taken
midway between early and late, and not from the clock pin. With ideal clocks
it counts from the clock edge. The minimum input and output delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - host_tvalid, host_tlast, host_tdata in, host_tready out
     - core_clk
     - 320 ps
     - 320 ps
     - north
   * - dense_tready in, dense_tvalid, dense_tlast, dense_tdata out
     - core_clk
     - 320 ps
     - 320 ps
     - north
   * - peerN_tvalid, peerN_tlast, peerN_tdata in, peerN_tready out
     - core_clk
     - 256 ps
     - 256 ps
     - east
   * - egress_tready in, egress_tvalid, egress_tlast, egress_tdata out
     - core_clk
     - 256 ps
     - 256 ps
     - east
   * - AHB-Lite inputs and outputs
     - fabric_clk
     - 900 ps
     - 900 ps
     - southwest
   * - scan_in[7:0], scan_out[7:0]
     - core_clk
     - 64 ps
     - 64 ps
     - south
   * - scan_in[8], scan_out[8]
     - fabric_clk
     - 64 ps
     - 64 ps
     - south

The scan ports keep only 64 ps outside because the tester holds them still
while scan_en is low, and the rest of the period covers the wire to the far
slices. Every input is driven by a BUFx4_ASAP7_75t_L and every output drives
5 fF. Timing uses 5 % derates on cell and wire delays, 20 ps of setup
uncertainty and 10 ps of hold uncertainty.

rst_n and hresetn count from their clock's source edge with an input delay of
0 ps, because their bound ignores clock latency. Each must reach the
asynchronous pins of its reset synchronizers within 640 ps of the pin. Removal
is not checked, because the release is synchronized inside. In scan shift
every functional and scan port has 3,000 ps outside, and scan_en, test_mode,
rst_n and hresetn are held at 1.

The integrating level should time the boundary with the Liberty views of
Section 11. Their arcs count from the clk pin and include the engine's
insertion delay, so a flop that faces a port has the budget of the table
only when its clock arrives with the engine's mean register arrival. In the
slow and fast views of the base revision, made by ``make views-base`` at
commit 5f90a88 from the routed layout of run r15, host_tready rises 765.8 ps
(SS) and 468.1 ps (FF) after the clk edge, with a clock slew of 0 and the
smallest load of the tables (1.02 fF).

5 Reset Sequence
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

6 Bring-up Sequence
===================

The first start of a node goes through these steps:

1. Release the resets as in Section 5.
2. Read ID, which must return 0x5343_0001.
3. Write THRESHOLD_INIT, TARGET_COUNT, ESTIMATOR, PAIR_CAP and RANK (Section
   8). In the ECO revision write CREDIT_FLOOR too if a floor other than the
   reset value 2 is wanted.
4. Write the first tile number to TILE_START. At a first start every node of
   the group uses the same value.
5. Write CONTROL with tile_start_load set (0x1), or with clear_status as well
   (0x3) to clear the core_reset_seen bit of the power-on reset.
6. Poll STATUS until core_ready and started both read 1. host_tready can rise
   from then on, and the host must begin with beat 0 of the tile written in
   step 4.

Each write in steps 3 to 5 is held on the bus until the core has taken it, so
no read-back is needed. The fields are meant to stay unchanged while tiles
flow. CREDIT_FLOOR is the exception and may be changed at any time.

7 Restart After a Core Reset
============================

A core reset of one node stops its stream in the middle of a tile, and its
tile counters must then restart on a tile that its peers have not yet begun to
send. The peers' merges wait for the node meanwhile, so the group stalls until
the node restarts. The restart goes through these steps:

1. Hold the node's host stream. The next beat the host sends must be beat 0 of
   the restart tile.
2. After rst_n is released, read PEER0_TILE, PEER1_TILE and PEER2_TILE until
   bit 31 (seen) is 1 in each. A peer that has nothing more to send leaves
   seen at 0. Its tile is then agreed outside the engine, as when several
   nodes are reset together.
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
The register file keeps CREDIT_FLOOR across a core reset, and the reload
brings it back to the slices.

8 Rank Programming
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

9 Transport Assumptions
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
  its sparsify path through its credits and loses nothing. In the ECO
  revision the stall begins while CREDIT_FLOOR credits are still left.
* The dense consumer eventually asserts dense_tready and never waits for the
  engine to accept more host beats.
* The tile numbers of all four nodes stay within 2^17 - 1 of each other.

10 Scan
=======

The engine has full scan with nine chains, reached through scan_en,
test_mode, scan_in[8:0] and scan_out[8:0]. Chains 0 to 7 shift on clk and
chain 8 on hclk, and no chain mixes the two clocks. In shift both clocks run
at 10 ns with scan_en and test_mode at 1. test_mode only bypasses the reset
synchronizers, so that the tester drives rst_n and hresetn directly. The chain
lengths are reported by the flow. The ECO revision's new flops join the
existing chains.

11 Hand-off Views
=================

``make views`` builds the hand-off views of both revisions after the flow
and the layout ECO, and ``make views-base`` those of the base revision
alone. They go to build/views/REVISION/LEVEL, one folder for each of slice,
pair_switch and engine. Every view is generated from the repository and none
is committed. The files of a folder are listed in the table below, where
LEVEL stands for the level's name and CORNER for slow, typical or fast.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - File
     - Content
     - Used for
   * - LEVEL.gds
     - routed layout, for the engine with the slices and the pair switch,
       whose generated via cells carry the partition's name
     - GDS merge, DRC and LVS
   * - LEVEL.lef
     - abstract with size, signal and supply pins, and every occupied layer
       blocked whole
     - floorplan and routing of the integrating level
   * - LEVEL_CORNER.lib
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) or FF
       (0.77 V, 0 C), for the engine with its partitions' models included
     - timing of the integrating level, setup with slow, hold with slow and
       fast
   * - LEVEL.v
     - routed netlist with the scan chains stitched, for the engine with
       slice and pair_switch as instances
     - flat timing, gate-level simulation, equivalence
   * - LEVEL_CORNER.spef
     - extracted parasitics of the level's own nets
     - flat timing with the netlists
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - the level's constraints of each mode
     - flat timing and sign-off of the block
   * - manifest.txt
     - name, size and SHA-1 of every file
     - checking a delivered copy

Each timing model is made in a session of its own corner, because with
several corners loaded the fast model took the slow clock-to-output times.
It is made from the functional SDC without the set_driving_cell line, which
would count into every input arc where the integrating level gives the real
driver. The platform has one set of extraction rules, so the three SPEF
files hold the same parasitics, each extracted in its corner's session.

Flat timing of the engine reads the three netlists, the engine's SPEF, and
the slice's SPEF on each of u_slice_0 to u_slice_3 and the pair switch's on
u_pair_switch. The engine's SDC names no SRAM, so the 10 % derates of the
SRAM models are taken from the partitions' SDC of the same mode. Every SDC
sources the SDC procedures of the sign-off command, which define
at_mean_arrival, so those must be installed where the SDC is read. The SDC
must be read after the parasitics with the clocks propagated, so that the
budgets count from the built tree. The SRAM macros come with a
typical-corner model only, so the timing of paths through them is an
estimate at SS and FF.

The ECO revision's pair switch is the base one, and its folder holds the same
files. A view is made again when the content of its inputs changes, and a
delivered file is replaced only when its content differs, so the manifests of
two builds show which files changed.

On the routed layouts of run r15, ``make views-base FLOW_THREADS=2`` at
commit 5f90a88 took 97 s for the three levels, nine sessions of one corner
and three folders, which hold 1.5 GB. A second run with unchanged inputs
took 6 s. On the release build (Release Build Run), ``make views`` at 4
threads, started with ``-o`` on the layout targets that ``make signoff``
had built, wrote the six folders of both revisions, 11 files each and
2.9 GB in all, in 74 s.

12 Open Items
=============

The design is not signed off. The items in the table below are open, each
with the run that measured it. The release build is the layout that ``make
check`` built from a new clone of commit a8c7c52, on which ``make signoff``
at the same commit gave SIGNOFF PASS for all six configurations and ran the
project's scripts (Release Build Run, Section 1); its top is closed by the
scripted stage of Closure of the Top, Section 2.15.

.. list-table::
   :header-rows: 1
   :widths: 32 28 14 26

   * - Item
     - Measured
     - Limit
     - Run
   * - core-clock insertion
     - 669.1 ps at SS, at a pair switch register (ECO revision 670.8 ps)
     - 645 ps
     - make clock-tree-check, release build
   * - flat setup at SS, func
     - -2.43 ps at a host data input in OpenSTA (ECO revision -3.48 ps);
       sign-off of the top with its partitions as views meets every path
     - met
     - make flat-timing, release build

The top's setup and hold meet in sign-off in both revisions (base +2.85 /
+3.70 ps, ECO +3.83 / +3.88 ps). The host data inputs are bound by setup at
SS and hold at FF on the same paths, with about 3 ps of margin each in the
closure stage's own timing; an integration that could give them a few ps of
minimum outside delay would widen that margin. This is an observation from
the layout, not a new budget.
