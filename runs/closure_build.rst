=====================
Closure Build Runs
=====================

1 Build
=======

The closure build is the layout that ``make signoff`` built from a new clone
of commit 839e334 with an empty build folder, at the flow's 8 threads. It is
the first build with the top's closure stage (runs/closure.rst, Section
2.15). The layouts of both revisions took 36 minutes (05:37 to 06:13). The
closure session gave the same figures as on the working tree (setup
+3.02 ps at SS, hold +11.65 ps at TT and +3.06 ps at FF, in its own timing),
and the top's routed DEF of each revision is byte for byte the one on which
sign-off's slack check ran alone on the working tree:

::

    engine-base  slack  39 of 39 items   setup +2.85 ps, hold +3.53 ps
    engine-eco   slack  39 of 39 items   setup +3.83 ps, hold +1.78 ps

(``signoff run signoff/engine.toml [-D variant=eco] -j 6 --only slack``;
the failing items of those runs were the stale pending rows of the old
misses, since removed.)

2 Sign-off Runs of make signoff
===============================

The first wave (base revision) ran the three levels side by side, with the
project's scripts beside them on one thread:

::

    SIGNOFF PASS slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pair_switch-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice gave setup +20.1 ps, hold +3.8 ps and 166.5 mW; the pair switch
setup +18.2 ps, hold +6.7 ps and 174.6 mW: the figures of the closing build,
whose partition layouts this build repeats.

The top's base run was stopped by the kernel for memory 15 minutes in, with
12.9 GB resident, after its slack check had passed (39 of 39 items), while
flat timing and the partitions' timing sessions ran beside it. make waited
for the partitions' runs and then stopped (exit 137), so the second wave
(ECO revision) did not start. ``make signoff`` now runs the project's
scripts after both waves.

The project's scripts of that run:

::

    scan-shift: PASS
    four-state: PASS
    flat-timing: PASS
    clock-tree-check: FAIL
    scan-shift, eco: PASS
    four-state, eco: PASS

flat-timing passed with its setup item at the dense outputs open and listed
(-22.9 ps, signoff/pending); clock-tree-check failed on insertion alone
(669.2 ps at SS against 645 ps); skew across the hierarchy (70.5 ps at FF),
within the pair switch (49.9 ps) and the slices (26.1 ps), and the port
registers' spread (29.7 ps at SS against 30 ps) passed.

3 Runs by Hand
==============

The remaining runs were started by hand in the same folder, with the
command lines of ``make signoff``: the top's base run beside the two
partitions' ECO runs (the pairing whose peak was 37 GB), and the top's ECO
run after them.

The slice's ECO run (-j 3) was stopped by the kernel for memory about
seven minutes in (8.9 GB resident), beside the top's base run (-j 10) and
the pair switch's ECO run (-j 2); the top's run was protected by giving the
partition runs a higher OOM score. The top's ECO run, started beside them
with the highest OOM score so that the base run would be kept, was stopped
in turn 19 minutes in (16.6 GB resident), after its lock, design, size,
structure, placement and equivalence checks had passed.

Results of the hand runs:

::

    SIGNOFF PASS pair_switch-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL engine-base (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults
      fail port_skew/func/SS/core_clk: 0.03282 ns (at most 0.032), u_dense_assembly.read_copy_q[3]$_DFFE_PP_/CLK at 0.6087, mean 0.5759
      fail hold_slack_ns: 0.003534, recorded as -0.01492 (within 0.0128)

The top's base run took 62 minutes at -j 10 (drc passed at 3,741 s on 448
windows); slack, drc, lvs, ir (with the bumps of signoff/engine_bumps.toml),
grid, gatesim, mutants, crossings and levels passed. Its figures: setup
+2.85 ps, hold +3.53 ps, 879.5 mW, 37,158 synthesized cells of its own.

- clocks: the closure stage's earlier third tap moved the port registers'
  mean, and one register of the fourth tap stood 0.8 ps beyond sign-off's
  port skew bound. The stage now moves that register's clock pin one level
  up its tap's tree (runs/closure.rst, Section 2.15, r29). On r29 sign-off's
  slack check passes (39 of 39 items) and the
  routed report reads setup +2.85 ps and hold +3.70 ps at FF for the base,
  +3.83 and +3.88 ps for the ECO revision (make eco on r29: cells 55, 0 and
  123 of 300; through the change +6.02 / +13.58 ps and +40.16 / +13.06 ps).
  Sign-off on r29, ``--only slack,clocks`` (-j 4): clocks 16 of 16 items
  passed, slack 39 of 39 (setup +2.85 ps, hold +3.70 ps); the ECO revision's
  ``--only slack``: setup +3.83 ps, hold +3.88 ps. Both SIGNOFF PARTIAL, since
  the other checks were left out.
- record: runs/signoff.csv still holds the closing build's hold figure of the
  top (-14.9 ps). A run with ``--record`` renews it; none was made on the
  closure build.

Not made then: the slice's and the top's ECO runs in full, and a
``make signoff`` that completes both waves. No release is tagged.

4 Runs on r29
=============

These runs used the working build of commit 92e8e6a (run r29 of
runs/closure.rst, Section 2.15), one run of the top at a time.

- Record. The top's ECO revision, all checks but drc and mutants, with
  ``--record`` (-j 8): 28 passed, setup +3.83 ps, hold +3.88 ps, 130 cells
  added or moved by sign-off's count (the project's script counts 123).
  The top's base revision, ``--only slack,constrained,exceptions,placement,
  routing,power,size,bench,goals --record`` (-j 6), and the slice's ECO
  revision, ``--only bench,size,placement,routing,power,slack,constrained,
  exceptions,frozen,goals --record`` (-j 3). runs/signoff.csv was committed
  from these (2178c18). A full slice ECO run started beside the top's ECO
  run was stopped by the kernel for memory (6.9 GB resident) while OpenSTA
  flat timing ran beside both, and one flat timing session was stopped the
  same way beside the top's base record run.
- The top's base revision in full, with ``--record`` (-j 10, 76 minutes):

::

    SIGNOFF PASS engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  drc took 4,280 s on 448 windows; setup +2.85 ps, hold +3.70 ps, 879.4 mW.
  The excerpt is in runs/signoff/engine.txt.
- The slice's ECO revision in full, with ``--record`` (-j 4), beside the
  top's base run: SIGNOFF PASS slice-eco, 29 passed (not applicable:
  antenna, rebuilt, levels, faults, record); setup +10.1 ps, hold +3.3 ps,
  166.3 mW. The excerpt is in runs/signoff/slice-eco.txt.
- Flat timing in OpenSTA (runs/closure.rst, Section 2.16): base setup
  -2.43 ps at SS in func (listed), hold +13.95 ps at SS and +3.80 ps at FF;
  ECO -3.48 ps, +13.95 ps and +3.80 ps. make clock-tree-check: insertion
  669.1 ps (ECO 670.8 ps) against 645 ps, FAIL; skew and port spread pass.

