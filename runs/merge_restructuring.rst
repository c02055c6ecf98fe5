==================================
Merge Unit Floor Restructuring Run
==================================

1 Cause
=======

The merge floor is the lowest offset that the current tile can still emit.
Each stream offers one candidate, chosen by its head class: the offset after
its last pop when no head is shown, 4096 when the head ends the tile, and the
head offset otherwise. The floor is the smallest of the four candidates,
lowest stream first on a tie, and it is registered in floor_offset.

The RTL chose each candidate from the head class first and compared the four
chosen values afterwards. The path therefore ran from the head class
registers of the head filters through the candidate mux, six 13-bit compares,
the winner logic and the final AND-OR into floor_offset. In the placement at
commit 95b57f1 the worst of these paths missed by 47.2 ps:

.. code-block:: text

   Startpoint: u_merge_path.g_peer[1].u_peer_head_queue.u_head_filter.head_class[1]
   Endpoint:   u_merge_path.u_merge_unit.floor_offset[1]
   -47.15   slack (VIOLATED)

2 Change
========

Each pair of streams now compares every pairing of its candidates straight
from the registers: popped bound against popped bound, popped bound against
head offset in both directions, and head offset against head offset, which
reuses the compares of the pop decision. A candidate of 4096 needs no
compare. The head classes of the two streams then select one of these
results, so they meet only a small mux ahead of the winner logic. The
winner rule and the registered value are unchanged, and the cycle behaviour
of the merge unit is the same. Every merge trace case in tests/cases replays
without a difference.

3 Results
=========

Both runs are slice placements at the slow corner with scan flops, clock
gates, 5 % OCV and 20 ps setup uncertainty. The run at commit 91e09b9 also
contains the other slice timing changes of the same series (fp32_add, head
filter, local queue, accumulator banks). The table below compares the two
runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Placement at commit 95b57f1
     - Placement at commit 91e09b9
   * - Worst slack into floor_offset
     - -47.2 ps
     - +2.4 ps
   * - Worst path into floor_offset
     - head_class to floor_offset
     - popped_bound to floor_offset
   * - Slice WNS
     - -76.5 ps
     - -27.2 ps
   * - Slice TNS
     - -4447.5 ps
     - -568.5 ps

The floor is not part of the merge trace, so the equality of the new floor
with the old one was checked only through the merge path testbench (seeds 1
to 7, whose dense readout depends on the floor). It was not proven by
equivalence checking.
