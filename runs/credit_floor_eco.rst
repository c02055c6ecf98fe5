=================================
Credit Floor ECO Revision on RTL
=================================

1 Change
========

The late change (specification, Section 14) was written as a patch on the
frozen RTL and testbench (eco/credit_floor.patch) and checked on RTL at every
level. No layout of the eco revision was built. The figures below come from
the sign-off command with ``-D variant=eco`` on the patch of commit a6171b7,
run with 2 cores, and from synthesis of the patched copy
(``make synth-LEVEL VARIANT=eco FLOW_THREADS=2``).

2 Function Checks
=================

The sign-off checks of the eco revision are listed in the table below,
beside the base figures of the README.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - engine
     - slice
     - pair_switch
   * - bench
     - 16 of 16 items
     - 15 of 15 items
     - 15 of 15 items
   * - elements_per_cycle, latency_cycles
     - 32.0, 20
     - 32.0, 20
     - 32.0, 20
   * - lines, branches
     - 99.8 %, 99.4 % (base 99.7 %, 99.3 %)
     - 99.8 %, 99.7 % (base 99.8 %, 99.7 %)
     - 100 %, 100 % (base 100 %)
   * - mutants, all and control
     - 96.7 %, 90 % (base 93.3 %, 85 %)
     - 90 %, 90 % (base 90 %, 90 %)
     - 86.7 %, 95 % (base 86.7 %, 95 %)

The bench runs took 23.3 s of simulation together, against 21.7 s for the
base, and the base bench still passes unchanged on the base sources (16 of
16 items, commit b48af24). The workload run of the eco revision runs at the
highest floor, 7, and keeps 32.0 elements per cycle; last_offsets keeps the
same at the reset value 2.

The survivors lie in base logic that the change does not touch, and are of
the kinds that the base draws left: in the slice and the top the merge floor
of the merge unit, two histogram compares, a constant of the pair compactor
and the stage enables of the merge adder's fp32_add, which only save power;
in the pair switch a marker bit that no port shows, resets of registers whose
inputs are already 0, and an egress buffer read enable. The slice and pair
switch scores equal the base ones. No mutant of the draw fell on the floor logic, so the floor
tests were also run against seven mutants planted by hand, one run each of
egress_block, resets, workload and latency. The table below gives the
outcome.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Mutant
     - Outcome
   * - floor compare removed
     - egress_block and resets fail (floor 7 at 6 credits went through)
   * - floor 0 acting as 0
     - egress_block fails (held after 15 host beats, not 10)
   * - compare > instead of >=
     - egress_block and resets fail (floor 7 at 7 credits held)
   * - bit 2 of the floor dropped
     - egress_block and resets fail (floor 7 at 6 credits went through)
   * - read of bit 0 lost
     - egress_block, resets and workload fail on the read back
   * - write not held on the bus
     - egress_block fails (a CREDIT_FLOOR write took 4 cycles)
   * - core copy resetting to 0
     - not caught

The core copy's reset value is used only between a core reset and its
reload, while the slices clear their residual banks and no beat can enter,
so no test can see it.

3 Size
======

The synthesized cells and registers of both revisions are compared in the
table below. The top's own logic was synthesized with the partitions as black
boxes and without their timing views, because the eco views come from the
layout ECO.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Base cells
     - Eco cells
     - Base registers
     - Eco registers
   * - slice
     - 67,502
     - 67,178
     - 21,575
     - 21,578
   * - engine (own)
     - 36,155
     - 36,244
     - 18,179
     - 18,206

The 27 new registers of the top are the fabric field, its held copy, its
synchronizers, the core copy and one register per slice. The slice came out
324 cells smaller because synthesis maps it afresh, so the count that the
300-cell limit applies to is that of the layout ECO.

4 Not Run
=========

Layouts, equivalence, gate-level simulation, timing and the rest of sign-off
of the eco revision were not run. The top's eco synthesis with the partitions'
timing views waits for the views of the layout ECOs.
