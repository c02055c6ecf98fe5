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

@RESULTS@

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
