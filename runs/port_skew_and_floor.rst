==========================================
Port Register Skew and the ECO Floor Term
==========================================

This record follows runs/reload_repairs.rst. It covers the two items that
record left open on the layouts of commit 0e26731: the port register skew of
the top (one register 37.78 ps from the mean at SS, against 32 ps) and the
slice ECO's setup miss on the credit floor path (-9.73 ps). The RTL, the
partitions' base layouts and the top's routed base are those of
runs/reload_repairs.rst; the routed top was made again from the same inputs
and gave the same figures to the last digit (closing stage, "routed" lines).

1 Port Register Skew of the Top
===============================

Sign-off bounds each top register that a data port reaches, or that reaches
one, to 32 ps from the mean clock arrival of all such registers at SS. The
closing stage of run r4 had put a BUFx2_SL in front of the clock pin of
u_dense_assembly.read_copy_q[0] to mend its setup from dense_tready, and that
register also drives the dense output mux, so it is a port register; the
delay put it 37.78 ps after the mean. The stage bounded a clock shift by
25 ps against the output slack, not against the port register mean.

The stage now (commit 0083624):

* finds the port registers as the clock tree check and sign-off count them
  (4,127 top registers on the host, dense, peer and egress data ports), and
  their mean late arrival at SS;
* keeps a clock move or a clock delay of a port register only where that
  register's arrival stays within 28 ps of the mean (the arrivals of the
  session are derated by 1.05 at SS, so the bound stands some 5 ps inside
  sign-off's);
* gives a setup-bound register end that its path cannot mend a faster
  flavour of its own scan flop (SDFHx*_L to SDFHx*_SL: smaller setup time and
  clock to output, the same outline, so no new routing), kept only where
  every path that the register launches still meets its margins.

A hold buffer bypass was tried in a session on the database of r5 and not
kept: the hold buffer in front of the read pointer copies' first gate
(hold73844, 33 ps at SS) also serves u_dense_assembly.read_q, whose hold at
FF through that gate was +2.79 ps, so no load could leave it.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Run
     - Closing stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Widest port register distance (ps)
   * - r4
     - as in runs/reload_repairs.rst
     - +0.55
     - +2.78
     - about 35.8 (read_copy_q[0], 665.6 ps against about 629.9)
   * - r5
     - clock moves and delays of port registers within 28 ps of the mean
     - -0.99 (read_copy_q[0])
     - +2.79
     - 27.93
   * - r6
     - and faster flavours of the ends' own scan flops
     - +0.55 (u_pair_switch/scan_in[1])
     - +2.75 (read_q)
     - 28.01

Figures are the closing stage's own (its extraction, the router's timer);
the distances are of derated late arrivals at SS. In r6 ten registers took
the SLVT flavour, among them read_copy_q[0] (setup margin -1.54 to +2.70 ps
in round 1) and read_copy_q[3]; read_copy_q[0] then moved to a nearby leaf
within the bound in round 2. On the routed top before the stage the widest
distance was already 27.88 ps, at a slice 3 dense output register of the
fourth north tap (set 20 ps early since commit 9967423).

OpenROAD's routed report of r6 (make report-engine): setup +0.66 ps at SS,
hold +2.21 ps at FF (host_tdata[311] to u_host_ingress.port_data_q[311]); r4
read +0.66 and +3.89 ps.

2 Floor Term of the Slice ECO
=============================

The ECO patch gives one base net of the slice, _068981_ (the credit
compare's AO22, which feeds the advance decision of 27 ends), the new
function "old OR floor term". It used to put an OR2 after that net and move
the net's loads to the OR2's output: 25 ps on a path that the base meets by
+2.71 ps. The patch now takes such a term into the net's driver where that
cell has a twin with one more OR input (AO22 to AO221, AO21 to AO211, OR2 to
OR3, OR3 to OR4, each checked against the Liberty functions), every old load
moves to the new function and nothing new reads the old one
(flow/scripts/eco_patch.py, absorb_gates; eco::remaster in
flow/eco/common.tcl puts the twin at the driver's place under its name;
commit a4ed37e). Here _114769_ became AO221x2_ASAP7_75t_SL with the term on
C; the term's own cells are as before. Two unit cases in
tests/test_eco_patch.py cover the merge and the refusal when the term reads
the old net; the merge case failed with the merge taken out.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Run
     - Patch
     - Setup through the change, ECO session (ps)
     - Routed setup at SS (ps)
     - Routed hold at FF (ps)
   * - e1
     - OR2 after _068981_
     - -12.55
     - -9.73 (TNS -54.38)
     - +3.74
   * - e2
     - term taken into _114769_ (AO221)
     - -1.59
     - +1.58
     - +3.74

Routed figures are OpenROAD's routed report (make eco-report-slice). The
ECO session's repair rounds went from -104.0 to -24.5, -2.59 and -1.59 ps in
its own timer (rounds of three, as before), which reads the change 3.2 ps
worse than the routed report on the same end (ingress_credit_q). The item
slice-eco-change-setup stays in signoff/pending with the new figure;
slice-eco:slack:setup/func/SS was left for the slice ECO's sign-off run to
decide (Section 3).

make eco-cells on e2: slice 39 added or moved (35 added, 9 removed, 17
resized, 4 moved), pair_switch 0, engine 128 (128 added, 34 removed, 1
resized). make eco-change: slice setup -1.59 ps (open, listed), hold
+13.21 ps; engine +10.59 ps and +11.41 ps.

3 Sign-off
==========

Whole runs with --record, each in its own folder of build/signoff; the logs
are copied in runs/signoff/current. The partition base runs and the pair
switch ECO run are those of runs/reload_repairs.rst, Section 5, whose
layouts the top uses unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Tree
     - Result
   * - slice-eco
     - a4ed37e
     - stopped by the kernel for memory after 17 minutes, beside the top's
       run and the top ECO's layout (its Python process held 8.4 GB)
   * - engine
     - 0083624
     - stopped after 28 checks had reported: clocks failed only on the
       pending row of the port skew ("nothing fails under the pending row
       ...: remove the row"), port skew itself passed, and every other check
       that had reported passed; the row was taken out (58222d3)
   * - slice-eco
     - 0083624
     - slack failed only on the pending row of its setup, which passed; the
       row was taken out (58222d3) and the run stopped
   * - slice-eco
     - 58222d3
     - frozen failed on the exception hold*, which no change matches any
       more (6b7c5d3); stopped
   * - slice-eco
     - 6b7c5d3
     - stopped by the kernel for memory after 25 minutes beside the top's
       run; made again once the top's run was in its drc check
   * - engine
     - 58222d3
     - SIGNOFF PASS, 29 passed: setup +0.66 ps at SS, hold +2.21 ps at FF,
       port skew 30.19 ps at SS (31.06 ps at TT, 30.59 ps at FF) against
       32 ps, at u_dense_assembly.g_out[3].g_entry[0].data_q[49] (0 of 4,135
       port registers over), IR 1.77 % (VDD) and 1.53 % (VSS) against 2 %,
       879.8 mW, mutants 93.3 % of all and 85 % of control, drc on 448
       of the die's 2,236 windows; 124 minutes at -j 10, beside the slice ECO's runs
   * - slice-eco
     - 6b7c5d3
     - SIGNOFF PASS, 29 passed: setup +1.58 ps at SS, hold +3.74 ps at FF,
       42 ECO cells (of 300), port skew 10.9 ps of 32, IR 0.49 % and
       0.50 % against 1 %, 166.3 mW, mutants 96.7 % and 90 %; 91 minutes at
       -j 4
   * - engine-eco
     - 6b7c5d3
     - no verdict: clocks failed on the clock slew at TT, 99.5 ps against
       60 ps at slice_credit_floor_q[0][2] (5 of 18,258 clock pins over, the
       three new credit floor registers of slice 0 among them); the 27 other
       checks that had reported passed (frozen 8 of 8, slack 33 of 33, ir,
       lvs, mutants, gatesim, equiv and rtl among them). Stopped by hand in
       drc (76 of 448 windows), since the verdict was decided, to lay out the
       mend below.

The ECO patch put each new register that drives new pins of a block beside
those pins, and on the leaf of the nearest register of its clock. Slice 0's
credit floor pins lie 110 um from that leaf's buffer (the three registers at
y = 309 to 312 um, clkbuf_leaf_60 at y = 201 um), so the leaf's wire took
their clock slew over the limit. The patch now keeps such a register beside
its pins only where the nearest register of its clock is within 20 um, and
otherwise puts it beside that register, so that the data wire to the pins
takes the distance (commit 97fc63c, run e3: slice 0's three registers at
(10.2, 226.4) um; the other slices' registers had a leaf within reach and
stay where they were). On e3: make eco-cells 112 added or moved at the
top, make eco-change +64.27 ps setup and +11.72 ps hold through the change,
OpenROAD's routed report +0.49 ps setup at SS and +2.84 ps hold at FF. A
partial sign-off run of e3 (--only clocks,slack,frozen, -j 8) passed frozen
(8 of 8) and slack (33 of 33); its clocks check had not reported when the
run was stopped for the hand-off, and e3 has no whole run.

4 Flat Timing and the Clock Tree
================================

make flat-timing and make clock-tree-check on the base revision of r6, with
every level's SPEF written again from its final database (flat timing reads
the slices' and the pair switch's netlists and parasitics with the top's,
as one design; functional mode in OpenSTA, shift mode in the router's timer;
FLAT_THREADS 2, four sessions side by side):

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - func, SS
     - -13.17 (open)
     - -3.88 (open)
     - setup: local_valid_q[0] of the top into u_pair_switch/
       u_egress_buffer_0.local_valid_q; hold: u_pair_switch/u_flit_packer.
       egress_data_q[303] into u_egress_port.in_data_q[303]
   * - func, FF
     - +108.35
     - -6.52 (open)
     - hold: u_slice_1/dense_data_q[114] into u_dense_assembly.
       in_data_q[242], and other dense data bits
   * - shift, SS
     - +77.32
     - -3.40 (open)
     - as functional mode at SS
   * - shift, FF
     - +205.07
     - -6.43 (open)
     - as functional mode at FF

Every path that misses in the flat sessions crosses a partition boundary,
and sign-off's slack check of the same top, which times the partitions by
their Liberty views, meets them all (setup +0.66 ps, hold +2.21 ps at FF).
On the worst hold path the top register's clock arrives 66 ps after the
slice register's at FF, and the flat session reads the path at least 8.7 ps
worse than the view-based timing does (sign-off's worst hold at FF is
+2.21 ps, at another end); on the worst setup path the pair switch
register's clock arrives 78 ps before the top register's at SS, at least
13.8 ps worse than in the view-based timing. The release
build read flat setup -2.43 ps at SS and met flat hold (+3.80 ps at FF);
its layout differs from this one in the closing stage and the partitions.
A session of the closing stage's timer on the closed top (the partitions as
their views, the stage's extraction) reads the two worst hold paths as met
by wide margins: u_slice_1/dense_data[114] into in_data_q[242] at +28.23 ps
at FF, and u_pair_switch/egress_data[303] into u_egress_port.in_data_q[303]
at +67.00 ps at SS. The views give each output one table, the late path at
their corner with the late derate (write_timing_model): the fast slice view
reads clk to dense_data[114] as 234.6 ps, which the top derates early to
222.9 ps, where the flat session reads 188.3 ps from the same clock pin.
The top's timing, sign-off's slack check among it, so reads hold across the
partition boundaries 35 ps too late at FF and more at SS. The items stand
in signoff/pending (flat-setup-slow-func and four flat-hold rows). Hold buffers at the top's boundary ends with a margin for
the views' reading, or a closing stage that times the partition boundary
flat, were not laid out in this session.

The ECO revision (make flat-timing VARIANT=eco on e2) reads the same paths:
setup -14.53 ps at SS, hold -2.78 ps at SS and -6.34 ps at FF in functional
mode, hold -2.30 ps and -6.25 ps in shift mode, setup met at FF and in shift
mode; its clock tree check gives insertion 671.2 ps at SS, skew across the
hierarchy 68.1 and 73.5 ps, port registers 28.4 and 28.8 ps from the flat
mean.

make clock-tree-check: insertion 670.9 ps at SS against 645 ps (open, at
u_pair_switch/u_peer_fifo_1_1.staged_word_q[38]); skew across the hierarchy
67.9 ps at SS and 73.7 ps at FF (of 120), within the pair switch 58.0 ps and
49.8 ps, within each slice 26.3 ps and 22.5 ps (of 60); port registers 28.0
ps at SS and 28.5 ps at FF from the flat mean (of the project's 30 ps).

5 Not Done
==========

* A whole sign-off run of the top ECO of e3, and so a verdict for the top
  ECO on this layout; the mend of its clock slew (Section 3) has no unit
  case in tests/test_eco_patch.py.
* The flat misses of Section 4 were not mended: they need partition views
  whose arcs serve hold (the early path) as well as setup, or a closing
  stage that times the partition boundary flat, then the top's layout and
  the top's and the top ECO's sign-off runs again, some four hours on this
  machine.
* make equivalence and make equivalence-eco, the scan shift and four-state
  netlist runs, the early checks and a CI rehearsal were not run by hand on
  these layouts; CI runs them on a clean checkout.
* The ECO session's own extraction reads the slice ECO's credit floor path
  3.2 ps worse than OpenROAD's routed report and sign-off; the cause was not
  looked into.

6 Weaknesses
============

* Port skew of the top stands 1.8 ps inside sign-off's 32 ps at SS and
  0.9 ps at TT (30.19 and 31.06 ps, both at a slice 3 dense output register
  of the fourth north tap); the closing stage holds its own moves within
  28 ps of the mean in derated late arrivals, but the tree itself leaves
  that register at 28 ps in the stage's terms.
* Ten scan flops of the top are SLVT now (the dense read pointer copies 0
  and 3 and eight host data port registers). Their launched paths met their
  margins in the closing stage's timer and sign-off's timing passed; their
  share of the leakage was not counted.
* The ECO patch's merge of an OR term into its driver is checked against
  the Liberty functions and by the equivalence checks of the ECO netlist; its
  unit cases cover one merge (OR2 to OR3) and one refusal.
