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
files) and the `engine` top.

![Engine after routing](doc/images/engine_routed.png)

The design is not signed off. Every level is routed to GDS. The top misses
setup at SS by 16.7 ps and hold at FF by 8.6 ps on its host data inputs, the
clock insertion is 671.2 ps against 645 ps, and the pair switch's last
sign-off run failed its IR share (1.29 %) and one port skew (32.4 ps against
32 ps) after its clock tree was rebuilt (runs/closure.rst, signoff/pending).
The late change (the CREDIT_FLOOR register) is written as a patch in eco/ and
passes the bench, coverage and mutant checks at every level on RTL. Its layout
is a scripted ECO on the routed base (`make eco`, Late Change Layout ECO Run),
proved equal to the patched RTL at every level, with 55, 0 and 128 cells added
or moved in the slice, the pair switch and the top. The eco revision has had
no full sign-off run.

## Targets and measured results

The table below compares the targets with the measured results. Timing is
extracted, at SS (0.63 V, 100 C) for setup and FF for hold, with 5 % OCV and
the specified uncertainties. The layout, flat timing and clock figures come
from runs r9 to r15 of runs/closure.rst (`make flow` at 8 threads), as the
last column names; the sign-off figures from the runs that the last column
names.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 640 ps, met | slice +3.3 ps, pair_switch +2.0 ps, engine -16.7 ps (open) | routed timing, r15 |
| Hold at SS and FF | met | slice +3.6 ps, pair_switch +8.1 ps, engine -8.6 ps at FF (open) | routed timing, r15 |
| Flat timing across the hierarchy | met at SS and FF, both modes | setup at SS in func -5.0 ps (open), met in shift and at FF; hold +1.7 ps at SS, -17.4 ps at FF (open) | make flat-timing, r9 |
| Core-clock insertion from the clk pin | at most 645 ps | 671.2 ps at SS (open) | make clock-tree-check, r9 |
| Skew across the hierarchy, within a partition | 120 ps, 60 ps | 58.8 ps across; slices 27.5 ps, pair switch 58.8 ps at SS | make clock-tree-check, r9 |
| Core-clock port registers | within 30 ps of their mean | 24.0 ps at SS, 24.3 ps at FF | make clock-tree-check, r9 |
| Throughput | at least 0.999 x 4 x LANES elements per cycle | 32.0 of 32 (ratio 1.000) | engine_tb +test=workload |
| LANES | 4 to 8 | 8 | are_pkg.sv |
| Latency, ingress to egress | at most 20 cycles | 20 cycles | engine_tb +test=latency |
| Merge trace against the model | equal cycle for cycle | 7 of 7 trace cases equal | merge_unit_tb |
| Size | about 320,000 cells, 80 macros | 332,179 synthesized cells, 80 macros | runs/trial_synthesis.rst |
| Starting utilization | slice 62 %, pair switch 56 % | 62.9 % and 56.2 % at the floorplan; 68.2 % and 68.9 % routed | make targets-utilization, 5443afd |
| Channels between partitions | at most 12 um | 12.0 um everywhere | make targets-channels, 5443afd |
| Top aspect ratio | 1.2 : 1 | 510.12 x 425.1 um (1.2 : 1) | flow/engine/config.mk |
| SLVT share | at most 25 % at every level | slice 13.2 %, pair_switch 11.2 %, engine 2.8 %, whole 11.4 % | make targets-slvt, 5443afd |
| Static IR drop | 1 % in a partition, 2 % at the top | slice 0.50 %, pair_switch 0.99 %, engine passes its 2 % (bump sources on M9) | sign-off ir, 5443afd |
| Coverage | 90 % of lines and branches | engine 99.7 % and 99.3 %, slice 99.8 % and 99.7 %, pair_switch 100 % | coverage check, 9b0b13e |
| Mutants caught by the testbench | 85 % of 30, 70 % of 20 in control logic | slice 90 % and 90 %, pair_switch 86.7 % and 95 %, engine 93.3 % and 85 % | mutant check, 9b0b13e and a15fed5 |
| ECO revision on RTL: bench, throughput, latency | as the base | 16 of 16 bench items at the top, 15 of 15 at each partition; 32.0 elements per cycle at floor 7; 20 cycles | bench check with -D variant=eco, a6171b7 |
| ECO revision: coverage | 90 % of lines and branches | engine 99.8 % and 99.4 %, slice 99.8 % and 99.7 %, pair_switch 100 % | coverage check with -D variant=eco, a6171b7 |
| ECO revision: mutants | 85 % of 30, 70 % of 20 in control logic | engine 96.7 % and 90 %, slice 90 % and 90 %, pair_switch 86.7 % and 95 % | mutant check with -D variant=eco, a6171b7 |
| ECO size | at most 300 cells added or moved per partition and in the top | slice 55, pair_switch 0, engine 128 | make eco-cells, c3acc07 (Late Change Layout ECO Run, Section 4) |
| ECO routed timing | as the base | slice +3.3 ps, pair_switch +2.0 ps, engine -14.7 ps at SS; hold at FF +3.6 ps, +8.1 ps, -7.3 ps (the base's host input misses) | routed timing, c3acc07 |
| Equivalence of routed netlists and RTL | proved | proved at all three levels; the ECO netlists against the patched RTL too | make equivalence, r11; make equivalence-eco, c3acc07 |
| Scan shift and four-state runs | every chain shifts, no unknown control output | passed at all three levels, also on the ECO layouts | make scan-shift four-state, r11; VARIANT=eco, c720495 |
| Sign-off | SIGNOFF PASS at every level, both revisions | slice SIGNOFF PASS (5443afd); pair_switch SIGNOFF PASS on 5443afd, FAIL on ir and clocks on d64660f (runs/signoff/pair_switch.txt); engine: on the layout of 4ade670 every check that finished passed but slack and one port buffer (fixed since), and its drc, levels and record had not finished; no full run of the top on r15; the eco revision has had its RTL checks and the frozen, equiv and electrical groups, which passed at every level | signoff run, 5443afd and r4; eco groups on c3acc07 (Late Change Layout ECO Run, Section 6) |

The RTL is frozen at commit c44a66d (doc/specification.rst, Section 16). Three
changes followed from the top's sign-off run and its layouts (commits 5c0b0a9,
3aaaa07 and 8e3187e, runs/closure.rst).

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; LANES is set in are_pkg.sv |
| tb/ | Engine testbench (all levels), unit testbenches, macro and clock-gate models |
| model/ | Python reference model, including the cycle-exact merge model |
| tests/ | Model tests and generated merge trace cases (tests/cases) |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | Floorplan, pin, macro, power grid, scan, spare-cell and placement scripts and settings |
| designs/ | Design files of the three levels for the sign-off command |
| signoff/ | Sign-off configurations, locked limits and the list of open items (pending) |
| scripts/ | Floorplan and scan check, file lists |
| doc/ | Specification, interface, integration notes, design review, layout pictures |
| eco/ | The late change as a patch on rtl/ and tb/, and the make include that applies it (eco/README.rst) |
| runs/ | Run table and run records |
| tools/ | Everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with NumPy and
pytest, and the team's synthesis, layout, simulation and equivalence tools
listed in tools/README.rst. Only a `SIGNOFF PASS` from `signoff run` counts as
signed off.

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
reroutes, on a path through the change that still misses after three repair
rounds, or on more than 300 cells added or moved at a level.
`make signoff` builds both revisions of every level to GDS and runs the
sign-off command in full on its six configurations side by side, each with
its own folder in build/signoff (LEVEL and LEVEL-eco) and its own cores
(SIGNOFF_CORES_LEVEL: 4 for each top, 2 for each slice, 1 for each pair
switch). The scan shift, four-state, flat timing, clock tree and target
scripts run with them, and a summary gives each run's verdict line and the
time taken. `make signoff-base` runs the base revision alone, one level
after another. `make test` runs only the model
tests and unit testbenches. `make bench coverage mutants VARIANT=eco`,
`make unit-test VARIANT=eco` and `make synth-LEVEL VARIANT=eco` run the eco
revision from the patched copy that `make eco-source` writes to
build/eco/src. `make views` writes the hand-off views of both revisions to
build/views, and `make views-base` those of the base revision alone (the
integration notes, Section 11). Build results go to build/, which may be a
link to a cache folder.

Open items stand in signoff/pending, each with its figure.
