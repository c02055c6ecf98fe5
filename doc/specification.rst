=========================
Scamper-ARE Specification
=========================

1 Design
========

Scamper-ARE is a top-k sparsified gradient allreduce engine for an 800G AI
training NIC. The NIC has two 800G ports and one engine per port, and this
block is one engine. It is built in ASAP7 and its core runs at 1.5625 GHz
(640 ps).

The host streams BF16 gradients on a 512-bit AXI4-Stream, 32 elements per
beat and one beat per cycle. Every element is added to its FP32
error-feedback residual, and the sum is selected when its magnitude reaches
the tile threshold. The selected index-value pairs leave on the egress port
toward three peer nodes, and the peers' pairs arrive on three peer ports. Each
slice merges its own pairs with the peers' pairs for its quarter of the tile,
sums equal indices in FP32, and reads the tile out as dense BF16 results. A
threshold estimator sets the threshold of later tiles from the magnitude
histograms of the slices, so that each tile yields about a programmed number
of pairs.

The sizing parameter LANES is the number of lanes per slice. It is a constant
in the design package (are_pkg) and is never overridden at an instance. Only
4 and 8 are legal, because the residual row-bank scheme of Section 7.1 has no
conflict-free read-to-write distance at 5, 6 or 7 lanes. The engine takes
4 x LANES elements per cycle. At 4 lanes a slice needs two cycles per host
beat, the engine is about a third smaller and it serves 400G. This revision is
written and built at LANES = 8 only, and every testbench runs at 8.

1.1 Hierarchy
-------------

The engine is hardened in three levels, listed in the table below. The level
names are also the module names and the names of the sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Level
     - Instances
     - Cells (estimate)
     - Macros per instance
   * - slice
     - u_slice_0 to u_slice_3, one master
     - 67,000
     - 16 fakeram_256x64 (single port, 256 x 64)
   * - pair_switch
     - u_pair_switch
     - 35,000
     - 16 fakeregfile_64x64 (two port, 64 x 64, one clock)
   * - engine
     - top
     - 25,000 own
     - four slices and the pair switch

The total is about 328,000 placed cells and 80 macros. Each level stays below
110,000 synthesized cells. Hold buffers on about 2,000 port inputs will add
several thousand cells to the top after synthesis. The late change of
Section 14 is built as the variant eco of each configuration, and the
unchanged design as the variant base.

1.2 Slice
---------

The slice contains the units in the table below, in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - sparsify lanes (LANES)
     - Residual read, BF16 to FP32 widening, FP32 add, magnitude compare with
       the tile threshold, residual write-back (zero when selected)
   * - residual banks
     - Eight fakeram_256x64 as two row banks of four columns (Section 7.1)
   * - magnitude histogram
     - Counts of the tile's sums by exponent bucket, sent to the estimator at
       the end of the tile
   * - pair compactor
     - Packs the selected lanes of a beat in lane order and applies the pair
       cap of the tile
   * - egress staging queue
     - Flip-flop FIFO that takes a whole compacted beat in one cycle and sends
       one word per cycle to the slice's egress buffer in the pair switch
   * - egress credit counter
     - Word credits for the egress buffer (Section 6.3)
   * - local queue
     - Flip-flop FIFO of the slice's own pairs for the merge, 128 words
   * - peer head queues
     - One 8-entry flip-flop FIFO per peer stream, filled from the pair
       switch under credits, so that the merge pops local flops only
   * - merge unit
     - Compares the four head offsets every cycle, pops and sums the equal
       heads (Section 5)
   * - accumulator banks
     - Eight fakeram_256x64 holding the 4,096 FP32 sums of the quarter tile,
       with a written-word bit for each of the 2,048 words
   * - dense readout
     - Reads the banks in offset order, rounds to BF16 and sends 8 elements
       per cycle to the top, with zero for every offset not written in the
       tile

The slice is split into two halves. sparsify_path holds the lanes, residual
banks, histogram, compactor, staging queue and credit counter. merge_path holds
the local queue, head queues, merge unit, accumulator banks and readout. The
compacted beat passes from the first to the second as up to LANES + 1 queue
words in one cycle, and merge_path reports the registered number of free local
queue entries back.

1.3 Pair Switch
---------------

The pair switch contains three peer unpackers, twelve peer FIFOs, four egress
buffers, the flit packer and the credit returns. Each peer FIFO and egress
buffer is a fakeregfile_64x64 (u_peer_fifo_P_S for peer P and slice S,
u_egress_buffer_S for slice S).

An unpacker takes one flit from its peer port and writes pair k of the flit,
in pair order, into the FIFO of the slice that owns it (index bits 4:3),
followed by one end marker for each end flag set in the flit header. The four
FIFOs are written in parallel, one word per FIFO per cycle, so a flit whose
pairs all belong to one slice takes up to 11 cycles to unpack (ten pairs and a
marker). Four flit buffers per peer absorb this.

The packer builds egress flits in tile order. It serves one egress tile TE at
a time and reads at most one word per cycle from each slice's egress buffer. A
pair of a later tile waits. An end marker of TE sets the slice's end flag in
the flit and ends that slice for TE. The flit closes when it holds 10 pairs or
when no word of TE is waiting, so a pair is never held back for later pairs.
When the four end flags of TE have been sent, TE advances by one. After a core
reset TE is taken from the tile number of the first word the packer reads.
All slices begin on the same tile, so any slice gives the same value.

1.4 Top
-------

The top contains the host ingress (port register and distribution to the four
slices), the dense assembly (four 128-bit slice streams into 512-bit beats),
the east port registers of the three peer ports and the egress port, the
threshold estimator, the AHB-Lite register file in the fabric clock domain,
the configuration bridge to the core domain, and reset control. Every
core-clock port has a register in the top. The dense and egress outputs each
have two output entries that take turns at the port, driven through a
select of the two: an entry loads only when it was empty at the start of the
cycle, so dense_tready and egress_tready move only the valid flags, the read
pointer and the credit, and never reach the 512 data flops or their clock
gates. Every signal that crosses a
partition boundary has one register stage in the top per direction, in
addition to the partition's own input and output registers.

2 Formats
=========

2.1 Tiles, Elements and Offsets
-------------------------------

A tile is 16,384 elements, carried in 512 host beats. Element e of a tile
maps onto the beats and slices as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - host beat that carries e
     - e[13:5]
   * - bits of e in the beat
     - 16 x e[4:0] + 15 down to 16 x e[4:0]
   * - slice that owns e
     - e[4:3]
   * - lane
     - e[2:0]
   * - offset within the slice's quarter tile
     - {e[13:5], e[2:0]} = 8 x beat + lane (12 bits)
   * - element from offset and slice s
     - {offset[11:3], s, offset[2:0]}

Each beat therefore gives every slice eight consecutive offsets. The port
formats of the host beat, the dense beat and the flit are given in the
interface specification.

2.2 Tile Numbers
----------------

A tile number is 18 bits and wraps modulo 2^18. Tile t1 is earlier than tile
t2 when the difference (t1 - t2) mod 2^18, read as a signed 18-bit number, is
negative, and later when it is positive. All tile numbers that meet in one
engine must lie within 2^17 - 1 of each other. The ingress tile counter, the
merge tile counters and the packer's egress tile count modulo 2^18.

2.3 Pairs and Queue Words
-------------------------

Pairs and end markers travel through the queues and FIFOs as the words in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Word
     - Bits
     - Layout
   * - pair
     - 48
     - index in 47:16, BF16 value in 15:0. The index is {tile[17:0], e[13:0]},
       so the tile sits in 47:30.
   * - queue word (pair)
     - 49
     - {0, pair}
   * - queue word (end marker)
     - 49
     - bit 48 set, tile in 47:30, all other bits zero
   * - local pair word
     - 50
     - {group_last, queue word}, where group_last marks the last word of a
       beat (the pair switch does not use it)

Every stream of words is in tile order, and within a tile in offset order. A
tile's words from one source end with that tile's end marker, which is sent
even when the tile has no pair.

3 Arithmetic
============

The reference model and the RTL must agree bit for bit on the rules of this
section.

3.1 Number Conversions
----------------------

A BF16 value is widened to FP32 by shifting it left by 16 bits. A BF16
subnormal (exponent 0, nonzero mantissa) is flushed to a zero of the same
sign.

FP32 addition (fp32_add) follows IEEE 754 binary32 with round to nearest even,
with these exceptions:

* a subnormal input is taken as a zero of the same sign,
* a result whose magnitude is below 2^-126 after rounding becomes a zero with
  the sign of the result, so x + (-x) = +0 and (-0) + (-0) = -0,
* a NaN input, or the sum of +inf and -inf, gives 0x7FC00000,
* an overflow gives an infinity of the result's sign.

fp32_add has three pipeline stages and an enable input. The sum of the
operands presented in the first of three enabled cycles appears on its
registered output after the third.

FP32 is rounded to BF16 (fp32_to_bf16) to nearest even on bit 16, with a carry
into the exponent as usual, so large values round to infinity. A NaN becomes
0x7FC0.

3.2 Selection and Residuals
---------------------------

Each lane adds the widened gradient to its residual to form the sum x. The
lane selects x when x[30:0] >= {threshold[14:0], 16'h0000}, an unsigned
compare of the magnitude bits. A NaN or infinity is therefore selected at any
threshold below 15'h7F80. The pair value is fp32_to_bf16(x). The residual
written back is +0 (32'h0) when x is selected and x otherwise.

The compactor keeps the selected lanes of each beat in lane order until the
count of the tile's pairs in this slice reaches pair_cap (0 to 63). A slice
with pair_cap 0 emits no pair. A lane that loses to the cap is not selected,
and its residual is written back as x, so error feedback carries it to a later
tile.

3.3 Histogram
-------------

Every sum of the tile is counted once, before the cap is applied, in bucket
clamp(E - hist_base, 0, 31), where E = x[30:23] read as unsigned and hist_base
is the 8-bit configuration field. A slice count is at most 4,096 (13 bits).
At the end of each tile a slice sends its 32 counts to the estimator, bucket 0
first.

3.4 Merge Sum
-------------

An offset merged in a tile has one to four BF16 values, one from each stream
that holds the offset. Each value is widened to FP32. The four streams carry
the ranks rank_local, rank_peer0, rank_peer1 and rank_peer2, which must be a
permutation of 0 to 3 (any other setting is undefined). With a[r] the value of
the stream of rank r, or absent, the sum is

* s01 = a[0] (+) a[1],
* s23 = a[2] (+) a[3],
* sum = s01 (+) s23,

where x (+) absent = x, absent (+) y = y, and otherwise (+) is fp32_add.
Every node programs the ranks so that the same source node has the same rank
on every node (integration notes, Section 8). The grouping is then the same
everywhere and all four nodes compute bit-identical sums.

The dense value of an offset is fp32_to_bf16 of its accumulated word when the
offset was merged in the tile, and 16'h0000 otherwise.

4 Threshold Estimator
=====================

The estimator turns the four slices' histograms of tile t into the threshold
of tile t + 2. Its configuration fields and reset values are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Reset
     - Use
   * - threshold_init[14:0]
     - 15'h3C00
     - threshold of the first two tiles and start value of the state
   * - target_count[14:0]
     - 252
     - programmed number of pairs per tile across the four slices
   * - smooth_shift[2:0]
     - 2
     - power-of-two coefficient of the average
   * - lower_window[3:0]
     - 4
     - consecutive low tiles before the threshold is lowered
   * - hist_base[7:0]
     - 8'h70
     - exponent of bucket 0

For each bucket b, H[b] is the sum of the four slices' counts (15 bits). The
candidate bucket cand_b is the largest b in 0 to 31 for which the sum of H[j]
over j >= b reaches target_count, or 0 when no bucket does. The candidate
threshold is cand = min(hist_base + cand_b, 254) << 7, a 15-bit pattern whose
exponent field is the bucket's exponent.

The state is the current threshold cur (15 bits) and the count of low tiles
low_run (4 bits). They start at cur = threshold_init and low_run = 0. With
diff = cand - cur as a signed 16-bit number, each tile updates them as
follows:

* When diff >= 0, cur becomes cur + (diff >>> smooth_shift) and low_run
  becomes 0.
* When diff < 0, low_run becomes min(low_run + 1, 15). If the new low_run is
  at least lower_window, cur becomes cur + (diff >>> smooth_shift).

The shift is arithmetic and rounds toward minus infinity. cur stays within
15 bits in both cases, because the step never passes cand. low_run is not
cleared when the threshold is lowered, so a run of low tiles keeps lowering it
every tile once the window is reached.

The update raises the threshold as a first-order average with a power-of-two
coefficient, as in "Architectural Optimization for Low Power in a
Reconfigurable UMTS Filter", Section IV. It lowers the threshold only after a
window of consecutive tiles below the target, as in the consecutive-sample
window of "A Dynamic Filter Architecture for Low Power Consumption",
Section III.

The threshold of tile t is threshold_init for the first two tiles after the
tile counters are loaded, and otherwise cur as it stood after the update from
tile t - 2. The host ingress holds beat 0 of tile t in the distribution until
that value is known, so the result never depends on gaps in the host stream.
The threshold travels to each slice with the ingress beats (threshold_value),
and a slice latches it with beat 0 of each tile. At the full rate tile t + 1
takes at least 512 cycles, far longer than the estimator needs for tile t, so
the hold costs no throughput.

5 Merge
=======

5.1 Stream Heads
----------------

The merge takes four streams: the local queue (stream 0) and the head queues
of peers 0 to 2 (streams 1 to 3). A word pushed into a queue in cycle c can be
the head in cycle c + 1 at the earliest, and a popped head is replaced in the
next cycle when the queue holds another word. The head of each stream is
compared with the slice's merge tile T at the queue output, outside the merge
decision, and classified as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Head
     - Treatment
   * - pair of T
     - valid, with its offset and value
   * - end marker of T
     - valid and ended. It is popped when the tile is done.
   * - word of a later tile
     - valid and ended for T. It stays as the head for the next tile.
   * - word of an earlier tile
     - not shown to the merge. It is removed at the end of the cycle and sets
       the slice's sticky stale-drop status bit.

A cycle that drops a stale head does not merge.

5.2 Cycle Rule
--------------

The merge decides once per cycle, and its output trace must equal the
reference model's cycle for cycle. A cycle goes ahead when every stream shows
a valid head and the downstream hold is low.

* If every head is ended, tile T is done. The end markers of T are popped,
  tile_done is asserted in the next cycle and T advances by one.
* Otherwise m is the smallest offset among the heads that are not ended.
  Every such head at offset m is popped in the same cycle, and in the next
  cycle the merge presents offset m, the mask of the popped streams and their
  values.

A tile whose four streams all begin with later-tile words is done without a
pop. Any restructuring of the merge decision must keep this trace, and each
restructuring is recorded in runs/ with its timing before and after.

5.3 Accumulation and Readout
----------------------------

The merge sum of Section 3.4 takes two levels of fp32_add, six cycles. The
accumulator macros have no write mask, so a word is always written whole. The
two offsets of one 64-bit word are combined in a register before the write,
and an offset of the word that has no sum in the tile is written as +0. A
written-word bit per word records that the word holds sums of the current
tile, so the first write of a tile needs no read and no clearing pass.

The readout reads the banks in offset order, eight offsets per cycle, and
clears each word's bit as it reads the word. A word whose bit is clear reads as
zero. At LANES = 8 the readout takes exactly 512 cycles per tile, one quarter
beat per cycle. The rules that let the readout and the merge share the banks
are given in Section 7.2.

6 Flow Control
==============

6.1 Buffer Sizes
----------------

The buffers and their sizes are listed in the table below, with the reason
for each size.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Buffer
     - Place
     - Depth
     - Reason
   * - peer FIFO (12)
     - pair switch
     - 64 words
     - one tile of one peer for one slice at the cap: 63 pairs and the end
       marker
   * - local queue
     - slice
     - 128 words
     - two tiles at the cap, 2 x (63 + 1), so the sparsify path never waits on
       the peers inside a tile
   * - egress buffer (4)
     - pair switch
     - 64 words
     - 64 word credits
   * - egress staging queue
     - slice
     - at least 57 words
     - every word the credits admit while it drains one word per cycle
       (Section 6.3)
   * - peer head queue (3)
     - slice
     - 8 words
     - covers the credit round trip of Section 6.2
   * - ingress buffer
     - slice
     - 8 quarter beats
     - covers the ingress credit loop (INGRESS_CREDITS)
   * - dense FIFO (4)
     - top
     - 8 quarter beats
     - covers the dense credit loop (DENSE_CREDITS)
   * - peer flit buffers
     - pair switch
     - 4 flits per peer
     - PEER_FLIT_CREDITS, absorbs the unpacking of one flit
   * - egress flit buffers
     - top
     - 4 flits
     - EGRESS_FLIT_CREDITS, absorbs egress_tready

The pair cap of 63 is what makes a whole tile of one stream fit in a 64-entry
FIFO. Every credit counter sits with the sender and starts at the receiver's
depth.

6.2 Credit Loops
----------------

A credit loop sustains one transfer per cycle only when its round trip, from
the cycle a credit is spent to the first cycle in which it can be spent again,
is at most the depth of the buffer. The ingress and dense loops must close
within their 8 entries, or the engine falls below 4 x LANES elements per
cycle. The peer head queue loop is counted in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of the peer head queue loop
     - Cycle
   * - merge pops a head, an entry is free
     - 0
   * - credit pulse at the slice output register
     - 1
   * - top boundary register
     - 2
   * - pair switch input register, FIFO read issued
     - 3
   * - FIFO read data
     - 4
   * - pair switch output register
     - 5
   * - top boundary register
     - 6
   * - slice input register, word pushed into the head queue
     - 7
   * - word can be the head and can be popped
     - 8

A longer peer loop costs throughput only in bursts, because a merge needs at
most 253 cycles per tile (252 distinct offsets and the tile end) against 512
cycles of host beats.

6.3 Egress Credits
------------------

The slice holds EGRESS_CREDITS = 64 word credits, one for each entry of its
egress buffer. The rules are these:

* A beat takes one credit for each pair it emits at the compaction stage. A
  beat without a pair takes none.
* The end marker of a tile takes a credit of its own.
* The last beat of a tile waits until the credits cover its pairs and the
  marker.
* The sparsify pipeline stalls as a whole while the beat at the compaction
  stage lacks the credits it needs, or while the local queue cannot take the
  compacted beat and a marker, counting the words already in flight.
* A credit returns each time the pair switch reads a word from the egress
  buffer (egress_credit_return).

The plan counted credits in beats of LANES words. With about ten cycles from
the spending of a credit to its return and only eight beat credits, a run of
beats that each select one pair held the host off (0.977 of full throughput in
the workload run), so the credits count words instead. The stall decision is
made a cycle ahead on a reservation for the beat due at compaction. A beat
that moves up from the adders reserves the pairs that the pair cap still
allows after the beat compacting ahead of it, at most LANES, and a held beat
reserves the pairs that its selection keeps. A last beat adds one word for its
marker. At beat 0 the cap is the configured PAIR_CAP, which the reservation
reads a cycle ahead and the compactor takes from a register one cycle later,
so that both use the same value. Once a slice has reached its cap in a
tile, its later beats need no credit except for the marker, so a burst of
pairs does not hold the host (32.0 elements per cycle in the pair_burst run
of commit dea9aa8, with every lane selected and PAIR_CAP 63). In the ECO
revision the same estimate is also held to the credit floor (Section 14).

The staging queue sends one word per cycle as soon as it holds one, because
the credits guarantee room in the egress buffer. Its worst case comes from
eight consecutive beats of LANES pairs. They bring 64 words in 8 cycles while
7 words leave, so the queue must hold at least 57 words at LANES = 8, and the
64 credits never admit more.

6.4 Deadlock Freedom
--------------------

The four nodes of a group cannot deadlock each other through their peer links.
The argument rests on three facts. Every stream is in tile order, the packer
sends no pair of tile t + 1 before all four end flags of tile t, and every
FIFO on a stream's path holds a whole tile of that stream.

Let t be the earliest tile that some merge has not finished. Every queue and
FIFO then holds only words of tile t or later, and on every path the words of
tile t come first. The sparsify path of tile t never waits on the merge,
because the local queue has room for tile t beside the unmerged words of tile
t. Each slice's egress buffer drains through the packer, which serves TE = t,
so its credits return. A peer FIFO takes the sender's whole tile t, so the
unpacker never blocks on tile t and the flit buffers drain. Every tile t word
therefore reaches every merge, and every merge finishes tile t. The host
ingress and the estimator depend on no merge.

This needs two things from outside the engine. The transport must deliver
each peer link independently and eventually accept egress flits, and the
dense consumer must eventually assert dense_tready without waiting for the
engine to accept more host beats.

7 Hazards
=========

7.1 Residual Row Banks
----------------------

The eight residual macros form two row banks of four columns. The row bank is
the beat number's parity within the slice, column k holds lanes 2k and 2k + 1,
and the word address is beat / 2. A beat reads four words from one row bank
and writes four words back to the same row bank later.

A read and a write meet on a single-port macro only when they address the same
row bank. The read-to-write distance in pipeline slots is odd, and the ingress
accepts beat b only in a slot whose parity matches b. The slot parity toggles
only in cycles in which the pipeline advances, and the pipeline stalls as a
whole, read and write stages together. A read and the write in the same cycle
therefore always address different row banks. A one-cycle gap in the host
stream costs two cycles, because the next beat waits for a slot of its parity.

At 5, 6 or 7 lanes a cycle covers parts of two beats and no odd distance
avoids a collision, which is why LANES is 4 or 8 only.

After a core reset each slice writes +0 to every residual word, which takes
256 cycles because both row banks are written together. The slice reports
status_ready when it has finished.

7.2 Accumulator Sharing
-----------------------

The readout of tile t and the merge of tile t + 1 share the accumulator banks
word by word, in both directions:

* The merge of tile t + 1 writes a word only after the readout of tile t has
  read it.
* The readout of tile t + 1 reads a word only when every head of the merge is
  beyond the word or ended, and no sum for the word is in the adders, the
  combining register, the write queue or a write waiting for its macro.

The second rule closes the case in which every head had passed a word while
its sum was still in the adder tree, and the readout sent the old value.
When the readout and a merge write want the same macro in one cycle, the
readout reads and the write waits in the write queue. Because the readout
follows the merge word by word, pairs at the last offsets of a tile delay the
readout by the merge latency only, not by a whole merge.

7.3 Tile Numbers at the Queue Outputs
-------------------------------------

Every pair and end marker carries its tile number, and the heads are
classified against the merge tile as in Section 5.1, with the signed rule of
Section 2.2. A head from a later tile ends its stream for the current tile,
and a head from an earlier tile is dropped and counted. The comparison is
modular, so tile 0 following tile 262,143 is later, not earlier.

After a core reset the tile counters restart at the tile_start value loaded by
the tile_start_load command, and host_tready stays low until that command has
arrived. A restarted node that picks a tile later than any tile its peers have
begun to send rejoins them at a tile boundary: the peers' merges see its
later-tile words as the end of its stream, and its own merges drop the peers'
older words.

8 Pipeline and Latency
======================

Latency is e - a clk cycles, where clk edge a accepts a host beat and e is the
first edge at which egress_tvalid is high with a flit that carries a pair of
that beat. It is specified without contention: no earlier pair waits in that
slice's egress path or in the packer, no peer traffic arrives, and
egress_tready is high. The limit is 20 cycles. The budget in the table below
leaves 2 cycles of margin.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - host port register (top)
     - 1
   * - distribution to the slice inputs (top, equal for all slices)
     - 2
   * - slice input register and residual read
     - 2
   * - FP32 add
     - 3
   * - compare and select
     - 1
   * - compaction into the egress staging queue
     - 2
   * - slice output register and channel to the pair switch
     - 2
   * - pair switch input, egress buffer write and read
     - 3
   * - flit packer
     - 1
   * - egress port register (top)
     - 1
   * - total
     - 18

The merge decision is the only loop that must close in one cycle. The
measured latency is recorded in runs/ and in the README.

9 Clocks, Modes and Resets
==========================

9.1 Clocks and Modes
--------------------

The engine has two clocks, listed in the table below. They are asynchronous to
each other. Setup uncertainty is 20 ps and hold uncertainty 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Clock
     - Port
     - Period (func)
     - Domain
   * - core_clk
     - clk
     - 640 ps
     - all data paths, both partitions, the core side of the bridge
   * - fabric_clk
     - hclk
     - 2.0 ns
     - AHB-Lite register file and the fabric side of the bridge

There are two modes. In func both clocks run at their periods above. In shift
both run at 10 ns with scan_en and test_mode at 1. Timing is closed at the
slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners
(FF, 0.77 V, 0 C) for hold.

The fabric clock hclk may stop while the core runs. The core and its ports go
on, and held writes and status transfers wait until hclk runs again.

9.2 Clock Crossing
------------------

The only crossings are between the AHB-Lite register file and the core
domain. The fabric holds a configuration vector of every read-write field and
the command bits. A transfer toggles a request bit, which is synchronized into
the core. The core captures the held vector and returns the request level as
its acknowledge, which is synchronized back. Status crosses the other way in
the same manner, continuously. The reload report and the core reset level
also cross to the fabric. Every crossing bit passes a two-flop synchronizer
(sync_cell).

Every crossing path has set_max_delay with -ignore_clock_latency, and no hold
check. The bound is 320 ps from the held configuration vector (config_hold_q)
and 640 ps on every other crossing path.

The bound of the held vector is derived from the core receiver. The vector
and the request toggle leave their registers on the same hclk edge. Let a be
the core edge at which the first stage of the request's synchronizer takes the
new level. The core loads the vector at edge a + 3 from the bits' own
synchronizers, whose first stages sample at edge a + 1. In the worst case the
request path is 0 ps and the toggle arrives just before edge a, so a bit must
arrive within one core period (640 ps) of the toggle, less the setup time of
its first stage and the clock skew between the registers involved. A bit path
of at most 320 ps leaves 320 ps for these. Setup of a flop at SS is below
30 ps, and the skew between two core registers of the top and between two
fabric registers is each within the 120 ps of the hierarchy (Section 11), so
at least 50 ps remain. Status is loaded the same way in the fabric, whose
period is 2 ns, so 640 ps leaves more than 1 ns there. The request,
acknowledge and reload toggles are each taken through one synchronizer and
need only a bound that keeps their delay within a receiving period.

9.3 Resets
----------

Each domain has an asynchronous active-low reset port (rst_n for the core,
hresetn for the fabric). Inside the top each passes a reset synchronizer with
asynchronous assertion and a two-flop synchronous release. rst_n also passes
a second synchronizer of the same kind, whose output clears host_tready and
the three peerN_tready at the first clk edge after rst_n falls, before the
registered reset reaches the port registers behind them. The partitions
receive an active-high synchronous rst that is registered in the top and again
at the partition input. All other flops have a synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset. Only control state,
valid bits and counters are reset.

The minimum reset lengths are given in the table below, each with its clock
running.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - What it must clear
   * - rst_n
     - 16 clk cycles
     - the reset synchronizer, the two register stages to the partitions,
       and the return of the partitions' status through the boundary
       registers
   * - hresetn
     - 8 hclk cycles
     - a configuration transfer in flight, which must reach the core and
       whose acknowledge must settle before the fabric sends its reset
       values. The round trip takes about four hclk cycles, and the first
       transfer after the reset starts at least ten hclk cycles after the
       last request edge.

A core reset alone returns every core-domain flop to its reset state and loses
the pairs and dense results in flight. The fabric registers keep their values.
After the release the core asks for a full reload of the configuration, and
the fabric sends every read-write field without command bits. The slices then
clear their residual banks, and host_tready stays low until the clearing has
finished and a tile_start_load has arrived after the reset. A CONTROL write
still held when the reset reaches the fabric is sent again after the reload,
so its command acts after the reset.

A fabric reset alone returns the register file to its reset values. The fabric
holds its request level while it is in reset, so a transfer in flight reaches
the core at most once and the core sees no false transfer. While the core is
also in reset, which the fabric sees through a synchronized copy of the core
reset, the request follows the synchronized acknowledge instead, because the
core restarts at level 0. The core takes no transfer in the first 31 clk
cycles after its release, which is longer than the copy and the last level it
lets through take to arrive, so a level copied in this way never acts as a
transfer. The fabric then sends the reset values to the core in full, after
the reload if the core took the old vector as its reload while the fabric was
in reset. The core keeps running and applies them like any other transfer.

A reset of either domain never leaves the two sides disagreeing. The behaviour
at the ports during and after each reset is given in the interface
specification.

10 Floorplan
============

10.1 Sizes
----------

The die is a 1.2:1 rectangle, wider than tall, and about 470 x 390 um before
synthesis. The sizes in this section use 0.14 um2 per cell and are estimates,
replaced by synthesized areas as the flow proceeds. The macro areas come from
the LEF sizes: fakeram_256x64 is 16.72 x 42.0 um (702.24 um2) and
fakeregfile_64x64 is 8.36 x 28.0 um (234.08 um2). Utilization counts standard
cells and macros over the core area of the partition. The partition sizes are
derived in the table below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Quantity
     - slice
     - pair_switch
   * - cells
     - 67,000 x 0.14 = 9,380 um2
     - 35,000 x 0.14 = 4,900 um2
   * - macros
     - 16 x 702.24 = 11,236 um2
     - 16 x 234.08 = 3,745 um2
   * - cells and macros
     - 20,616 um2
     - 8,645 um2
   * - target utilization
     - 62 %
     - 56 % (wire-bound)
   * - core area needed
     - 33,251 um2
     - 15,438 um2
   * - size chosen
     - 190 x 175 um = 33,250 um2
     - 43 x 362 um = 15,566 um2
   * - utilization at that size
     - 62.0 %
     - 55.5 %

A pair switch of 42 x 362 um would reach 56.9 %, above its target, hence the
43 um width. Its height is the slice array's, 175 + 12 + 175 = 362 um.

10.2 Regions
------------

The die is divided into the regions in the table below. Coordinates are in um
from the southwest corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Region
     - Contents
     - Extent (x, y)
   * - south strip
     - AHB-Lite register file, configuration bridge, reset control, clock
       entry
     - 0 to 510.1, 0 to 10
   * - west channel
     - clock trunk from the southwest corner
     - 0 to 12, 10 to 402.2
   * - slice array
     - 2 x 2 slices in R0, channels of 12 um between them
     - 12 to 434.4, 10 to 402.2
   * - pair switch
     - one column east of the slices, full array height
     - 446.4 to 489.9, 10 to 402
   * - east strip
     - peer and egress port registers
     - 489.9 to 510.1, 10 to 402
   * - north strip
     - host and dense port registers, distribution, dense assembly,
       threshold estimator
     - 0 to 510.1, 402.2 to 425.1

The slices sit at x 12 to 217.2 and 229.2 to 434.4, and at y 10 to 200.1 and
212.1 to 402.2. Every plain channel between partitions is 12 um. The regions
span 12 + 205.2 + 12 + 205.2 + 12 + 43.5 + 20.2 = 510.1 um by 10 + 392.2 +
22.9 = 425.1 um, a ratio of 1.2. The east strip is 20 um because the egress
port alone holds about 2,600 cells, and the north strip takes the rest of the
height that the ratio gives. The registers between the slices and the pair
switch stand in the channel before the pair switch and in the channel
between the slice rows.

10.3 Pins
---------

The pins of each level are placed on the edges given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Pins
     - Edge
   * - engine
     - host and dense ports
     - north
   * - engine
     - peer and egress ports
     - east
   * - engine
     - AHB-Lite, clk, rst_n, hclk, hresetn
     - southwest corner
   * - engine
     - scan_en, test_mode, scan_in, scan_out
     - south
   * - slice
     - ingress, threshold, histogram and dense pins
     - north
   * - slice
     - local pair, peer pair and egress credit pins
     - north end of the east edge
   * - slice
     - clk
     - middle of the west edge, no macro between the pin and the logic
   * - slice
     - rst, config, status and scan pins
     - south
   * - pair_switch
     - peer and egress pins
     - east
   * - pair_switch
     - slice pins
     - west, at the heights of the slices' pair pins, and north for the
       northwest slice

The southwest slice's pair traffic runs east in the channel between the slice
rows, and the northwest slice's in the north strip, because M7 is vertical and
M8 carries power. Distribution buses to the south row run down over the north
row on M7. The edges have ample tracks, as the estimates in the table below
show.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 20 16

   * - Edge
     - Pins
     - Length
     - Tracks (layer)
     - Use
   * - engine east (peer, egress)
     - 2,060
     - 390 um
     - 6,090 (M6)
     - 34 %
   * - engine north (host, dense)
     - 1,030
     - 470 um
     - 7,340 (M7)
     - 14 %
   * - pair_switch east
     - 2,060
     - 362 um
     - 7,540 (M4)
     - 27 %
   * - slice north
     - 292
     - 190 um
     - 3,950 (M5)
     - 7 %

10.4 Macros
-----------

The macros stay unrotated (R0, MX, MY or R180), because their M4 pins must
stay on vertical edges. In a slice they stand in mirrored pairs whose pin
edges face a common channel with the logic they serve, the residual banks next
to the lanes and the accumulator banks next to the merge unit. In the pair
switch each peer FIFO is placed between its peer pins and its slice, and each
egress buffer between its slice and the egress pins.

10.5 Layers
-----------

Partitions route signals and supplies on M1 to M6 and have their supply pins
on M6. The top routes signals on M1 to M7. M8 and M9 carry power only.

11 Clock Tree
=============

Core-clock insertion is at most 645 ps from the clk pin. Skew is at most
120 ps across the hierarchy and 60 ps within a partition.

The clock enters at the southwest corner, far from most slice flops. A trunk
of five buffers (BUFx16f, LVT) runs up the west channel and along the channel
between the slice rows to a root at the centroid of the four slice clock pins,
at (120.6, 206.1). From the root an H-tree feeds the slices: a west and an
east branch buffer in the row channel, and in the column channels one leg
buffer level with each slice pin. The pair switch pin, at the middle of its
west edge, is fed on from the east branch by two buffers along the row
channel. The trunk and H-tree wires are routed on M6 and M7 at twice the
width and spacing, and every other clock net above the leaves on M6 and M7,
because M5 wires cost about 50 ps for every 100 um.

The north and east strips hold most of the top's port registers, 600 to
900 um of wire from the clk pin by way of the channels, because the pair
switch covers the full array height and M8 carries power. Built from the
root, their tree took 450 ps below the root. Each strip is therefore fed by a
spine of its own straight from the pin: the north spine leaves the trunk
below the row channel, runs up the west channel and along the north strip,
and the east spine runs along the south strip and up the east strip. Each
spine has a tap at the middle of every quarter of its strip, 70 um between
buffers, on the same wires as the trunk. The registers of each strip quarter
hang on its tap, and the tree builder grows a tree from every tap and from the
root, which keeps the top's remaining registers. A tree built from the pin
with the partitions as sinks ran along the south strip and back through the
channels, 24 levels and 900 ps deep, so the partitions are left out of the
builder's step and fed by the H-tree.

A clock gate hangs on the tap or the root that its registers are nearest,
since those may lie far from the gate. The pair switch's own tree is deeper
than a slice's, so the slice legs are padded until the slices' registers are
no earlier than the pair switch's. Then the root's tree, every tap's tree
and the partitions are balanced: each group more than 5 ps ahead of the
latest gets buffers in front of its first cell until it meets that group.
The balance is made at the fast corner, on the mean of early and late
arrivals, which the partitions' views give too. The spines are long wires,
whose delay the corners share, while the partitions' trees are mostly cells,
so strips balanced at SS come late at FF, where hold binds the port paths. The core-clock port registers on the north
and east edges are held within 30 ps of their mean arrival. Each input port
register takes its pin with no gate in front of it: a gate's delay grows
faster from FF to SS than a buffer's, and with the valid qualified in front
of its register, the window between setup at SS and hold at FF closed on
host_tvalid in sign-off. The host ingress and the peer ports register
tvalid as it stands and qualify it one register later with the ready and
the reset of the same cycle, so a beat still counts exactly when tvalid and
tready were both high outside reset, in the same cycle as before. The script is
flow/engine/clock_tree.tcl, and the measured insertion and skew are recorded
in runs/closure.rst.

12 Power
========

The IR-drop limit of 3 % per rail is divided between the levels, because their
drops add: 1 % inside a partition and 2 % at the top. At the slow corner's
0.63 V this is 6.3 mV and 12.6 mV. The analysis uses 4 mW for each
fakeram_256x64 and 1.5 mW for each fakeregfile_64x64. The macro power
densities are derived in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Macro power
     - Area
     - Density
   * - slice
     - 16 x 4 mW = 64 mW
     - 0.03325 mm2
     - 1.92 W/mm2
   * - pair_switch
     - 16 x 1.5 mW = 24 mW
     - 0.01557 mm2
     - 1.54 W/mm2
   * - engine, all macros
     - 280 mW
     - 0.1833 mm2
     - 1.53 W/mm2

The slice macros alone draw about 1.9 W/mm2 over the slice area, so the top
needs a dense M8 and M9 mesh and bump sites on M9 near every slice. The
partitions connect to it through their M6 supply pins. With each slice at
its measured 166.5 mW (4.3 W/mm2) the top's grid is: M7 straps of 0.544 um
every 10.8 um, with a grid of their own over each partition that sets a
VSS strap on the middle of its supply pins and a VDD strap 0.744 um to
either side; M8 and M9 straps of 1.8 um every 5.6 um, a third of each layer
for each rail; and one VDD and one VSS bump site every 40 um in both
directions, VSS offset by 20 um, each a 16 um pad over the M9 straps of its
rail. The measured drop is recorded in runs/closure.rst.

SLVT cells are at most 25 % of the cells at every level. LVT is the primary
library and is used for the flops and the clock tree, with RVT and SLVT beside
it.

The SRAM macros have a typical-corner abstract model only (0.7 V, 25 C), so
every timing and power figure that rests on them is an estimate.

13 Scan and Clock Gating
========================

The design has full scan. The engine has nine chains. Chains 0 to 7 are on
core_clk and chain 8 is on fabric_clk, and no chain mixes the two clocks. A
slice has four chains and the pair switch two. The top chain c = 2k + j
(k = 0 to 3, j = 0 or 1) is stitched as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chain
     - Clock
     - Path from scan_in[c] to scan_out[c]
   * - 0, 1, 4 to 7
     - core
     - u_slice_k chains 2j and 2j + 1, top flops
   * - 2, 3
     - core
     - u_slice_1 chains 2j and 2j + 1, u_pair_switch chain j, top flops
   * - 8
     - fabric
     - top flops of the fabric domain

The flow stitches the partitions' chains and inserts the top's own flops in
front of scan_out, and in the RTL every partition drives its scan_out to zero.
The pair switch chains follow u_slice_1, its neighbour, because a chain from
u_slice_0 crossed the die and missed the functional-mode clock by 68 ps in the
top placement.
No chain ends on the first stage of a synchronizer. This keeps a captured
metastable value one shift away from a scan output. The scan_en net is
buffered as a tree, since it reaches every scan flop and every clock gate.

Every clock gate is an ICGx1_ASAP7_75t_L behind the clock_gate wrapper, and
scan_en drives its test enable. Wide register groups with a common enable are
gated. test_mode does nothing but bypass the reset synchronizers, so that the
tester controls the resets in shift.

14 Late Change
==============

14.1 Function
-------------

The late change adds the 3-bit AHB-Lite field CREDIT_FLOOR (reset value 2),
reserved in the base revision. With the change a slice's sparsify pipeline
stalls while its egress credit count is below the field, as well as when the
beat at the compaction stage lacks its credits, and the residual write of the
stalled beat is held with the rest of the pipeline. A field value of 0 acts as
1, because the count can never fall below zero and a beat must never enter
without room. Each slice gains three input pins, config_credit_floor[2:0], on
its west edge 1 to 6 um above the clock pin, where the base layout keeps free
tracks for them next to the other configuration pins. What is seen
at the register and the slice ports is given in the interface specification,
Section 5.4.

14.2 RTL
--------

The change is kept as a patch on the frozen RTL (eco/credit_floor.patch),
which the Makefile applies to a copy. The units that change are listed in the
table below with their new flops.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Change
     - New flops
   * - ahb_regfile
     - CREDIT_FLOOR at word address 0x08 with reset value 2. The range of
       core-domain fields whose writes are held now ends at 0x08.
     - 3
   * - config_bridge
     - The field in bits 81:79 of the configuration vector, which crosses bit
       by bit through sync_cells as before. The core copy resets to 2.
     - 12 (3 held, 6 synchronizer, 3 core)
   * - engine
     - One register per slice on the way to config_credit_floor, as for every
       other slice field
     - 12
   * - slice
     - config_credit_floor[2:0] and its input register
     - 3 per slice
   * - sparsify_path
     - The floor compare in the advance decision
     - none

The sparsify path decides advance_q a cycle ahead (Section 6.3). In core
cycle c it forms the credit estimate E(c) = C(c) + R(c) - W(c), where C is
the registered credit count, R is 1 while a credit return stands in the
slice's input register, and W is the reservation of a beat compacting in c
(Section 6.3): for a beat that moved up from the adders, the pairs that the
cap allowed after the beat ahead of it, at most LANES (at beat 0 the
configured cap, at most LANES), and for a beat that was held, its kept pairs
(at beat 0 its selected lanes, at most the configured cap), in both cases
plus one on a last beat. E(c) never exceeds C(c + 1) and
equals it when no beat compacts in c. The base revision lets the pipeline
advance in c + 1 when E(c) covers the words of the beat due at compaction and
the local queue has room. The ECO revision adds E(c) >= max(F(c), 1), where
F(c) is the field in the slice's input register in cycle c. The floor is thus
compared with the estimate, not with the registered count, in the cycle
before the advance, which gives three properties:

* the pipeline never advances in a cycle whose registered count is below the
  floor,
* a stall that the estimate alone causes lasts one cycle at most, because a
  held cycle compacts nothing and its estimate is exact,
* a pipeline that the floor holds goes on in the first cycle whose registered
  count reaches the floor.

The whole pipeline, the residual write at position 7 included, moves on
advance_q alone, so the floor holds the residual write of the beat ahead of
the held one with no logic of its own, and the slot parity rule of Section 7.1
still holds. max(F, 1) is two gates on the input register's outputs, and its
compare with the estimate stands beside the base compare, so the decision
gains one input and no arithmetic. If the bridge takes a transfer at the end
of core cycle c, the decision of cycle c + 3 is the first to use its value.

Synthesis of the patched copy gave the top's own logic 89 cells and 27
registers more than the base (36,244 cells with the partitions as black
boxes), and the slice 3 registers more, while the whole slice came out 324
cells smaller because synthesis maps it afresh (runs/credit_floor_eco.rst).
The count that the 300-cell limit applies to is that of the layout ECO.

14.3 Layout
-----------

Floorplan, macros, routing layers, clock tree and all other pins are frozen,
and at most 300 cells per partition may be added or moved. New flops join
existing clock leaves and scan chains. The base layout therefore carries spare
cells in every partition and in the top from its first placement. The change
is a script on the routed databases, proved equivalent to the changed RTL and
signed off again. The change awaits the transport owner's approval of early
credit return, so both revisions are delivered.

15 Verification Figures
=======================

The top testbench serves every level. Its workload run prints
FIGURE elements_per_cycle X, the accepted host elements over the cycles from
the first to the last accepted beat of whole tiles, and FIGURE lanes N. Its
latency run, without contention as in Section 8, prints FIGURE latency_cycles
N, the largest latency measured. The sign-off limits require
elements_per_cycle / (4 x lanes) of at least 0.999, lanes from 4 to 8, and
latency_cycles of at most 20.

The ECO revision runs the same testbench from the patched copy. Its
credit floor runs are part of the egress_block and resets runs, and its
workload run uses the highest floor, 7.

The merge unit has its own testbench, which replays the input timing of the
reference model's trace cases and compares the output trace cycle for cycle.
Every reset, stall and backpressure case of this specification is a testbench
case. Measured figures are recorded in runs/ and in the README.

16 RTL Freeze
=============

The RTL is frozen at commit c44a66d. The last changes before the freeze came
from the first routed layouts and their netlist runs: the pair switch's entry
clock gates open from a registered room flag (commit c622354), and the dense
last flags are reset (commit c44a66d). Coverage of the frozen RTL by the
testbench is 99.7 % of lines and 99.3 % of branches at the top, 99.8 % and
99.7 % in the slice, and 100 % in the pair switch (coverage check of commit
9b0b13e). After the freeze an RTL change needs a reason from a report, a
review or a failing test, which its commit and a record in runs/ give.
