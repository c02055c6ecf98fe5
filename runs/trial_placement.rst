=======================================
Trial Netlist Placement Runs
=======================================

1 First Placement
=================

Every level was synthesized at full size at 640 ps and placed on its
floorplan, with scan flops swapped in, clock gates, spare cells, 5 % OCV
derates and 20 ps setup uncertainty, ideal clocks, at the slow corner. The
first placements missed the target of -32 ps at every level.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Level
     - WNS (ps)
     - Worst path
   * - slice
     - -76.5
     - local queue read pointer to prefetch word (128-way read mux), then
       fp32_add stage 1, accumulator written-word read (512-way mux), merge
       floor (placement at commit 95b57f1)
   * - pair_switch
     - -107.6
     - unpacker pop loop: write pointer, head mux, ten-pair priority chain,
       pop, pointer copies (placement at commit 6182c03)
   * - engine
     - -83.1
     - scan wire u_slice_0/scan_out[3] to u_pair_switch/scan_in[1] across
       the die; dense_tready fanning out to 512 load selects (-82 ps);
       host ingress skid select with a fanout of about 500 (-28 ps)
       (placement at commit 618520a)

2 Fixes
=======

The fixes were made in the RTL at the cause, one commit each, and each
commit message gives its path and the slack before and after.

* slice: per-operand alignment and a trailing-zero sticky in fp32_add,
  balanced leading-zero count, head filter classes from precomputed tile
  compares, local queue read mux with per-bank row pointer copies and
  precomputed counter sums, written-word read from a row copy, and the merge
  floor compared straight from the registers (runs/merge_restructuring.rst).
* pair_switch: slice decode inside each flit entry with one-hot head selects,
  registered peer FIFO full terms, an egress buffer that keeps its own view of
  the stage count, and status taken two cycles after the write.
* engine: the dense and egress output rows behind four clock gates each, so
  dense_tready reaches four gate enables instead of 512 selects, per-64-bit
  copies of the host ingress skid select, a 40 fF load on the partition
  outputs so that their drivers are sized for the channel wire, and the pair
  switch scan chains fed from u_slice_1 instead of u_slice_0.

3 Results
=========

The table below gives the placed slack after the fixes. Hold is not repaired
at placement and is not judged here.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Run
   * - slice
     - -27.2
     - -568
     - placement at commit 91e09b9
   * - pair_switch
     - -18.4
     - -182
     - placement at commit 618520a
   * - engine
     - -68.0
     - -307
     - placement with commit ac59957, before the scan chain change

The engine then still missed by 42.9 ps in the CI run of commit 940bc4e:
global placement put the dense output registers of slices 2 and 3 next to
their FIFOs in the middle channel, up to 285 um from their north-edge pins,
and repair strung buffers along the wire against the 300 ps output budget. A
hook after global placement (flow/engine/after_global_place.tcl) now moves
each dense output register to its pin, and detailed placement legalizes it.
In the CI run of commit 86ea513 every level meets setup at placement: slice
+14.8 ps, pair switch +18.4 ps and engine +21.2 ps (runs/README.rst). Placement moved slack by 30 to 40 ps between runs of
nearly equal RTL, so a level within a few picoseconds of the target can miss
it in the next run.
