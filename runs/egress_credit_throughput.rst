==================================
Egress Credit Throughput Run
==================================

1 Failing Run
=============

The first run of the engine testbench against the whole RTL (sign-off bench
check, commit 5d76fb1 with the working tree of that hour) failed its
throughput goal in two runs. Every egress pair and dense value matched the
reference, so the fault was one of rate, not of function.

.. code-block:: text

   fail run/test=workload: throughput 31.25 elements per cycle (0.977 of 32)
   fail run/test=last_offsets: throughput 31.3030 elements per cycle is below 0.999 of 32

2 Diagnosis
===========

The host was held off 69 to 74 cycles in 3,072 beats, always in beats 20 to
130 of a tile, where error feedback makes most beats select a pair until the
pair cap is reached. With only slice 0 selecting one pair in every beat the
host lost 3 cycles in every 13 beats, and selecting in every second beat cost
nothing. A slice held 8 beat credits, one for each 8 words of its egress
buffer, and a credit took about ten cycles to come back: compaction, the slice
output register, the top's boundary register, the pair switch input register,
the egress buffer, the packer, and the same registers back. A run of one-pair
beats therefore spent the 8 credits faster than they returned, although the
egress buffer was nearly empty.

3 Fix
=====

Credits now count egress buffer words (64). A beat takes one credit for each
pair and one for a tile's end marker, and the pair switch returns a credit
for every word it reads. The room rule is unchanged: the words in the staging
queue, on the link and in the egress buffer never exceed 64. The reference
model, its credit tests and both unit testbenches were changed with the RTL.

4 Results
=========

The table below compares the sign-off bench check before and after the
change (commit 5a634cb).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Beat credits
     - Word credits
   * - workload, elements per cycle
     - 31.25
     - 32.0
   * - last_offsets
     - 31.30, failed
     - passed
   * - latency_cycles
     - 20
     - 20
   * - bench items passed
     - 10 of 16
     - 16 of 16

The bench result after the change also contains the reset fix of commit
5152a59. Not checked: the change of the credit floor's meaning for the late
change, which now counts words; the late change is not built yet.
