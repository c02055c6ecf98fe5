=========================
Trial Synthesis and LANES
=========================

1 Run
=====

Each level was synthesized at full size against its functional SDC at
640 ps, with the slow-corner LVT, RVT and SLVT libraries and registers kept by
name (make synth-LEVEL, run of 21:04 on the RTL of that hour, before the
timing fixes of runs/trial_placement.rst). The engine reads the slice and pair
switch as black boxes. Cell counts include the clock gates and the macros,
and exclude the scan swap, which happens after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - Level
     - Cells
     - Estimate
     - Flops
     - SLVT
     - Macros
   * - slice
     - 67,050
     - 67,000
     - 21,575
     - 10.6 %
     - 16
   * - pair_switch
     - 25,920
     - 35,000
     - 9,833
     - 9.3 %
     - 16
   * - engine (own)
     - 38,059
     - 25,000
     - 18,107
     - 3.3 %
     - 4 + 1 blocks

The whole engine comes to 4 x 67,050 + 25,920 + 38,059 = 332,179 synthesized
cells and 80 macros, against the estimate of about 328,000.

2 LANES
=======

LANES = 8 gives a slice of 67,050 cells, 0.1 % from the estimate of 67,000.
LANES = 4 would halve the lanes of the sparsify path, which synthesized alone
at about 30,000 cells, so the slice would move far below the estimate. LANES
therefore stays at 8. LANES = 4 was not synthesized.

3 Off the Estimates
===================

The pair switch is 26 % under its estimate: its FIFOs and buffers are
register files, and the flit buffers hold 4 flits for each peer. The top's own
logic is 52 % over its estimate of 25,000 cells. Most of it is storage that
the plan asks for: the dense FIFOs (4 x 8 x 129 bits) and their output rows
are about 5,700 flops, the 512-bit boundary and port registers of the east
ports about 5,600, and the host port, skid and two distribution stages about
2,600. No function was padded or cut. Every level is below the sign-off limit
of 1.5 times its planned size and below 110,000 cells.
