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

![Engine after placement](doc/images/engine_placed.png)

The design is not signed off. This revision reaches placement at every level;
clock trees, routing, GDS and the full sign-off run are not done yet.

## Targets and measured results

The table below compares the targets with the measured results. Timing
figures are at the slow corner (SS, 0.63 V, 100 C) after placement with ideal
clocks, 5 % OCV and 20 ps setup uncertainty; nothing has been routed, so no
figure here is a sign-off figure.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 640 ps (1.5625 GHz) | placed WNS: slice +14.8 ps, pair_switch +18.4 ps, engine +21.2 ps | placement, CI run of 86ea513 |
| Throughput | at least 0.999 x 4 x LANES elements per cycle | 32.0 of 32 (ratio 1.000) | engine_tb +test=workload, 86ea513 |
| LANES | 4 to 8 | 8 | are_pkg.sv |
| Latency, ingress to egress | at most 20 cycles | 20 cycles | engine_tb +test=latency, 86ea513 |
| Merge trace against the model | equal cycle for cycle | 7 of 7 trace cases equal | merge_unit_tb, 86ea513 |
| Size | about 320,000 cells, 80 macros | 332,179 synthesized cells, 80 macros | runs/trial_synthesis.rst |
| Slice size | about 67,000 cells | 67,050 | runs/trial_synthesis.rst |
| Starting utilization | slice 62 %, pair switch 56 % | slice 65 %, pair switch 61 % at placement, after the scan swap | placement, 86ea513 |
| Top aspect ratio | 1.2 : 1 | 500.04 x 417.15 um (1.199 : 1) | flow/engine/config.mk |
| SLVT share | at most 25 % at every level | 10.6 %, 9.3 %, 3.3 % after synthesis | runs/trial_synthesis.rst |
| Mutants caught by the testbench | 85 % of 30, 70 % of 20 in control logic | slice 83.3 % and 90 %, pair_switch 83.3 % and 95 % (open items), engine 93.3 % and 85 % | mutant check, de9b2fb and a15fed5 |
| Equivalence of placed netlists and RTL | proved | proved at all three levels | make equivalence, 86ea513 |
| Clock insertion and skew | 645 ps; 120 ps and 60 ps | not measured: no clock tree yet | |
| Static IR drop | 3 % per rail (1 % + 2 %) | not measured | |
| Hold at SS and FF | met | not judged: no hold repair yet | |
| Sign-off | SIGNOFF PASS at every level, both revisions | not run past the early checks; the late change is not built | |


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
sign-off source checks (`lock,design,bench`) at every level, synthesis and
placement of every level at full size, the early constraint check on each
placed layout, equivalence of each placed netlist with the RTL, and the
floorplan and scan check. `make test` runs only the model tests and unit
testbenches. Build results go to build/, which may be a link to a cache folder.

Open items stand in signoff/pending, each with its figure.
