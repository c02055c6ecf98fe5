===================================
Scamper-ARE Interface Specification
===================================

1 Engine Ports
==============

The engine (module engine) has the ports in the table below. Every core-clock
port has a register in the top: inputs are captured in a flop first and
outputs are driven from a flop, so no port has a combinational path to
another port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 640 ps
   * - rst_n
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - hclk
     - in
     - 1
     -
     - fabric clock, 2.0 ns, asynchronous to clk
   * - hresetn
     - in
     - 1
     -
     - fabric reset, asynchronous, active low
   * - host_tvalid, host_tlast
     - in
     - 1
     - clk
     - host gradient stream
   * - host_tdata
     - in
     - 512
     - clk
     - 32 BF16 gradients (Section 3.1)
   * - host_tready
     - out
     - 1
     - clk
     -
   * - dense_tvalid, dense_tlast
     - out
     - 1
     - clk
     - dense result stream
   * - dense_tdata
     - out
     - 512
     - clk
     - 32 BF16 results (Section 3.2)
   * - dense_tready
     - in
     - 1
     - clk
     -
   * - peerN_tvalid, peerN_tlast (N = 0, 1, 2)
     - in
     - 1
     - clk
     - flits from peer N
   * - peerN_tdata
     - in
     - 512
     - clk
     - flit (Section 3.3)
   * - peerN_tready
     - out
     - 1
     - clk
     -
   * - egress_tvalid, egress_tlast
     - out
     - 1
     - clk
     - flits to the transport, which sends them to the three peers
   * - egress_tdata
     - out
     - 512
     - clk
     - flit (Section 3.3)
   * - egress_tready
     - in
     - 1
     - clk
     -
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - hclk
     - AHB-Lite slave
   * - ahb_haddr
     - in
     - 32
     - hclk
     - bits 7:2 decoded
   * - ahb_htrans
     - in
     - 2
     - hclk
     -
   * - ahb_hsize
     - in
     - 3
     - hclk
     - not decoded
   * - ahb_hwdata
     - in
     - 32
     - hclk
     -
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1
     - hclk
     - hresp is always OKAY
   * - ahb_hrdata
     - out
     - 32
     - hclk
     -
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - scan_in, scan_out
     - in, out
     - 9
     -
     - chains 0 to 7 on clk, chain 8 on hclk

2 Stream Handshakes
===================

The host, dense, peer and egress ports are AXI4-Stream ports. A beat or flit
is transferred at a rising clk edge at which tvalid and tready are both high.
Once the engine asserts dense_tvalid or egress_tvalid, it holds tvalid, tdata
and tlast unchanged until the transfer, unless a core reset withdraws them.
The sources of host and peer data must do the same, except that a source may
withdraw tvalid when a core reset begins. The engine's tready outputs come from
flops and never depend on tvalid in the same cycle.

The meaning of tlast on each port is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - tlast
   * - host
     - Expected on beat 511 of each tile. The engine counts beats itself and
       uses host_tlast only to check that it matches the beat position
       (STATUS.tlast_error, Section 5.3).
   * - dense
     - Asserted on beat 511 of each tile.
   * - egress
     - Asserted on the flit that carries the last of the four end flags of a
       tile.
   * - peer
     - Not used. The end flags in the flit header end a tile.

host_tready is low while the core is in reset, and afterwards until
STATUS.core_ready and STATUS.started are both 1. It can also fall in any cycle
of normal operation, for ingress credits, for the threshold of a new tile and
for the slot parity of the residual banks. peerN_tready is low while the core
is in reset. It can rise as soon as the partitions have left reset, before any
tile_start_load, so that STATUS can show the peers' tiles. dense_tvalid and
egress_tvalid are low while the core is in reset.

3 Beat and Flit Formats
=======================

3.1 Host Beat
-------------

A host beat carries 32 BF16 gradients. Element j of the beat (j = 0 to 31) is
in host_tdata[16j+15:16j]. Beat k of tile t carries elements 32k to 32k + 31.
Bits 128s+127:128s go to slice s, so each slice receives eight consecutive
elements of every beat.

3.2 Dense Beat
--------------

A dense beat uses the element order of the host beat. Tiles leave in order,
each as exactly 512 beats. Element j of beat k of tile t is the BF16 rounding
of the merged sum of element 32k + j, or 16'h0000 when no stream held that
element in the tile. The first dense tile after a tile_start_load is the tile
loaded.

3.3 Flit
--------

Egress and peer flits have the same format, shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Bits
     - Field
     - Meaning
   * - 511:506
     - zero
     -
   * - 505:502
     - end_flags[3:0]
     - bit 502 + s set: end of the tile for slice s
   * - 501:484
     - tile[17:0]
     - tile of every pair and end flag in the flit
   * - 483:480
     - count[3:0]
     - number of pairs, 0 to 10
   * - 48k+47:48k
     - pair k
     - for k below count, zero for the unused slots up to bit 479

A pair is 48 bits. Its index {tile[17:0], e[13:0]} is in bits 47:16, so the
tile sits in bits 47:30 of the pair, and its BF16 value is in bits 15:0. The
pair belongs to slice e[4:3].

The engine keeps these rules on egress, and a peer's flits must keep them too:

* Every pair in a flit belongs to the header's tile.
* An end flag of slice s follows every pair of slice s in the same flit.
* The pairs of one slice keep their index order across flits. Pairs of
  different slices may interleave in any order.
* No pair of tile t + 1 is sent before all four end flags of tile t.
* A flit with count 0 and no end flag is never sent.

4 AHB-Lite Register Port
========================

The register port is an AHB-Lite slave on hclk with 32-bit registers. A
transfer starts when ahb_hsel, ahb_hready and ahb_htrans[1] (NONSEQ or SEQ)
are high. Only haddr[7:2] is decoded, so the map repeats every 256 bytes.
Every transfer size acts as a 32-bit transfer. ahb_hresp is always OKAY.

A read never waits. Its data is driven in the first cycle of the data phase
with ahb_hreadyout high. A read returns the fabric-side copy of the register,
which for a read-write register is the value last written.

A write to a core-domain register (CONTROL, the read-write registers, and
CREDIT_FLOOR in the ECO revision) holds its data phase with ahb_hreadyout low
until the core has acknowledged the transfer that carries it. This holds for
every such write, whatever its value. The fabric copy takes the new value at
the end of the first cycle of the data phase. At the specified clocks a held
write takes at most 12 hclk cycles, or 24 when it waits behind the transfer of
the reset values. A write that meets a core reset also waits for the reset and
the reload. A write to a read-only, reserved or unmapped address
changes nothing and does not wait. Bits outside the fields are ignored on
write and read as 0.

5 Registers
===========

5.1 Register Map
----------------

The registers are listed in the table below. RW registers hold configuration,
CMD is a write-only command register, and RO registers hold status copied from
the core. Unmapped offsets read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5343_0001
     - engine identifier
   * - 0x04
     - CONTROL
     - CMD
     - 0x0000_0000
     - [0] tile_start_load, [1] clear_status, reads 0
   * - 0x08
     - TILE_START
     - RW
     - 0x0000_0000
     - [17:0] tile_start
   * - 0x0C
     - THRESHOLD_INIT
     - RW
     - 0x0000_3C00
     - [14:0] threshold_init
   * - 0x10
     - TARGET_COUNT
     - RW
     - 0x0000_00FC
     - [14:0] target_count (252)
   * - 0x14
     - ESTIMATOR
     - RW
     - 0x0070_0402
     - [2:0] smooth_shift, [11:8] lower_window, [23:16] hist_base
   * - 0x18
     - PAIR_CAP
     - RW
     - 0x0000_003F
     - [5:0] pair_cap (63)
   * - 0x1C
     - RANK
     - RW
     - 0x0302_0100
     - [1:0] local, [9:8] peer0, [17:16] peer1, [25:24] peer2
   * - 0x20
     - CREDIT_FLOOR
     - RW (ECO), reserved (base)
     - 0x0000_0002 (ECO), 0 (base)
     - [2:0] credit_floor
   * - 0x40
     - STATUS
     - RO
     - 0x0000_0000
     - Section 5.3
   * - 0x44
     - CURRENT_TILE
     - RO
     - 0x0000_0000
     - [17:0] tile of the next host beat
   * - 0x48
     - CURRENT_THRESHOLD
     - RO
     - 0x0000_0000
     - [14:0] estimator state cur
   * - 0x4C
     - PEER0_TILE
     - RO
     - 0x0000_0000
     - [17:0] tile of the last flit from peer 0, [31] seen
   * - 0x50
     - PEER1_TILE
     - RO
     - 0x0000_0000
     - same for peer 1
   * - 0x54
     - PEER2_TILE
     - RO
     - 0x0000_0000
     - same for peer 2

The reset value of an RO register is the value of its fabric copy after a
fabric reset. It holds until the first status transfer from the core arrives,
after which the register shows the core's state. After a core reset the core
reports CURRENT_THRESHOLD = 0x3C00 and STATUS.core_reset_seen = 1.

5.2 Configuration Fields
------------------------

The configuration fields act in the core as described in the table below. The
arithmetic that uses them is given in the specification, Sections 3 and 4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Use
   * - tile_start_load
     - Writing 1 loads the ingress tile counter, the merge tile counters and
       the estimator from tile_start, and sets STATUS.started. Tiles
       tile_start and tile_start + 1 use threshold_init. The command is
       ignored while STATUS.started is 1. When it arrives before the residual
       banks are cleared, it is kept and carried out when they are. A kept
       command uses the tile_start and threshold_init that the core held
       when the command arrived.
   * - clear_status
     - Writing 1 clears the sticky STATUS bits (core_reset_seen, stale_drop,
       tlast_error).
   * - tile_start
     - First tile after a tile_start_load. Used only by that command.
   * - threshold_init, target_count, smooth_shift, lower_window, hist_base
     - Threshold estimator and histogram.
   * - pair_cap
     - Most pairs per slice and tile, 0 to 63.
   * - local, peer0, peer1, peer2
     - Rank of each stream in the merge sum. The four must be a permutation of
       0 to 3.
   * - credit_floor
     - ECO revision only. The sparsify pipeline of each slice stalls while the
       slice's egress credit count is below this value. A value of 0 acts as
       1 (Section 5.4).

A field takes effect in the core in the cycle after the core captures its
transfer. The fields are meant to be written before tile_start_load. A change
while tiles are in flight takes effect at no defined point of the tile in
progress, except for credit_floor, whose timing Section 5.4 gives.

5.3 Status Fields
-----------------

The STATUS bits are listed in the table below. Bits 31:9 and 3 read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - core_ready
     - Every slice has cleared its residual banks since the last core reset.
       Reads 0 while a configuration reload is pending.
   * - 1
     - started
     - A tile_start_load has been carried out since the last core reset.
       Reads 0 while a configuration reload is pending.
   * - 2
     - core_reset_seen
     - Sticky. Set by a core reset, cleared by clear_status.
   * - 7:4
     - stale_drop[3:0]
     - Sticky. Bit 4 + s is set when slice s drops a head from an earlier
       tile.
   * - 8
     - tlast_error
     - Sticky. Set when host_tlast differs from the beat position, that is,
       high on a beat other than beat 511 or low on beat 511.

PEERn_TILE bit 31 is set when a flit has arrived on peer n since the last core
reset, and bits 17:0 hold the tile of the last such flit.

5.4 Credit Floor
----------------

In the ECO revision every slice holds its sparsify pipeline while its egress
credit count is below the floor F = max(credit_floor, 1), in addition to the
stalls of the base revision. A field value of 0 therefore acts as 1. In the
base revision CREDIT_FLOOR is reserved, reads 0 and ignores writes.

A slice's credit count is 64 after a core reset. It falls by one for every
pair and end marker that the compaction stage takes, and rises by one for
every credit returned on egress_credit_return, so it is 64 less the words
taken whose credit has not come back. The rules below hold at every slice,
where F for the advance of cycle c + 1 is taken from the slice's input
register in cycle c.

* The sparsify pipeline never advances in a cycle in which the slice's
  registered credit count is below F. The beat at the compaction stage, every
  beat behind it and the residual write-back of the beat ahead of it wait
  together. No pair, residual, histogram count or credit is lost or repeated,
  so every output equals that of an engine that never stalled.
* A pipeline that the floor alone holds goes on in the first cycle in which
  the registered count reaches F.
* The decision is made a cycle ahead on an estimate that never exceeds the
  count (specification, Section 14), so after a beat has left the compaction
  stage the floor can hold the pipeline for one cycle in which the count
  already reaches F, and never for longer.

Under the base rule a beat that moves up to the compaction stage needs
min(LANES, P) credits, where P is the pair cap left after the beat ahead of
it (PAIR_CAP at beat 0), and a held beat needs its kept pairs. Either needs
one more on beat 511. The floor binds wherever it is above that need, for
example in every beat of a tile after its slice has reached the pair cap.

A held slice keeps up to six beats in its pipeline besides those that have
compacted. Behind them the slice's 8 ingress buffer entries and the 2 entries
of the host port's skid buffer fill, so host_tready falls before the host port
has accepted 16 beats after the oldest beat held in the pipeline.

The rules refer to the registers in the table below, named as in the RTL of
the ECO revision, with s the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Content
   * - u_ahb_regfile.credit_floor_q
     - the field in the register file, reset value 2
   * - u_config_bridge.core_config_q[81:79]
     - the core copy, reset value 2 at a core reset
   * - slice_credit_floor_q[s]
     - the top's register on the way to slice s, no reset
   * - u_slice_s.credit_floor_q
     - the slice's input register, no reset
   * - u_slice_s.u_sparsify_path.u_credit_counter.credits_q
     - the registered credit count
   * - u_slice_s.u_sparsify_path.advance_q
     - 1 in every cycle in which the sparsify pipeline advances

A write of CREDIT_FLOOR is held like every write to a core-domain register
(Section 4). If the core takes the transfer at the end of core cycle c, which
is when core_config_q loads it, every slice decides the advance of cycle
c + 4 on the new value, because the value passes the top's register and the
slice's input register first. At the specified clocks this is before
ahb_hreadyout rises, so the floor of a completed write acts in every slice.
The field may be changed while tiles are in flight. A held beat then goes on,
or a moving pipeline is held, from that cycle on, and no data is lost.

A read returns the value last written in bits 2:0 and 0 in bits 31:3. After a
core reset the slices use 2 until the reload brings the register's value. The
two registers on the way to a slice follow the core copy every cycle, so each
slice holds 2 within two cycles of the core copy's reset, before the
partitions leave reset. No host beat can enter a slice before the reload,
because host_tready waits for a tile_start_load, which the core takes only
after the reload. The value used before the reload is therefore not seen at
the ports. A fabric reset returns the register to 2 and sends it to the core
with the other reset values, so the slices use 2 without a write.

6 Slice Ports
=============

The slice (module slice) has the ports in the table below. All are synchronous
to clk, and every one is registered inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 61

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     -
   * - rst
     - in
     - 1
     - synchronous reset, active high
   * - scan_en
     - in
     - 1
     -
   * - scan_in, scan_out
     - in, out
     - 4
     - driven to zero in the RTL, stitched in the flow
   * - config_pair_cap
     - in
     - 6
     -
   * - config_hist_base
     - in
     - 8
     -
   * - config_rank
     - in
     - 8
     - {rank_peer2, rank_peer1, rank_peer0, rank_local}
   * - config_tile_start
     - in
     - 18
     -
   * - config_tile_load
     - in
     - 1
     - one-cycle pulse that loads both tile counters, only while idle
   * - config_clear_status
     - in
     - 1
     - one-cycle pulse that clears status_stale_drop
   * - config_credit_floor
     - in
     - 3
     - ECO revision only, the field credit_floor (Section 5.4)
   * - status_ready
     - out
     - 1
     - residual clearing after reset has finished
   * - status_stale_drop
     - out
     - 1
     - sticky, a head from an earlier tile was dropped
   * - status_merge_tile
     - out
     - 18
     - tile the merge is working on
   * - ingress_valid
     - in
     - 1
     - one quarter beat (the slice's 8 elements)
   * - ingress_data
     - in
     - 128
     - lane l in bits 16l+15:16l
   * - ingress_last
     - in
     - 1
     - beat 511 of the tile
   * - threshold_value
     - in
     - 15
     - valid with ingress_valid, latched with beat 0
   * - ingress_credit
     - out
     - 1
     - pulse, one of the 8 ingress buffer entries freed
   * - histogram_valid
     - out
     - 1
     - 32 words per tile, bucket 0 first, not necessarily in consecutive
       cycles
   * - histogram_count
     - out
     - 13
     -
   * - histogram_last
     - out
     - 1
     - with bucket 31
   * - dense_valid
     - out
     - 1
     - one quarter dense beat (8 BF16)
   * - dense_data
     - out
     - 128
     - lane l in bits 16l+15:16l
   * - dense_last
     - out
     - 1
     - with the tile's last quarter beat
   * - dense_credit
     - in
     - 1
     - pulse, one of the 8 top dense FIFO entries freed
   * - local_pair_valid
     - out
     - 1
     - one word per cycle to the slice's egress buffer
   * - local_pair_data
     - out
     - 50
     - {group_last, end, pair[47:0]}
   * - egress_credit_return
     - in
     - 1
     - pulse, one word credit returned (a word left the egress buffer)
   * - peer_pair_valid
     - in
     - 3
     - one bit per peer stream p
   * - peer_pair_data
     - in
     - 147
     - stream p in bits 49p+48:49p, {end, pair[47:0]}
   * - peer_pair_credit
     - out
     - 3
     - pulse, one of the 8 head queue entries of stream p freed

7 Pair Switch Ports
===================

The pair switch (module pair_switch) has the ports in the table below. All are
synchronous to clk.

.. list-table::
   :header-rows: 1
   :widths: 28 7 8 57

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst, scan_en
     - in
     - 1
     - rst is synchronous, active high
   * - scan_in, scan_out
     - in, out
     - 2
     - driven to zero in the RTL, stitched in the flow
   * - config_clear_status
     - in
     - 1
     - no effect in this revision
   * - status_peer_tile
     - out
     - 54
     - peer p in bits 18p+17:18p, tile of the last flit from peer p
   * - status_peer_seen
     - out
     - 3
     - a flit has arrived on peer p since reset
   * - peerN_valid, peerN_last (N = 0, 1, 2)
     - in
     - 1
     - peerN_last is not used
   * - peerN_data
     - in
     - 512
     - flit
   * - peerN_credit
     - out
     - 1
     - pulse, one of the 4 flit buffers of peer N freed
   * - egress_valid, egress_last
     - out
     - 1
     -
   * - egress_data
     - out
     - 512
     - flit
   * - egress_credit
     - in
     - 1
     - pulse from the top, one of its 4 egress flit buffers freed
   * - sliceS_local_valid (S = 0 to 3)
     - in
     - 1
     -
   * - sliceS_local_data
     - in
     - 50
     - {group_last, end, pair[47:0]}
   * - sliceS_egress_credit
     - out
     - 1
     - pulse, a word was read from egress buffer S
   * - sliceS_peer_valid
     - out
     - 3
     - one bit per peer stream
   * - sliceS_peer_data
     - out
     - 147
     - stream p in bits 49p+48:49p, {end, pair[47:0]}
   * - sliceS_peer_credit
     - in
     - 3
     - pulse, one head queue entry of stream p freed in slice S

8 Clock Crossing
================

Configuration and status cross between hclk and clk as whole vectors. The
fabric holds every read-write field and the command bits, and a transfer
passes the held vector to the core, where it is captured at once. Status
crosses back the same way, continuously, so every read of the RO registers
returns values from one core cycle. STATUS.started is set in the same core
cycle in which CURRENT_TILE and CURRENT_THRESHOLD take the loaded values. At
the specified clocks a status change in the core reaches the fabric copy within
12 hclk cycles.

The rules seen at the register port are these:

* A write to a core-domain register completes only when the core has taken
  it. A later transfer can therefore never overtake it.
* A command acts on the field values of every write that completed before it.
* A read never waits and returns the fabric copy, also while a transfer or a
  reload is in flight.
* The reload after a core reset carries every field and no command.

9 Resets
========

Each reset must last at least the length in the table below, with its clock
running. The two resets can be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Ends
   * - rst_n
     - 16 clk cycles
     - when the partitions leave reset, about five clk cycles after the
       release (reset synchronizer and two register stages)
   * - hresetn
     - 8 hclk cycles
     - on the third rising hclk edge after the release

A transfer is not accepted by logic that is in reset. The AHB-Lite master
must keep htrans IDLE while hresetn is low and until the fabric reset has
ended. Within three hclk cycles of hresetn falling, ahb_hreadyout is high and
ahb_hrdata is 0, and both stay so while the fabric is in reset.

9.1 Core Reset Alone
--------------------

Within three clk cycles of rst_n falling, host_tready and peerN_tready go low
and dense_tvalid and egress_tvalid go low. Pairs, flits and dense beats in
flight are lost, and so is every queue, FIFO and counter of the core. The
peers see this node's stream stop in the middle of a tile.

The register file keeps its values. While the reload is pending,
STATUS.core_ready, STATUS.started and the seen bit of every PEERn_TILE read 0,
and the other RO fields keep their last values until the core sends status
again. Once the core's status after the reset has arrived, CURRENT_TILE reads
0 until a tile_start_load, and PEERn_TILE reads 0 until a flit arrives on
peer n. After the release the
core takes a full reload of the configuration, so the fields in the core
equal the register file again. The peer ports then accept flits and
PEERn_TILE shows the peers' tiles. The slices clear their residual banks in
256 cycles, after which STATUS.core_ready rises. host_tready rises only when
a tile_start_load has also been carried out after the reset, and STATUS then
reads core_ready = 1, started = 1 and core_reset_seen = 1.

9.2 Fabric Reset Alone
----------------------

The register file returns to the reset values of Section 5.1, and the RO
registers read their reset values until the first status transfer arrives.
The core keeps running and its ports are not affected. When the fabric reset
ends, the fabric sends its reset values to the core in full, with no command,
and a write issued meanwhile is held until that transfer and its own have
been acknowledged. The core then works with the reset values until they are
written again. In the ECO revision these include CREDIT_FLOOR = 2, which a
slice held at a higher floor then applies at once.

10 Concurrent Requests
======================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - AHB-Lite write to TILE_START while a tile_start_load write is held
     - The TILE_START write waits for the held write, so the command loads
       the old tile_start.
   * - tile_start_load and clear_status in one CONTROL write
     - Both act in the same core cycle. They touch different state, so their
       order is free.
   * - Read of STATUS or another RO register while a transfer is in flight
     - The read does not wait and returns the last complete status vector.
   * - Read of a RW register while a reload is in flight
     - The read returns the fabric copy.
   * - clear_status in the same cycle as a new stale drop or tlast error
     - Set wins, and the bit reads 1.
   * - tile_start_load while STATUS.started is 1
     - Ignored.
   * - tile_start_load before the residual banks are cleared
     - Kept and carried out when clearing ends. A second one meanwhile has no
       further effect.
   * - CONTROL write held when a core reset reaches the fabric
     - The write is sent again after the reload, so its command acts after
       the reset. A clear_status sent that way clears the core_reset_seen bit
       set by that reset.
   * - CONTROL write acknowledged just before a core reset
     - The command acted before the reset, and the reset undoes it. Near the
       assertion of rst_n either this outcome or the one above occurs.
   * - RW field written during a core reset
     - Never lost, because the reload carries every field.
   * - CREDIT_FLOOR write while a slice is held at the floor (ECO)
     - The held beat goes on from the fourth core cycle after the core takes
       the write, if the new floor is at most the credit count.
   * - CREDIT_FLOOR raised above the credit count of a moving slice (ECO)
     - The pipeline is held from the fourth core cycle after the core takes
       the write, with the residual write of the beat ahead of the
       compaction stage, until credits come back.
   * - Transfer to the core in flight when the fabric is reset
     - The core receives either the vector in flight or nothing, and then the
       reset values. A command in that vector may act.
   * - Residual read and write-back in one cycle
     - Never on the same macro, because of the slot parity rule.
   * - Dense readout and merge write on one accumulator macro
     - The readout reads and the write waits.
   * - Write and read of one register file address in one cycle
     - The read returns the old word. No FIFO reads an entry in the cycle it
       is written.
   * - Equal offsets at several merge heads
     - Summed into one output in one cycle.
   * - Merge head from an earlier tile
     - Dropped in that cycle, and no merge happens in that cycle.
   * - Words of several slices waiting in the packer
     - Up to one word per slice enters the flit per cycle. The order of the
       slices within a flit is free.
