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

The design is not signed off, and no release has been tagged. Every level of
the base is routed to GDS with no router violation, and both revisions are
built to GDS from a clean clone. In the release build's sign-off runs the
slice and the pair switch give SIGNOFF PASS in the base revision, and pass
every design check in the eco revision (their record check failed only
because the eco configurations had no recorded figures yet). The top fails
setup at SS by 5.0 ps at 44 peer inputs and its IR share (6.4 % against
2 %) once the slices count with their own power, and its run had not
finished drc. The top's ECO misses setup through the change by 22.8 ps, and
its sign-off run was not made. The clock insertion (668.4 ps against 645 ps),
flat timing and the pair switch's flat skew are open too.

The open items, each with its figure and cause, stand in signoff/pending, and
the runs behind them in runs/closure.rst, runs/eco.rst and runs/release.rst.

## Targets and measured results

The table below compares the targets with the measured results. Timing is
extracted, at SS (0.63 V, 100 C) for setup and FF for hold, with 5 % OCV and
the specified uncertainties. "Release build" is the layout that `make
signoff` built from a clean clone of commit f2b5e4e at 8 threads, which later
commits leave unchanged (runs/release.rst); r21 is run r21 of
runs/closure.rst, before the pair switch's channel stripes.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS, routed | 640 ps, met | slice +3.3 ps, pair_switch +11.8 ps, engine -24.4 ps at host_tready alone (open) | report_final, release build |
| Hold at FF, routed | met | slice +3.6 ps, pair_switch +8.1 ps, engine +2.6 ps | report_final, release build |
| Flat timing across the hierarchy | met at SS and FF, both modes | setup at SS in func -14.0 ps (open), met in shift and at FF; hold +14.5 ps at SS, -4.8 ps at FF (open) | make flat-timing, release build |
| Core-clock insertion from the clk pin | at most 645 ps | 668.4 ps at SS (open) | make clock-tree-check, release build |
| Skew across the hierarchy, within a partition | 120 ps, 60 ps | 91.9 ps across at SS; slices 27.5 ps, pair switch 65.8 ps at SS (open); port registers 30.4 ps from the flat mean at SS against 30 ps (open) | make clock-tree-check, release build |
| Static IR drop | 1 % in a partition, 2 % at the top | pair_switch 0.81 % (1.29 % before its channel stripes); others in the sign-off runs below | sign-off ir, e0fa90c |
| Throughput | at least 0.999 x 4 x LANES elements per cycle | 32.0 of 32 (ratio 1.000) | engine_tb +test=workload |
| LANES | 4 to 8 | 8 | are_pkg.sv |
| Latency, ingress to egress | at most 20 cycles | 20 cycles | engine_tb +test=latency |
| Merge trace against the model | equal cycle for cycle | 7 of 7 trace cases equal | merge_unit_tb |
| Size | about 320,000 cells, 80 macros | 332,179 synthesized cells, 80 macros | runs/trial_synthesis.rst |
| Starting utilization | slice 62 %, pair switch 56 % | 62.9 % and 56.2 % at the floorplan | make targets-utilization, 5443afd |
| Channels between partitions | at most 12 um | 12.0 um everywhere | make targets-channels, 5443afd |
| Top aspect ratio | 1.2 : 1 | 510.12 x 425.1 um (1.2 : 1) | flow/engine/config.mk |
| SLVT share | at most 25 % at every level | slice 13.2 %, pair_switch 11.2 %, engine 2.8 % | make targets-slvt, 5443afd |
| Coverage | 90 % of lines and branches | engine 99.7 % and 99.3 %, slice 99.8 % and 99.7 %, pair_switch 100 % | coverage check, 9b0b13e |
| Mutants caught by the testbench | 85 % of 30, 70 % of 20 in control logic | slice 90 % and 90 %, pair_switch 86.7 % and 95 %, engine 93.3 % and 85 % | mutant check, 9b0b13e and a15fed5 |
| ECO revision on RTL: bench, throughput, latency | as the base | 16 of 16 bench items at the top, 15 of 15 at each partition; 32.0 elements per cycle at floor 7; 20 cycles | bench check with -D variant=eco, a6171b7 |
| ECO revision: coverage and mutants | as the base | engine 99.8 % and 99.4 %, mutants 96.7 % and 90 %; slice and pair_switch as the base | -D variant=eco, a6171b7 |
| ECO size | at most 300 cells added or moved per level | slice 55, pair_switch 0 (unchanged), engine 123 | make eco, release build |
| ECO timing through the change | met | slice +6.0 ps setup, +13.6 ps hold through the change; engine -22.8 ps setup at SS (open), +1.7 ps hold; routed ECO top -37.1 ps setup, +2.6 ps hold | make eco, release build |
| Equivalence with the RTL | proved | base proved at all three levels (r21); ECO proved at all three levels | make equivalence, equivalence-eco |
| Scan shift and four-state runs | every chain shifts, no unknown control output | passed at all three levels of the base (release build); the eco revision passed on the earlier base (runs/eco.rst) | make scan-shift four-state |
| Sign-off | SIGNOFF PASS at every level, both revisions | base: slice SIGNOFF PASS, pair_switch SIGNOFF PASS, engine fails slack (-5.0 ps) and ir (6.4 %), drc unfinished; eco: slice and pair_switch 29 of 29 design checks pass, record failed (no recorded figures), engine not run | runs/release.rst |

The RTL is frozen at commit c44a66d (doc/specification.rst, Section 16). Three
changes followed from the top's sign-off run and its layouts (commits 5c0b0a9,
3aaaa07 and 8e3187e, runs/closure.rst).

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
its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with NumPy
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
not list.

`make signoff` builds both revisions of every level to GDS and runs the
sign-off command in full on its six configurations side by side, each with
its own folder in build/signoff (LEVEL and LEVEL-eco) and its own cores
(SIGNOFF_CORES_LEVEL). The scan shift, four-state, flat timing, clock tree and
target scripts run with them, and a summary gives each run's verdict line and
the time taken. Six whole runs at once need more than the machine's 47 GB
(runs/release.rst). `make signoff-base` runs the base revision alone, one
level after another. `make views` writes the hand-off views of both
revisions to build/views, and `make views-base` those of the base revision
alone (the integration notes, Section 11). `make test` runs only the model
tests and unit testbenches. `make bench coverage mutants VARIANT=eco`,
`make unit-test VARIANT=eco` and `make synth-LEVEL VARIANT=eco` run the eco
revision from the patched copy that `make eco-source` writes to
build/eco/src. Build results go to build/, which may be a link to a cache
folder.
