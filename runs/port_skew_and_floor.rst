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
slice-eco:slack:setup/func/SS is left for the slice ECO's sign-off run to
decide (Section 4).

make eco-cells on e2: slice 39 added or moved (35 added, 9 removed, 17
resized, 4 moved), pair_switch 0, engine 128 (128 added, 34 removed, 1
resized). make eco-change: slice setup -1.59 ps (open, listed), hold
+13.21 ps; engine +10.59 ps and +11.41 ps.
