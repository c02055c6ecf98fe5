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
out again from the mended RTL; the top's closing stage now also moves or
delays the clock of a register end that no data-side change can mend, and
the fourth north clock tap, which clocks only slice 3's dense registers, is
set less early to bring them within the port skew limit.

Sign-off on this layout: SIGNOFF PASS for slice, pair_switch and
pair_switch ECO in whole runs (the slice's after new tests answered the
survivors of its first run's mutant check). The top's and the top ECO's whole runs
passed every check they reported (24 and 21, slack among them: setup +0.7
and +0.3 ps at SS, hold +3.9 and +2.9 ps at FF), but were stopped without a verdict,
since their drc would have needed some three more hours. The clocks check, run alone, passed 15 of 16 items:
port register skew at SS is 37.78 ps against 32 ps at one register,
read_copy_q[0], whose clock the closing stage delayed to mend its setup;
slice 3's dense registers, 257 of which were over on the layout before, are
within the limit (open, listed). A whole run of
the slice ECO was not finished on this layout.

The slice ECO misses setup by 9.73 ps (OpenROAD's routed report) on the
credit floor path, where the ECO's floor term enters the middle of the
advance cone; it stands in signoff/pending with its cause and the two
attempts made. So the design is not signed off at this commit. Release 1.0
keeps its sign-off of all six configurations (runs/release.rst), on RTL that
has the faults mended since.

Open besides: the core-clock insertion (669.1 ps at SS against 645 ps in the
release build, after five attempts) and flat setup at SS in functional mode
(-2.43 ps at a host data input in the release build), neither measured again
on the new layouts. Each open item stands in signoff/pending, and the runs
behind them in runs/closure.rst, runs/release.rst, runs/rtl_repairs.rst and
runs/reload_repairs.rst.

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
| Core clock, setup at SS | 640 ps, met | this layout, routed reports: slice +2.71 ps, pair_switch +18.20 ps, engine +0.66 ps, slice ECO -9.73 ps (open, listed), engine ECO +0.35 ps; sign-off pair_switch +18.2 ps; sign-off slice +2.71 ps, engine +0.7 ps, engine ECO +0.3 ps (slack checks of runs without a verdict). Repaired RTL of runs/rtl_repairs.rst: sign-off slice +7.54, engine +1.2 ps. Release 1.0: sign-off slice +20.1, pair_switch +18.2, engine +2.85 ps, ECO +10.1, +18.2, +3.83 ps | runs/reload_repairs.rst; release build |
| Hold at FF | met | this layout, routed reports: slice +3.74 ps, pair_switch +6.65 ps, engine +3.89 ps, slice ECO +3.74 ps, engine ECO +2.87 ps; sign-off pair_switch +6.65 ps; sign-off slice +3.74 ps, engine +3.9 ps, engine ECO +2.9 ps (same runs). Release 1.0: sign-off +3.8, +6.7, +3.70 ps, ECO +3.3, +6.7, +3.88 ps | runs/reload_repairs.rst; release build |
| Flat timing across the hierarchy | met at SS and FF, both modes | functional mode in OpenSTA: setup at SS -2.43 ps at a host data input (open, listed; ECO -3.48 ps), met at FF; hold +13.95 ps at SS, +3.80 ps at FF; shift mode met (hold +3.76 ps at FF) | make flat-timing in make signoff, release build |
| Core-clock insertion from the clk pin | at most 645 ps | 669.1 ps at SS (open; ECO 670.8 ps) | make clock-tree-check in make signoff, release build |
| Skew across the hierarchy, within a partition | 120 ps, 60 ps | 80.9 ps across at SS, 70.5 ps at FF; slices 26.2 ps, pair switch 58.0 ps at SS; port registers 28.7 ps from the flat mean against 30 ps. This layout: sign-off's port register skew 37.78 ps at SS against 32 ps at one register (open, listed), pair switch 30.1 ps of its 60 | make clock-tree-check in make signoff, release build; sign-off clocks, runs/reload_repairs.rst |
| Static IR drop | 1 % in a partition, 2 % at the top | engine, fed by one VDD and one VSS bump every 40 um over the whole block (bump plan, integration notes Section 1): 1.76 % (VDD) and 1.53 % (VSS) on the top with the OpenROAD views (repaired RTL), 1.77 % and 1.53 % in the release build; slice 0.49 % and 0.50 % at 166.2 mW (repaired RTL), pair_switch 0.81 % and 0.79 % | sign-off ir, runs/rtl_repairs.rst and release build |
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
| Mutants caught by the testbench | 85 % of 30, 70 % of 20 in control logic | this layout: the mutant check passed in the whole runs of slice (83.3 % of all by the engine bench alone, which binds at a release, with the slice's pair word bench beside it), pair_switch and pair_switch ECO. CI rehearsal of b6fce0b: slice 86.7 % and 90 %, pair_switch 86.7 % and 95 %, engine 93.3 % and 85 % | mutant check, runs/reload_repairs.rst Section 5 |
| ECO revision on RTL: bench, throughput, latency | as the base | 16 of 16 bench items at the top on the RTL of commit 5f919a2 (ECO patch of c8e2a87); 32.0 elements per cycle; 20 cycles | bench check with -D variant=eco |
| ECO revision: coverage and mutants | as the base | engine 99.8 % and 99.4 %, mutants 96.7 % and 90 %; slice and pair_switch as the base | -D variant=eco, a6171b7 |
| ECO size | at most 300 cells added or moved per level | this layout: slice 50, pair_switch 0 (unchanged), engine 126 (make eco-cells). Release 1.0: 55, 0 and 123 | runs/reload_repairs.rst; release build |
| ECO timing through the change | met | this layout: slice -12.55 ps setup (open, listed), +14.36 ps hold; engine +58.61 ps setup, +11.75 ps hold | make eco-change, runs/reload_repairs.rst |
| Equivalence with the RTL | proved | this layout: sign-off's equiv and rtl checks passed in the runs of slice, pair_switch, the top and the top ECO (rtl for the ECO top as well); make equivalence and make equivalence-eco were not run by hand on it (CI runs them). Release 1.0: all six runs | sign-off, runs/reload_repairs.rst; release build |
| Scan shift and four-state runs | every chain shifts, no unknown control output | not run by hand on this layout (CI runs them); passed at all three levels on the layout of runs/rtl_repairs.rst and in both revisions of the release build | runs/rtl_repairs.rst; make signoff, release build |
| Sign-off | SIGNOFF PASS at every level, both revisions | this layout: SIGNOFF PASS for slice (with the new tests; its first run failed mutants alone), pair_switch and pair_switch ECO; top and top ECO without a verdict (24 and 21 checks passed); slice ECO open on setup (-9.73 ps, listed), its whole run not finished. Release 1.0: SIGNOFF PASS at all three levels of both revisions in one make signoff | runs/reload_repairs.rst Section 5; make signoff at a8c7c52 (runs/release.rst) |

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
