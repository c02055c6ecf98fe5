=========================
Scamper-ARE Design Review
=========================

The table below keeps the faults that the design reviews found, each with a
worked failing case, its fix and the testbench run or flow check that covers
it. DR-1 to DR-13 come from the review of the architecture before design
work, R2-1 to R2-5 from a second review of the revised design, R3-1 from
the first simulation of the whole engine, R4-1 to R4-4 from the first
routed layouts and R4-5 and R4-6 from the first sign-off of the top, whose
changes to the plan were worked through the same way.
The results of the runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The merge's peer heads sat in the pair switch behind boundary
       registers and a macro read, so each peer pop showed the next head 4 to
       7 cycles later. At the pair cap the 189 peer pops of a tile took 819
       to 1,323 cycles against 512, and throughput fell to about 0.63.
     - Peer head queues of 8 flip-flop entries in the slice, refilled under
       credits that cover the round trip. The merge pops local flops only.
     - engine_tb +test=workload with three peers at the pair cap, judged by
       the throughput figure. Merge unit testbench (merge_unit_tb) on every
       trace case in tests/cases/.
   * - DR-2
     - high
     - Compaction makes up to 8 pairs per cycle and the egress buffer took
       one. With egress_tready low until 63 of 64 entries were used, the next
       beat selected 8 pairs and 7 were lost after their residuals had been
       zeroed. A queued burst also pushed a later pair beyond 20 cycles.
     - Egress staging queue that takes a whole beat per cycle. Credits
       counted in beats and taken at the compaction stage. Latency defined
       without contention.
     - engine_tb +test=egress_block, with egress_tready low for a whole tile
       and then beats that select every lane. engine_tb +test=latency.
   * - DR-3
     - high
     - A packer that never holds pairs sent a tile t + 1 flit of one slice
       before the tile t tail of another. At the receiving node two peer
       FIFOs filled crosswise and two merges waited on each other's links.
     - The egress stream is tile-ordered. No tile t + 1 pair leaves before
       the four end flags of tile t.
     - engine_tb +test=tile_order, with one slice's pairs at the end of each
       tile and the peer FIFOs near full.
   * - DR-4
     - high
     - A core reset of one node at beat 300 restarted its tile counter while
       its peers stayed in tile t. Its merges paired its tile k with their
       tile t + k, and the peers added its new pairs into tile t.
     - Tile numbers on every pair and end marker, checked at the queue
       outputs. A later-tile head ends the stream, and an earlier-tile head
       is dropped and counted. The restart tile is programmed before
       host_tready rises.
     - engine_tb +test=core_reset, a core reset alone in mid-traffic with the
       peers streaming on.
   * - DR-5
     - medium
     - The threshold from tile t reached tile t + 1 after a host gap longer
       than the estimator latency and tile t + 2 otherwise, so the same
       gradients gave different pairs.
     - The estimate from tile t applies at beat 0 of tile t + 2. The first
       two tiles use threshold_init.
     - engine_tb +test=threshold_gaps, idle gaps of several lengths between
       tiles, compared with the model.
   * - DR-6
     - medium
     - At 7 lanes a cycle reads parts of two beats, and every odd
       read-to-write distance puts a read and a write on one single-port
       macro. At 5 and 6 lanes a one-cycle gap collides for several cycles.
     - LANES is 4 or 8 only.
     - Synthesis at the package constant LANES = 8, and every testbench run
       at that value.
   * - DR-7
     - medium
     - With a toggle crossing, a reset of one domain alone left the core on
       reset values while the register read back the programmed value, or
       loaded reset values in the middle of a tile, depending on the parity
       of earlier writes.
     - Full configuration reload after a core reset, a defined start state
       after a fabric reset, and AHB-Lite writes held until acknowledged.
     - engine_tb +test=resets, each reset alone, in mid-traffic and in each
       cycle of a crossing transfer, followed by an access in the first cycle
       after the reset.
   * - DR-8
     - medium
     - In the ECO revision a credit floor of 0 never stalled, so a beat
       entered with no room and its pairs were lost.
     - A floor of 0 acts as 1.
     - engine_tb +test=egress_block on the ECO revision, every floor value
       on both sides of the credit count and floors 0 and 1 on an empty
       pipeline at a count of 0; slice_unit_tb on the ECO revision; the model
       tests (tests/test_model.py).
   * - DR-9
     - medium
     - The readout takes exactly 512 cycles per tile at 8 lanes. Had the
       readout of tile t + 1 waited for the whole merge of tile t + 1, pairs
       at the last offsets would have cost up to 220 cycles.
     - Readout and merge follow each other word by word in both directions,
       and the readout has priority on a macro.
     - engine_tb +test=last_offsets, pairs at the last offsets of
       consecutive tiles, judged by the throughput figure.
   * - DR-10
     - medium
     - With the slot parity taken from the clock, a one-cycle stall made
       beat 12 read bank 0 while beat 6 was written there, for six cycles.
     - The slot parity toggles only when the pipeline advances, and the
       pipeline stalls as a whole.
     - engine_tb +test=stalls, stalls of odd lengths with an assertion that
       no macro sees a read and a write in one cycle.
   * - DR-11
     - medium
     - A clock root at the die center put the west slice pins 762 um from the
       corner pin, about 330 ps before the slices' own 300 ps, against the
       645 ps cap. M7 is vertical, so no horizontal trunk could cross the
       slices.
     - Trunk up the west channel to a root at the centroid of the slice clock
       pins, vertical runs on M7 and horizontal runs on M6 and M4 in the
       channels, about 230 ps to every slice pin.
     - make clock-tree-check on flat timing (runs/closure.rst, Sections 2.5
       and 2.16): skew across the hierarchy 80.9 ps at SS, insertion
       669.1 ps against 645 ps, open in signoff/pending.
   * - DR-12
     - medium
     - Pair pins on the east edges of the west slices left about 410 nets
       that had to cross the east slices with no horizontal top layer.
     - Pair pins at the north end of each slice's east edge. The southwest
       slice's traffic uses the middle channel and the northwest slice's the
       north strip.
     - Top global route and detailed route (runs/top_layout.rst): the top
       routes with no router violation, and its global route leaves 0.4 %
       of the die above capacity, at the north strip.
   * - DR-13
     - low
     - A pair switch of 42 x 362 um is at 56.9 % utilization, above its
       56 % target.
     - 43 x 362 um, 55.5 %.
     - make floorplan-check and make targets-utilization in CI: 56.2 % at
       the floorplan.
   * - R2-1
     - high
     - Each node summed the streams in its own port order. The same four
       values met in different groupings on different nodes, so the nodes'
       sums could differ in the last bit and their replicas drifted apart.
     - Rank-ordered grouping (rank 0 plus rank 1) plus (rank 2 plus rank 3),
       with the ranks set in the RANK register so that every node gives the
       same rank to the same source node.
     - engine_tb +test=ranks. Four-node agreement in the model tests
       (tests/test_model.py).
   * - R2-2
     - high
     - A node reset a second time restarted on the tile_start of its first
       start, earlier than its peers' tile. The peers dropped everything it
       sent as stale, and it merged every tile without their pairs.
     - The restart tile is programmed after every core reset, host_tready
       stays low until a tile_start_load has arrived, and PEERn_TILE shows
       the peers' tiles for the choice.
     - engine_tb +test=core_reset.
   * - R2-3
     - high
     - The end marker took a word of the egress buffer without a credit. A
       last beat with 8 pairs took the last credit, and its marker overflowed
       the egress buffer.
     - The end marker takes a credit of its own, and the last beat waits for
       room for its pairs and the marker.
     - engine_tb +test=egress_block.
   * - R2-4
     - high
     - Tile numbers were compared as unsigned values. At the wrap from
       262,143 to 0, every head of tile 0 looked earlier than the merge tile
       and was dropped as stale.
     - Earlier and later are decided by the signed 18-bit difference modulo
       2^18.
     - engine_tb +test=tile_wrap.
   * - R2-5
     - high
     - The readout of a tile read a word once every head had passed it,
       while the word's sum was still in the adder tree or the write queue,
       and the dense beat showed zero instead of the sum.
     - The readout reads a word only when every head is beyond it and no sum
       for it is in the adders, the combining register, the write queue or a
       pending write.
     - engine_tb +test=readout_race.
   * - R3-1
     - high
     - Egress credits counted in beats of LANES words, eight of them, with a
       round trip of about ten cycles. In tiles where most beats select one
       pair the host was held off, and the workload run measured 31.25
       elements per cycle, 0.977 of 32.
     - Credits count egress buffer words (64). A beat takes one credit for
       each pair and one for the end marker, and every word read returns
       one.
     - engine_tb +test=workload (32.0 elements per cycle after the change).
   * - R4-1
     - high
     - The pair switch's peer entry clock gates were enabled by peer*_valid.
       A gate is clocked about 150 ps ahead of its 490 registers, and the
       port leaves 256 ps inside, so the routed path missed setup by 85 ps
       at SS.
     - The gate of the write slot opens whenever its entry is free, from a
       registered room flag, and a free entry takes idle data that nothing
       reads.
     - Routed pair switch timing (runs/first_routing.rst); engine_tb runs
       with peer traffic at every level; equivalence of the routed netlist.
   * - R4-2
     - medium
     - Each peer data pin of the pair switch feeds four gated entries whose
       clocks lie up to 30 ps from the mean arrival. Hold padding on the
       1,500 pins took about 200 ps and left setup at -17 ps with 256 ps
       inside.
     - The pair switch port budget is split evenly, 320 ps on each side of
       the boundary. The top's flop and channel wire keep 320 ps.
     - Routed pair switch timing; sign-off slack of the pair switch; flat
       timing of the top.
   * - R4-3
     - medium
     - The top's egress port holds about 2,600 cells, two and a half times a
       peer port. In a 10 um east strip its quarter overflowed, the cells
       went round the south end of the pair switch, and global routing could
       not finish there.
     - East strip 20 um and north strip 23 um, a die of 510.12 x 425.1 um
       (1.2 : 1). The top's east pins stand level with the pair switch's
       quarters, so the flit buses cross the strip straight.
     - Top global and detailed route (runs/top_layout.rst).
   * - R4-4
     - high
     - The tree builder, given the partitions as sinks and the clk pin at the
       southwest corner, built 24 levels and 900 ps of insertion, above the
       645 ps cap, because the partitions cover most of the die.
     - The partitions are fed by a trunk up the west channel to a root at
       the centroid of the slice clock pins and an H-tree in the channels,
       on M6 and M7 at twice the width, and the builder clocks only the top's
       own registers, from the root.
     - The project's insertion and skew check on flat timing
       (runs/top_layout.rst).
   * - R4-5
     - high
     - The top's egress_tready and dense_tready enabled the clock gates of
       the output rows. The gates are clocked ahead of their registers, and
       the ready budget counts from the registers' mean arrival, so the
       routed top missed setup by 86 ps at SS (sign-off -88.8 ps).
     - Two output entries take turns at the port, each loaded only when it
       was empty at the start of the cycle, so ready moves only the valid
       flags, the read pointer and the credit, and the port is driven
       through a select of the two entries. The east ports get their own
       copies of the last reset stage.
     - engine_tb at every level; routed top timing and sign-off slack
       (runs/closure.rst); equivalence of the routed netlist.
   * - R4-6
     - medium
     - Built from the root, the tree of the top's own registers took 450 ps
       below the root to reach the north and east strips, and the
       insertion reached 704 ps against the 645 ps cap.
     - The north and east strips are fed by spines from the pin with a tap
       every quarter strip, the builder grows a tree from every tap, and
       the taps, the root and the partitions are balanced by padding at the
       fast corner.
     - The project's insertion and skew check on flat timing
       (runs/closure.rst).

Two risks were noted without a failing case. Hold buffers on about 2,000 port
inputs will add several thousand cells to the top, and the slice macros alone
draw about 1.9 W/mm2, so the top's 2 % share of the IR drop needs a dense M8
and M9 mesh.

The following weaknesses were found during implementation and are not fixed
in this revision:

* A clear_status command held across a core reset is sent again after the
  reload and clears the core_reset_seen bit that the reset has just set.
  Software should rely on STATUS.started = 0 after a core reset.
* The group_last bit of the local pair word is no longer used by the pair
  switch since credits count words.
* The sparsify path reserves worst-case local queue room for a beat that moves
  up from the adders, so a full two-tile backlog of peer pairs can stall it for
  a few cycles near the end of a tile.
* The pair switch status outputs (peer tiles) follow the flits three cycles
  later than the first revision did.
