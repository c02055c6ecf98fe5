=================================
Continuous Integration: Run Time
=================================

``make check`` (through ``.ci/run``) runs every check of CI at full size: the
tests, the sign-off source checks, coverage and mutants at every level, the
base layouts of all three levels to GDS with their routed, placed, early,
equivalence, floorplan, scan shift, four-state and target checks, and the ECO
revision through detailed routing with its equivalence. This record gives the
time of the schedule in the Makefile's ``check`` target and what it is made
of.

Schedule
========

Commit a8c7c52 changed the schedule, and commit b8da28e split it further
(below); no check was dropped or shortened.

* Before: the tests ran first and alone; then one make ran the sign-off
  source checks (3 cores a run) beside one make that ran the layouts and
  every layout check one after another. The last passing CI run of that
  schedule took 3,505 s (58 minutes).
* After: the tests join the source checks (``test bench coverage mutants``,
  3 cores a run), beside the base layouts (8 threads). When the base layouts
  are made, three makes go side by side on them, each told with ``-o`` that
  the layouts are made: the ECO revision with its equivalence (8 threads);
  the routed timing reports with the placed slack and routed checks
  (2 threads); and the early constraint runs, base equivalence, floorplan
  check, scan shift, four-state and targets (a core each). Each make runs to
  its end, its log is printed, and the target fails if any make failed. The
  old recipe ran under ``bash -e``, so a failing make stopped it at ``wait``
  before any log was printed.

Measured run
============

A new clone of a8c7c52 with an empty build folder, no folder of locked
limits beside it, and an empty HOME: ``env HOME= bash .ci/run``, on this
machine (15 cores, 47 GB) with nothing else running, 24-25 Dec 2026.

* Verdict: exit 0 (``sources: exit 0, layout and its checks: exit 0``).
* Time: 2,160 s (36 minutes), against 3,505 s for the previous schedule in
  CI.
* Memory: the machine peaked at 16.1 GB in use (sampled every 15 s).

Timeline, from the dates of the files that the run wrote (UTC):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Start
     - End
   * - Tests, bench, coverage, mutants (engine mutants 1,484 s)
     - 23:25
     - 23:57
   * - Base layouts: slice, pair_switch, their views, engine with its
       closing stage
     - 23:25
     - 23:43
   * - ECO layouts of the three levels
     - 23:43
     - 23:47
   * - ECO routed reports, cell counts and path checks
     - 23:47
     - 23:58
   * - ECO equivalence of the three levels (all EQUIVALENT)
     - 23:58
     - 00:01
   * - Base routed reports, placed slack, routed checks
     - 23:43
     - 23:57
   * - Early runs, base equivalence, floorplan, scan shift, four-state,
       targets
     - 23:43
     - 23:59

The figures of the run equal those of the release build (runs/release.rst):
routed setup at SS and hold at FF slice +20.07 / +3.80 ps, pair_switch
+18.20 / +6.65 ps, engine +2.85 / +3.70 ps, no router violation; ECO cells
added or moved 55, 0 and 123; paths through the change slice +6.02 / +13.58
ps, engine +40.16 / +13.06 ps.

Second change
=============

Commit b8da28e split the layout part further, with no check dropped: after
the ECO layouts, the three levels' ECO timing reports (2 threads each) and
the ECO equivalence run side by side, and the ECO cell and path checks
follow them; the three levels' base routed reports run side by side (2
threads each) before the placed slack and routed checks; the early
constraint runs have a make of their own at 2 cores a run.

Measured the same way, from a new clone of b8da28e with an empty HOME and
nothing else running, 25 Dec 2026:

* Verdict: exit 0 (``sources: exit 0, layout and its checks: exit 0``).
* Time: 1,940 s (32 minutes).
* Memory: the machine peaked at 17.8 GB in use.
* Timeline (UTC): base layouts 04:17 to 04:35; ECO layouts to 04:39; ECO
  equivalence to 04:41 and ECO reports to 04:44, then the ECO checks;
  base reports and routed checks to 04:41; early runs to 04:42; the other
  layout checks to 04:39. The source checks ended last, at 04:49, with the
  top's mutant run (1,489 s).
* Figures: equal to the first measured run (routed slack, router
  violations, ECO cells 55, 0 and 123, paths through the change, all six
  netlists EQUIVALENT, scan shift and four-state PASS).

Not done
========

The aim of 30 minutes is not reached: 32 minutes. The layout part now ends
after 27 minutes, and the source checks set the time: the tests, bench and
coverage take about 9 minutes before the mutant runs, and the top's mutant
run takes 25 minutes at 3 cores. Starting the top's mutant run first, or
giving it more cores once the base layouts are made, would bring the
sources beside the layout part; that was not measured, so it is not in the
schedule.

Rehearsal of the repaired RTL (b6fce0b)
=======================================

A new clone of commit b6fce0b, ``env HOME= bash .ci/run``, 25 Dec 2026,
while other runs of the working tree (equivalence, netlist simulations, the
early runs) shared the machine for part of the time:

::

    sources: exit 0, layout and its checks: exit 0, 2632 s

The base layouts ended after 28 minutes, with the top's closing stage at
+3.01 ps setup and +3.03 ps hold on its own extraction, as in the working
tree's build. Routed checks, ECO checks (cells 28, 0 and 125), early runs,
floorplan and netlist checks and targets passed. Coverage: engine 99.72 %
lines and 99.27 % branches, slice 99.77 % and 99.70 %, pair switch 100 %.
Mutants: slice 86.7 % and 90 %, pair switch 86.7 % and 95 %, engine 93.3 %
and 85 % (all and control). The top's mutant run took 1,648 s at 3 cores
and set the time, which is not comparable with the runs above because the
machine was shared.
