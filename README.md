# Scamper-ARE

Scamper-ARE is a top-k sparsified gradient allreduce engine for one port of an
800G AI training NIC, built in ASAP7 for a 1.5625 GHz core clock (640 ps). The
host streams BF16 gradients at 32 elements per 512-bit beat. Four slices add
each gradient to its FP32 error-feedback residual, select the elements whose
magnitude reaches the tile threshold, and send the selected index-value pairs
to three peer nodes through the pair switch. Each slice merges its own pairs
with the peers' pairs for its quarter tile and returns the tile as dense BF16
results. A threshold estimator in the top sets the threshold of later tiles
from the slices' magnitude histograms.

The design is hardened in three levels: `slice` (placed four times, 16
single-port 256x64 SRAMs each), `pair_switch` (16 two-port 64x64 register
files) and the `engine` top. Two revisions are delivered: the base, and the
late change (the CREDIT_FLOOR register, specification Section 14) laid out as
a scripted ECO on the routed base.

![Engine after routing](doc/images/engine_routed.png)

## Status

The current main mends two more RTL faults, in both revisions: a fabric
reset that began during the reload after a core reset made the core take the
held vector again and again with its command, and a held beat 0 reserved
credits for every lane it selected rather than for the pairs that the pair
cap keeps (runs/reload_repairs.rst). The five repairs before them and the
crossing bound are described in runs/rtl_repairs.rst. Every level was laid
out again from the mended RTL (runs/reload_repairs.rst). The top's closing
stage keeps the clock moves and delays of port registers within 28 ps of
their mean and gives setup-bound register ends a faster flavour of their own
scan flop; the ECO patch takes the slice's credit floor term into the gate
that drives the net it changes, and puts a new register that drives new
block pins beside the nearest register of its clock when no leaf reaches
the pins (runs/port_skew_and_floor.rst).

Sign-off, whole runs with --record: SIGNOFF PASS for the top (29 passed:
setup +0.66 ps at SS, hold +2.21 ps at FF, port skew 30.19 ps against 32 ps, drc
on 448 of the die's 2,236 windows), slice ECO (29 passed: setup +1.58 ps, hold +3.74 ps, 42 ECO cells), slice,
pair_switch and pair_switch ECO. The top ECO has no verdict: its whole run on the layout of e2 failed clocks on
the clock slew of slice 0's new credit floor registers (99.5 ps at TT
against 60 ps; the 27 other checks that reported passed), the ECO patch now
puts such a register beside the nearest register of its clock (e3), and a
partial run of e3 passed frozen and slack; e3's clocks check and whole run
were not finished. Excerpts of the logs are in runs/signoff/current.

Open: the ECO session's own timer reads the slice ECO's credit floor path at
-1.59 ps through the change, where OpenROAD's routed report and sign-off read
it met (listed as slice-eco-change-setup); flat timing of the top, which
reads paths across the partition boundaries worse than sign-off's timing
with the partitions' views: setup -13.17 ps at SS into the pair switch, and
hold -6.52 ps at FF and -3.88 ps at SS from partition outputs into top
registers, where sign-off meets every path. The partitions' views give each
output one arc, the late path at their corner, so the top's timing, and
sign-off's with it, reads hold across the boundaries 35 ps late at FF
(runs/port_skew_and_floor.rst, Section 4). And the core-clock insertion
(670.9 ps at SS against 645 ps). Each open item stands in signoff/pending,
and the runs behind them in runs/closure.rst, runs/release.rst,
runs/rtl_repairs.rst, runs/reload_repairs.rst and
runs/port_skew_and_floor.rst.

## Targets and measured results

The table below compares the targets with the measured results. Timing is
extracted, at SS (0.63 V, 100 C) for setup and FF for hold, with 5 % OCV and
the specified uncertainties. "Closure build" is the layout that `make
signoff` built from a clean clone of commit 839e334 (runs/closure_build.rst);
"closing build" is the build of commit 550cb7d (`make flow`, `make eco` at 8
threads; runs/closing_build.rst); "release build" is the layout that `make
check` built from a new clone of commit a8c7c52, on which `make signoff` at
the same commit ran the sign-off command and the scripts (runs/release.rst,
Section 1). Its layouts repeat those of r29 and of the earlier release build
of commit 75a191e in every figure below.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 640 ps, met | this layout (top of r6, slice ECO of e2), sign-off: slice +2.71 ps, pair_switch +18.2 ps, engine +0.66 ps, slice ECO +1.58 ps, pair_switch ECO +18.2 ps; engine ECO slack check passed (33 of 33 items, e3, run without a verdict); OpenROAD's routed reports: engine +0.66 ps, slice ECO +1.58 ps, engine ECO +0.49 ps (e3). Release 1.0: sign-off slice +20.1, pair_switch +18.2, engine +2.85 ps, ECO +10.1, +18.2, +3.83 ps | runs/port_skew_and_floor.rst Section 3, runs/reload_repairs.rst Section 5; release build |
| Hold at FF | met | this layout, sign-off: slice +3.74 ps, pair_switch +6.65 ps, engine +2.21 ps, slice ECO +3.74 ps, pair_switch ECO +6.65 ps, engine ECO slack check passed (e3); routed reports: engine +2.21 ps, engine ECO +2.84 ps (e3). Release 1.0: sign-off +3.8, +6.7, +3.70 ps, ECO +3.3, +6.7, +3.88 ps | same runs; release build |
| Flat timing across the hierarchy | met at SS and FF, both modes | this layout, base (make flat-timing; functional mode in OpenSTA, shift mode in the router's timer): setup at SS -13.17 ps into the pair switch (open), hold -3.88 ps at SS and -6.52 ps at FF on partition-to-top data paths (open), shift mode hold -3.40 ps and -6.43 ps (open), setup met at FF and in shift mode; ECO revision setup -14.53 ps at SS, hold -2.78 and -6.34 ps (open). Release build: setup at SS -2.43 ps (open), hold met (+3.80 ps at FF) | make flat-timing, runs/port_skew_and_floor.rst Section 4; release build |
| Core-clock insertion from the clk pin | at most 645 ps | this layout: 670.9 ps at SS, ECO 671.2 ps (open); release build 669.1 ps (ECO 670.8 ps) | make clock-tree-check, runs/port_skew_and_floor.rst Section 4; release build |
| Skew across the hierarchy, within a partition | 120 ps, 60 ps | this layout (flat): 67.9 ps across at SS, 73.7 ps at FF; slices 26.3 ps, pair switch 58.0 ps at SS; port registers 28.0 ps from the flat mean against the project's 30 ps. Sign-off's port register skew of the top 30.19 ps at SS against 32 ps (31.06 ps at TT), pair switch 30.1 ps of its 60 | make clock-tree-check; sign-off clocks, runs/port_skew_and_floor.rst |
| Static IR drop | 1 % in a partition, 2 % at the top | engine, fed by one VDD and one VSS bump every 40 um over the whole block (bump plan, integration notes Section 1): 1.77 % (VDD) and 1.53 % (VSS) on the top of r6; slice 0.50 % at 166.5 mW, slice ECO 0.49 % and 0.50 %, pair_switch 0.81 % | sign-off ir, runs/port_skew_and_floor.rst Section 3, runs/reload_repairs.rst Section 5 |
| Throughput | at least 0.999 x 4 x LANES elements per cycle | 32.0 of 32 (ratio 1.000) in the workload, and in a burst of pairs with every lane selected and PAIR_CAP 63 | engine_tb +test=workload and +test=stalls,pair_burst,held_beat, bench check on the RTL of commit 5f919a2 (16 of 16 items, both revisions) |
| LANES | 4 to 8 | 8 | are_pkg.sv |
| Latency, ingress to egress | at most 20 cycles | 20 cycles | engine_tb +test=latency, bench check on the RTL of commit 5f919a2 |
| Merge trace against the model | equal cycle for cycle | 7 of 7 trace cases equal | merge_unit_tb |
| Size | about 320,000 cells, 80 macros | 332,179 synthesized cells, 80 macros | runs/trial_synthesis.rst |
| Starting utilization | slice 62 %, pair switch 56 % | 62.9 % and 56.2 % at the floorplan | make targets-utilization, release build |
| Channels between partitions | at most 12 um | 12.0 um everywhere | make targets-channels, release build |
| Top aspect ratio | 1.2 : 1 | 510.12 x 425.1 um (1.2 : 1) | flow/engine/config.mk |
| SLVT share | at most 25 % at every level | slice 17.3 %, pair_switch 12.0 %, engine 12.3 %, whole hierarchy 15.9 % | make targets-slvt, release build |
| Coverage | 90 % of lines and branches | engine 99.72 % and 99.27 %, slice 99.77 % and 99.70 %, pair_switch 100 % | coverage check, CI rehearsal of b6fce0b |
| Mutants caught by the testbench | 85 % of 30, 70 % of 20 in control logic | this layout, whole sign-off runs: engine 93.3 % and 85 %, slice ECO 96.7 % and 90 %, slice 83.3 % of all by the engine bench alone (which binds at a release) with the slice's pair word bench beside it; the check passed for pair_switch and pair_switch ECO | mutant check, runs/port_skew_and_floor.rst Section 3, runs/reload_repairs.rst Section 5 |
| ECO revision on RTL: bench, throughput, latency | as the base | 16 of 16 bench items at the top on the RTL of commit 5f919a2 (ECO patch of c8e2a87); 32.0 elements per cycle; 20 cycles | bench check with -D variant=eco |
| ECO revision: coverage and mutants | as the base | engine 99.8 % and 99.4 %, mutants 96.7 % and 90 %; slice and pair_switch as the base | -D variant=eco, a6171b7 |
| ECO size | at most 300 cells added or moved per level | this layout: slice 39, pair_switch 0 (unchanged), engine 112 (e3; make eco-cells); sign-off's count: slice 42. Release 1.0: 55, 0 and 123 | runs/port_skew_and_floor.rst Section 2; release build |
| ECO timing through the change | met | this layout, the ECO session's timer: slice -1.59 ps setup (open, listed; OpenROAD's routed report and sign-off read the slice ECO met at +1.58 ps), +13.21 ps hold; engine +64.27 ps setup, +11.72 ps hold (e3) | make eco-change, runs/port_skew_and_floor.rst Section 2 |
| Equivalence with the RTL | proved | this layout: sign-off's equiv and rtl checks passed in the runs of the top and the slice ECO (runs/port_skew_and_floor.rst), of slice, pair_switch and pair_switch ECO (runs/reload_repairs.rst), and of the top ECO of e2 (stopped without a verdict); make equivalence and make equivalence-eco were not run by hand on it (CI runs them). Release 1.0: all six runs | sign-off, runs/port_skew_and_floor.rst; release build |
| Scan shift and four-state runs | every chain shifts, no unknown control output | not run by hand on this layout (CI runs them); passed at all three levels on the layout of runs/rtl_repairs.rst and in both revisions of the release build | runs/rtl_repairs.rst; make signoff, release build |
| Sign-off | SIGNOFF PASS at every level, both revisions | this layout: SIGNOFF PASS for engine (29 passed) and slice ECO (29) in whole runs with --record (runs/port_skew_and_floor.rst Section 3), slice (28), pair_switch (28) and pair_switch ECO (29) (runs/reload_repairs.rst Section 5); the top ECO has no verdict (its run on e2 failed clocks on a clock slew of 99.5 ps at TT, mended in e3, whose whole run was not made). Release 1.0: SIGNOFF PASS at all three levels of both revisions in one make signoff | runs/signoff/current; make signoff at a8c7c52 (runs/release.rst) |

The RTL is frozen at commit c44a66d (doc/specification.rst, Section 16). Four
changes followed from the top's sign-off runs and its layouts (commits
5c0b0a9, 3aaaa07, 8e3187e and c5de90b, runs/closure.rst), and seven repairs
after release 1.0 (runs/rtl_repairs.rst, runs/reload_repairs.rst). The closing stage's clock edits of
release 1.0 stand in flow/closure/release_clock_edits.tcl, outside the flow;
they ran at commit a8c7c52.

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; LANES is set in are_pkg.sv |
| tb/ | Engine testbench (all levels), unit testbenches, macro and clock-gate models |
| model/ | Python reference model, including the cycle-exact merge model |
| tests/ | Model and script tests, and the project's own test inputs (tests/cases) |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | Floorplan, pin, macro, power grid, clock tree, scan, spare-cell, view and ECO scripts and settings |
| designs/ | Design files of the three levels for the sign-off command |
| signoff/ | Sign-off configurations, locked limits and the list of open items (pending) |
| scripts/ | Floorplan, scan, slack, clock tree, ECO and target checks |
| doc/ | Specification, interface, integration notes, design review, layout pictures |
| eco/ | The late change as a patch on rtl/ and tb/, and the make include that applies it |
| runs/ | Run table and run records |
| tools/ | Everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`, for flat timing
outside CI), Verilator, Python 3 with NumPy
and pytest, and the team's synthesis, layout, simulation and equivalence
tools listed in tools/README.rst. Only a `SIGNOFF PASS` from `signoff run`
counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make check

It runs the locked-limit check, the model tests, the unit testbenches, the
sign-off source checks (`lock,design,bench`), coverage and mutants at every
level, the flow of every level at full size to GDS (the partitions first, then
the top on their routed views), the placed and routed slack checks, the early
constraint check on each placed layout, equivalence of each routed netlist
with the RTL, the floorplan and scan check, the scan shift and four-state
netlist simulations, and the utilization, channel, SLVT and pin targets. It
then lays out the eco revision by the scripted ECO on the routed base
(`make eco`) and proves each ECO netlist equal to the patched RTL
(`make equivalence-eco`). The ECO fails on a router violation left after its
reroutes, on more than 300 cells added or moved at a level, or on a path
through the change that misses setup or hold and that signoff/pending does
not list. The tests and source checks run beside the base layouts, and the
ECO revision, the routed checks and the other layout checks then run side by
side on them; every part prints its log, and a new clone of commit b6fce0b
took 44 minutes with an empty HOME on a shared machine (runs/ci.rst).

`make signoff` builds both revisions of every level to GDS and runs the
sign-off command in full on its six configurations, each run with its own
folder in build/signoff (LEVEL and LEVEL-eco) and its own cores
(SIGNOFF_CORES_LEVEL). The partition runs go first, at most three at a
time, since a top's run takes its partitions' power and GDS check from their
runs, and then each top's run alone at 15 cores, since the machine held up
to 35 GB with a top's run alone and the kernel stopped a top's run beside a
single partition run (SIGNOFF_GROUPS; runs/release.rst). The scan shift,
four-state, flat timing and clock tree scripts of both revisions and the targets come after the runs, and a summary
gives each run's verdict line and the time taken.
`make signoff-base` runs the base revision alone, one
level after another. `make views` writes the hand-off views of both
revisions to build/views, and `make views-base` those of the base revision
alone (the integration notes, Section 11). `make test` runs only the model
tests and unit testbenches. `make bench coverage mutants VARIANT=eco`,
`make unit-test VARIANT=eco` and `make synth-LEVEL VARIANT=eco` run the eco
revision from the patched copy that `make eco-source` writes to
build/eco/src. Build results go to build/, which may be a link to a cache
folder.
