===================
Release Build Run
===================

1 Release Run (a8c7c52)
=======================

1.1 Build
---------

A new clone of commit a8c7c52 with an empty build folder, 24-25 Dec 2026 on
this machine (15 cores, 47 GB). ``env HOME= bash .ci/run`` first ran
``make check`` (36 minutes, exit 0, runs/ci.rst), which builds the base and
ECO layouts of every level at the flow's 8 threads. ``make signoff`` then ran
in the same folder, with the folder of locked limits beside the clone so
that the lock check compared (00:01 to 04:13 UTC). Its layout steps
found the content of their inputs unchanged and ran only the GDS merges and
the routed reports again (25 minutes); every sign-off run and script judged
the layouts of ``make check``. The routed figures repeat runs r29 and the
earlier release build (Section 2.1) exactly: setup at SS and hold at FF
slice +20.07 / +3.80 ps, pair_switch +18.20 / +6.65 ps, engine
+2.85 / +3.70 ps, no router violation at any level; ECO cells added or moved
55, 0 and 123; paths through the change slice +6.02 / +13.58 ps, engine
+40.16 / +13.06 ps.

1.2 Sign-off Runs
-----------------

The runs went in the default groups of SIGNOFF_GROUPS (commit c62dc80):
slice, pair_switch and pair_switch ECO side by side (5 cores each), then the
slice's ECO run, then each top's run alone at 15 cores. The machine's memory
in use peaked at 35.8 GB, in the first group. The verdict lines:

::

    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pair_switch-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pair_switch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

All six configurations give SIGNOFF PASS in one ``make signoff``. The top's
ECO run, made after its partitions' ECO runs, passed levels and record in
the same run as drc (3,454 s) and frozen (8 of 8), which closes the gap of
the earlier release build (Section 2.2).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Setup SS
     - Hold
     - Power
     - Drop VDD / VSS
     - ECO cells
     - Time
   * - slice
     - +20.1 ps
     - +3.8 ps
     - 166.5 mW
     - 0.50 %
     - n/a
     - 42 min
   * - pair_switch
     - +18.2 ps
     - +6.7 ps
     - 174.6 mW
     - 0.81 %
     - n/a
     - 28 min
   * - pair_switch, ECO
     - +18.2 ps
     - +6.7 ps
     - 174.5 mW
     - 0.81 %
     - 0
     - 27 min
   * - slice, ECO
     - +10.1 ps
     - +3.3 ps
     - 166.3 mW
     - 0.50 %
     - 58
     - 42 min
   * - engine
     - +2.85 ps
     - +3.70 ps
     - 879.5 mW
     - 1.77 / 1.53 %
     - n/a
     - 57 min
   * - engine, ECO
     - +3.83 ps
     - +3.88 ps
     - 878.5 mW
     - 1.77 / 1.53 %
     - 130
     - 58 min

Figures are from each run's report (build/signoff/RUN/report.json); a
partition's drop is the worse rail's. Hold is the worst of TT and FF. The
time of a run is its last check's time stamp in its log. The excerpts of
the six logs are in runs/signoff/.

1.3 Project Scripts
-------------------

The scripts ran after the six runs, in the same ``make signoff``:

::

    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-tree-check: FAIL
    scan-shift, eco: PASS
    four-state, eco: PASS
    flat-timing, eco: PASS
    clock-tree-check, eco: FAIL
    targets: PASS
    targets, eco: PASS

    Layouts of both revisions 25 min, sign-off runs and scripts 225 min, total 251 min

Flat timing passes as a script because its one miss is listed: setup at SS
in functional mode -2.432 ps (ECO revision -3.475 ps), ``flat-setup-slow-func:
OPEN ... listed as flat-setup-slow-func``; hold +13.95 ps at SS and +3.80 ps
at FF in functional mode, shift mode met (hold +3.76 ps at FF); 592 s for
the base revision's four sessions and 616 s for the ECO's. The clock tree
check fails on the insertion, 669.1 ps at SS against 645 ps (ECO 670.8 ps),
at u_pair_switch/u_peer_fifo_1_1.staged_word_q[38]; skew across the
hierarchy is 80.9 ps at SS and 70.5 ps at FF, 58.0 ps inside the pair switch and 26.2 ps inside
each slice at SS, and the port registers lie within 28.7 ps of their mean
against 30 ps. The figures repeat those of the earlier release build
(Section 2.3); both items stay in signoff/pending with their attempts.

1.4 Time
--------

``make check`` took 36 minutes and ``make signoff`` on its build 251
minutes (its own summary: layouts 25 minutes, sign-off runs and scripts
225): 42 minutes for the first group, 42 for the slice's ECO run, 57 and 58
for the two top runs, and 27 for the scripts. From a new clone, the build
and the whole sign-off took 4 h 47 min, inside a session.

1.5 Verdict
-----------

Every level of both revisions gives SIGNOFF PASS in one ``make signoff``,
and the scan shift, four-state and target scripts pass in both revisions.
The design is still not signed off against the whole of the requirements:
the core-clock insertion (669.1 ps at SS against 645 ps) fails the clock
tree check, and flat setup at SS in functional mode (-2.43 ps at a host data
input) stays open, after the attempts listed in signoff/pending.

Release 1.0 is commit a8c7c52, tagged v1.0: the commit from which this
``make check`` and ``make signoff`` ran. The later commits change records
only. ``make views`` on this build (``-o`` on the layout targets,
4 threads) wrote the six folders of build/views, 11 files and a manifest each,
2.9 GB in all, in 69 s.

2 Earlier Release Build (75a191e, Sign-off at 034dda8)
======================================================

This was the release build until the run of Section 1; it gave five of the
six SIGNOFF PASS lines, and its layouts have the same figures as those of
Section 1.

2.1 Build
---------

That build is the layout that ``make signoff`` built from a new clone
of commit 75a191e with an empty build folder, at the flow's 8 threads. The
base layouts of the three levels took 27 minutes (17:07 to 17:35 UTC, 24
Dec), their routed reports included, and the ECO of both partitions and the
top with its reports and views another 17 minutes. Routed timing
(flow/scripts/report_final.tcl, extracted, SS for setup and FF for hold) and
the router's violations repeat run r29 exactly:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup SS
     - Hold FF
     - Router violations
     - Global route overflow
   * - slice
     - +20.07 ps
     - +3.80 ps
     - 0
     - 4 gcell edges
   * - pair_switch
     - +18.20 ps
     - +6.65 ps
     - 0
     - 8,790 gcell edges
   * - engine
     - +2.85 ps
     - +3.70 ps
     - 0
     - 3,583 gcell edges
   * - slice, ECO
     - +10.09 ps
     - +3.29 ps
     - 0
     - incremental
   * - pair_switch, ECO
     - +18.20 ps
     - +6.65 ps
     - 0 (unchanged)
     - unchanged
   * - engine, ECO
     - +3.83 ps
     - +3.88 ps
     - 0
     - incremental

The ECO added or moved 55 cells in the slice, none in the pair switch and
123 in the top, against 300 (make eco-cells), and the paths through the
change met setup by 6.02 ps and hold by 13.58 ps in the slice and by
40.16 ps and 13.06 ps in the top (make eco-change).

The global routes of the pair switch and the top end with congested gcell
edges (0.4 % of the top's die above capacity, at the north strip), which
the platform's 25 % reduction of every layer counts in; the detailed router
clears them with no violation at every level. This is noted, not closed.

2.2 Sign-off Runs
-----------------

The six runs did not fit the machine as ``make signoff`` first started them,
and the schedule was changed twice on the same build:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Commit
     - Schedule
     - Outcome
   * - 75a191e
     - two waves of three, one for each revision (top 8, slice 4, pair
       switch 2 cores)
     - the kernel stopped the top's base run for memory at 17 GB of its own,
       six minutes in; the slice and the pair switch gave SIGNOFF PASS with
       28 checks (lock not applicable, since the clone had no lock folder
       beside it); the failed wait stopped the second wave
   * - 59b67ae
     - two tracks: the top's two runs in turn (10 cores) beside the four
       partition runs in turn (5 cores)
     - the kernel stopped the top's base run and then its ECO run for
       memory beside the slice's base run (47.8 GB in all at the second
       stop, 15.7 GB in the ECO run's own process, the rest in its
       synthesis, simulation and timing sessions); the slice gave SIGNOFF
       PASS with 29 checks, lock compared
   * - 034dda8
     - groups: each top's run alone at 15 cores, then three partition runs
       side by side, then the slice's ECO
     - the top's base run gave SIGNOFF PASS (30 checks) alone in 56 minutes;
       its ECO run passed every design check, drc included, and failed
       levels and record, because it ran before the slice's ECO run
       (below); the three partition runs and then the slice's ECO run gave
       SIGNOFF PASS

The last ``make signoff`` ran in the same folder with ``-o flow -o eco``, so
that it started from the layouts that the first one had built and ran no
layout step again (the later commits change the Makefile's sign-off recipe,
records and a row text of signoff/pending, and no layout input), and with
the slice's base run left out of its groups, since that run had passed on
the same layouts in the second one:

::

    make -o flow -o eco SIGNOFF_GROUPS="engine:base engine:eco slice:eco+pair_switch:base+pair_switch:eco" signoff

The verdict lines of the six runs:

::

    SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pair_switch-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pair_switch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS engine-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL engine-eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
            fail slice: no run of its own has judged this GDS; see 'signoff help levels'
            fail power_mw: 213.16, recorded as 878.42 (within 17.6)

The top's ECO run was made before the slice's ECO run, so the command found
no run of the slice's ECO GDS (levels), and it counted each slice's ECO
view at what Liberty and the macro power state rather than at its run's
166.3 mW, which gave 213.2 mW for the top against the 878.4 mW of its
record (record), and a supply drop of 1.28 % that undercounts the slices.
The base groups had the same order, but the slice's base run had passed in
the invocation before, so the top's base run found it. The default order of
SIGNOFF_GROUPS now puts the partitions first (commit c62dc80). After the slice's ECO run, the three checks that read it were run again on
the top's ECO revision with the same build (``signoff run
signoff/engine.toml -D variant=eco -j 4 --only power,ir,levels,record``):

::

    PASS  power        4 of 4 items passed, 273 s
    PASS  ir           2 of 2 items passed, 688 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s
    SIGNOFF PARTIAL engine-eco (not signed off): 4 passed; not run: lock, design, ...

It counted each slice at 166.3 mW and gave 878.4 mW and a drop of 1.77 %
(VDD) and 1.53 % (VSS) against 2 %. A full run of the top's ECO revision
after its partitions' runs, in one invocation, has not been made.

The figures of the runs, from their reports:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - Setup SS
     - Hold
     - Power
     - Drop VDD / VSS
     - ECO cells
     - Time
   * - slice
     - +20.1 ps
     - +3.8 ps
     - 166.5 mW
     - 0.49 / 0.50 %
     - n/a
     - 44 min
   * - slice, ECO
     - +10.1 ps
     - +3.3 ps
     - 166.3 mW
     - within 1 %
     - 58
     - 49 min
   * - pair_switch
     - +18.2 ps
     - +6.7 ps
     - 174.6 mW
     - 0.81 / 0.79 %
     - n/a
     - 31 min
   * - pair_switch, ECO
     - +18.2 ps
     - +6.7 ps
     - 174.5 mW
     - within 1 %
     - 0
     - 34 min
   * - engine
     - +2.85 ps
     - +3.70 ps
     - 879.5 mW
     - 1.77 / 1.53 %
     - n/a
     - 56 min
   * - engine, ECO
     - +3.83 ps
     - +3.88 ps
     - 878.4 mW (rerun)
     - 1.77 / 1.53 % (rerun)
     - 130
     - 59 min

Hold is the worst of TT and FF. The ECO cells are the command's count of
cells added or moved against the base routed database (at most 300). Every
run's drc ran the deck on the command's default share of windows, and its
frozen check of the ECO revision passed against the base layouts.

2.3 Project Scripts
-------------------

The scripts ran after the six runs, in the same ``make signoff``:

::

    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-tree-check: FAIL
    scan-shift, eco: PASS
    four-state, eco: PASS
    flat-timing, eco: PASS
    clock-tree-check, eco: FAIL
    targets: PASS
    targets, eco: PASS

Flat timing passes as a script because its one miss is listed: setup at SS
in functional mode -2.43 ps at host_tdata[53] (ECO revision -3.48 ps),
``flat-setup-slow-func: OPEN ... listed as flat-setup-slow-func``. Hold is
+13.95 ps at SS and +3.80 ps at FF in functional mode, and shift mode meets
setup and hold (+3.76 ps at FF); the base revision's four sessions took
566 s and the ECO's 541 s. The clock tree check fails on the insertion,
669.1 ps at SS against 645 ps (ECO 670.8 ps), at
u_pair_switch/u_peer_fifo_1_1.staged_word_q[38]; skew across the hierarchy
is 80.9 ps at SS and 70.5 ps at FF, 58.0 ps inside the pair switch and
26.2 ps inside each slice at SS, and the port registers lie within 28.7 ps
of their mean against 30 ps. Both figures repeat run r29, and both items
stay in signoff/pending with their attempts.

The targets passed in both revisions. The base revision's supply drops add
to 2.58 % on VDD and 2.33 % on VSS along the top and the pair switch,
against 3 %. The ECO revision's targets read the top's ECO run, whose drop
undercounts the slices (above); with the rerun's 1.77 % and 1.53 % its sums
are those of the base.

2.4 Time
--------

The layouts of both revisions took 44 minutes in the first ``make
signoff`` (commit 75a191e, 17:07 to 17:52 UTC). The last one (commit
034dda8) took 189 minutes for its five runs and the scripts (19:51 to
23:03): the top's two runs 56 and 59 minutes alone, the three partition runs
49 minutes side by side, and the scripts 28 minutes. With the slice's base
run (44 minutes) and the layouts, the build and its sign-off would take
about 4 h 45 min in the default order (partition groups of 49 minutes
each), which fits a session; the two stopped attempts cost another
1 h 52 min.

2.5 Verdict
-----------

The release build does not sign off the design: the core-clock insertion
(669.1 ps against 645 ps) and flat setup at SS in functional mode
(-2.43 ps at a host data input) stay missed after the attempts listed in
signoff/pending, and the top's ECO revision has no full run with SIGNOFF
PASS, since its levels and record checks passed only when run again after
the slice's ECO run. Five of the six configurations give SIGNOFF PASS, and
every project script but the clock tree check passes.

Release 1.0 was first named at commit 034dda8, the commit from which the
last ``make signoff`` ran on this build; that tag was not kept, and release
1.0 is now the run of Section 1, which gives SIGNOFF PASS for all six
configurations. The hand-off views were written from this build: ``make views`` (``-o`` on the layout
targets, 4 threads) wrote the six folders of build/views, 11 files each and
2.9 GB in all, in 74 s.

3 Earlier Release Build (f2b5e4e)
==================================

An earlier ``make signoff`` from a new clone of commit f2b5e4e stopped twice
in the top's ECO session (a cell without a timing view in the repair, then
the session's own check of the paths through the change), and its six runs,
started side by side, were stopped by the kernel for memory. Its base runs,
made one per level by hand, gave SIGNOFF PASS for the slice and the pair
switch, and the top failed slack (-5.0 ps setup at SS at the peer inputs)
and ir (6.4 % against 2 %, after the top began to count each slice at its
run's power); its ECO runs of the partitions failed record only. Those
faults were closed in runs/closure.rst (Sections 2.13 to 2.15) and
runs/closure_build.rst.
