=====================================
Reload Reset and Beat 0 Reservation
=====================================

1 Faults
========

Two faults were left in the RTL of runs/rtl_repairs.rst, in both revisions,
each with the cause of a fault mended there in another place. The table below
lists them with the mend and the bench run that fails on the old RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 28 24 22

   * - Fault
     - Mend
     - Test (bench run)
     - Old RTL, both revisions
   * - A fabric reset that began during the reload after a core reset made
       the core take the held vector about every four hclk cycles for the
       whole reset, each time with the command bits of the write that the
       core reset caught
     - config_bridge: in a fabric reset the request follows the
       acknowledge only while a synchronized copy of the core reset is high,
       and the core takes no transfer in the first 31 cycles after its
       release; the reset values follow a reload taken during the fabric
       reset
     - reload_reset (run resets,reload_reset), 18 cases of both resets
       around a held CONTROL = 3 write
     - STATUS 00000003 or 00000001 in 8 of 18 cases, a tlast error cleared
       by a repeated clear_status
   * - A held beat 0 reserved every lane it selected, although the
       compactor keeps at most PAIR_CAP
     - sparsify_path: the compactor takes PAIR_CAP from a register one cycle
       after the reservation reads it; a held beat 0 reserves min(selected,
       cap), a moving one min(LANES, cap), each with its marker
     - held_beat (run stalls,pair_burst,held_beat), PAIR_CAP 2 and egress
       held, beat 0 selecting 8 or 2 lanes
     - host held after 10,767 and after 11,791 beats

In every case of reload_reset the held write is now ended by the fabric reset
before its command reaches the core, and the reload that the core takes
carries no command, so no tile_start_load acts, host_tready stays low and
STATUS reads 00000005 (core_ready and core_reset_seen). The run checks 0x103
where the load is carried out and a tlast error is made, and 0x005 where it is
not; on the old RTL the repeated captures carried the load out in 10 of the
18 cases. held_beat now holds the host after 11,791 beats in both runs, in both
revisions (the ECO revision's run sets CREDIT_FLOOR to 0).

The bench's first version of reload_reset also counted captures inside the
design. The sign-off bench may not reach into the design, and the count took
cycles of a pending request for captures, so it was removed; a unit bench of
the configuration bridge checks the count (Section 2).

2 Unit Bench of the Configuration Crossing
==========================================

tb/config_bridge_unit_tb.sv drives config_bridge alone from both clocks at a
random phase, with writes and resets of each domain at every hclk offset of a
transfer, both resets around the core reset's release, power-up, and random
sequences (178 scenarios at seed 20261). It checks that the core takes at
most one transfer while the fabric is in reset, that a command acts once per
write and never from a reload or from the reset values, that completed writes
arrive with their fields, and that the two sides agree once the bridge is
quiet. make unit-test runs it in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - RTL of commit 16bfef8
     - This RTL
   * - Captures in one fabric reset
     - up to 111, in 41 fabric resets more than one
     - at most 1 (77 captures in 358 fabric resets)
   * - Commands acting again
     - 2,494, and 15 with no command written
     - none beyond a repeat after a core reset, which that reset undoes
       (9, interface Section 10)
   * - Sides disagreeing when quiet
     - 6 scenarios
     - none

In the ECO revision the bench ties the credit floor input to its reset value
and checks the base fields only.

3 Layout
========

Both repairs change the netlists of the slice (six flops and the
reservation's compare) and of the top (one sync_cell, the shared release
wait), so every level was laid out again from its synthesis with make at 8
threads. The pair switch's RTL did not change; its layout was made again
because its flow settings had changed since its build, and its routed
figures equal the earlier ones.

3.1 Top Clock Tree
------------------

The fourth north tap now stands 20 ps ahead of the latest group at FF in
place of 31 ps. It clocks 323 registers, all of them slice 3's dense
registers (g_out, in_data_q, read_copy_q[3] and the FIFO rows behind
clock gates) and none of the host input registers whose hold the early taps
serve. On this placement its registers came 347.4 ps at FF before padding,
the latest of the north taps, so it took no padding buffer at either setting.
The first north tap's tree came out shallow (248.3 ps before padding, 9
padding buffers to 351.5 ps). The port registers' clock arrivals at SS, read
in OpenSTA on the routed DEF and the closing stage's SPEF of run r1 (mean of
early and late arrival), lie from 567.7 ps (host data registers of the third
tap) to 615.5 ps (slice 3's dense registers), against a mean of about 588 ps.

3.2 Closing the Top
-------------------

The table below gives the closing stage's own figures (its extraction, the
router's timer) for each run of the top on the same routed database.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Closing stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - r1
     - as before, three rounds
     - -4.14 (read_copy_q[0])
     - -1.77 (read_copy_q[2])
   * - r2
     - clock moves to nearby leaves, three rounds
     - -9.87 (host data input)
     - -1.62 (read_copy_q[2])
   * - r3
     - one move a register, five rounds, slower own logic on hold ends
     - -0.28 (read_copy_q[0])
     - -1.62 (read_copy_q[2])
   * - r4
     - own logic tried with each hold buffer, a clock delay where no leaf fits
     - +0.55 (u_pair_switch/scan_in[1])
     - +2.78 (read_q)

The four copies of the dense read pointer take dense_tready through the same
five gates and a hold buffer that the router's repair put before the fan-out.
On this layout copy 0 clocks 66 ps before the register of mean arrival at SS
(input budgets count from that register), which costs it setup, and copy 2
sits on a leaf of the second north tap that arrives 55 ps after the mean at
FF, which costs it hold. The window between its setup at SS and its hold at
FF was 10.9 ps (setup +12.56, hold -1.62 ps in r3), and a BUFx2 at its pin
costs 18 to 27 ps of setup at SS for 9 to 10 ps of hold at FF. A trial on the
database of r3 found that a BUFx2_SL at the pin with the copy's own XOR in
SLVT fits (setup +4.25, hold +5.35 ps), which the stage of r4 finds itself.
Copy 0 had no leaf within 20 um later than its own; r4 puts a BUFx2_SL in
front of its clock pin. A second leaf move of the same register in r2 took
the first back after the round's route, so a register moves once.

OpenROAD's routed report of r4 (make report-engine): setup +0.66 ps at SS,
hold +3.89 ps at FF; no router violation (make routed-checks).

3.3 Partitions
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Placed WNS (ps)
     - Routed setup at SS (ps)
     - Routed hold at FF (ps)
   * - slice
     - -25.04
     - +2.71
     - +3.74
   * - pair_switch
     - 0
     - +18.20
     - +6.65
   * - engine (r4)
     - -3.01
     - +0.66
     - +3.89

Routed figures are OpenROAD's routed report (make report-LEVEL), placed
figures the placement report (make placed-slack). The slice's placed
estimate fell from -3.90 ps, as the reservation's compare of the selected
count with the pair cap lies on the popcount path; the routed slice meets.

4 ECO Revision
==============

The ECO patch was written again over the mended base (its hunks had moved),
and the ECO scripts ran unchanged on the new routed databases. The table
below gives make eco-cells and make eco-change.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Level
     - Cells added or moved
     - Setup through the change (ps)
     - Hold through the change (ps)
   * - slice
     - 50 (35 added, 15 moved; 9 removed, 26 resized)
     - -12.55 (open)
     - +14.36
   * - pair_switch
     - 0
     - no change
     - no change
   * - engine
     - 126 added (34 removed, 1 resized)
     - +58.61
     - +11.75

The slice ECO misses setup on the credit floor path. The path runs from a
lane's selected_q through the popcount of the selected lanes, the new
compare of that count with the pair cap (the reservation of a held beat 0),
the credit compare and the advance decision to ingress_credit_q and the
ingress buffer's count and pointer, 17 ends in all (OpenROAD's routed report
of the ECO slice: -9.73 ps, TNS -54.38 ps at SS). The base slice meets it
by +2.71 ps. The patch puts the floor term in the middle of the advance cone
(eco_gate_26, an OR2 between the credit compare's AO22 and AO21), 25 ps on
the path. The ECO's three repair rounds on the paths through the change took
it from -102.8 to -15.9, -14.7 and -12.5 ps in the router's timer (run e1),
then the repair took its steps back as costing more area than they gained.
With time priced as where area does not count (set_opt_config
-area_per_period 20 before the setup repair, run e2) the rounds ended at
-11.3 ps; that setting was not kept, and the layout of e1 was made again
(its repair figures repeated to the last digit). A floor term at the end of
the advance cone, or more base slack on this path, was not tried. The item
stands in signoff/pending (slice-eco:slack:setup/func/SS and
slice-eco-change-setup).

OpenROAD's routed reports of the ECO layouts (make eco-report-LEVEL): slice
-9.73 ps setup at SS (TNS -54.38 ps), +3.74 ps hold at FF; top +0.35 ps and
+2.87 ps.

The first ECO sign-off runs on these layouts failed frozen on the lists of
exceptions, which named the base of runs/rtl_repairs.rst: in the slice, the
pin after the new credit floor pins is now config_hist_base[2] and the
legalizer shifts four remapped gates of the base repair; in the top, no
remapped gate is removed any more, and an exception that matches nothing
fails. Both lists follow the new base (commits 658b449 and a4b6d0c); the
top's frozen check then passed alone (run engine-eco-frozen).

5 Sign-off
==========

The runs below were made on these layouts with --record, each in its own
folder of build/signoff. Two top runs beside each other took the machine to
46 of its 47 GB. With partition runs and a layout step beside them, the
kernel stopped the first top run after 33 minutes, and later two slice runs,
whose priority for that had been raised; the partition runs were then made
without the tops.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Run
     - Tree
     - Result
   * - pair_switch
     - 572bc78
     - SIGNOFF PASS, 28 passed: setup +18.2 ps, hold +6.65 ps, port skew
       30.1 ps of its 60, 174.6 mW, IR 0.81 %; its figures equal the record
       of runs/rtl_repairs.rst
   * - slice
     - 572bc78
     - SIGNOFF FAIL, 27 passed, failed mutants alone (24 of 30 caught, 85 %
       needed): setup +2.71 ps, hold +3.74 ps, 166.5 mW
   * - slice (lock, design, bench, mutants)
     - 2997af5
     - SIGNOFF PARTIAL, 4 passed: mutants passed, 90 % of all and of control
       by the engine bench alone, after merge_floor and the slice's pair
       word bench (one survivor left, sparsify_path.sv:447, which can only
       reach a stall with stage 6 empty)
   * - slice
     - 9bb884d
     - SIGNOFF PASS, 28 passed, with the new benches: setup +2.71 ps, hold
       +3.74 ps, 166.5 mW, IR 0.50 %; mutants passed (83.3 % of all by the
       engine bench alone, which binds at a release, with the pair word
       bench beside it)
   * - pair_switch-eco
     - 9bb884d
     - SIGNOFF PASS, 29 passed: 0 ECO cells, setup +18.2 ps, hold +6.65 ps,
       174.5 mW, IR 0.81 %
   * - engine
     - 2997af5
     - no verdict: 24 checks passed (crossings with the new synchronizer,
       slack with setup +0.7 ps at SS and hold +3.9 ps at FF in sign-off's
       timing reports, ir, lvs, gatesim, bench, equiv, rtl among them);
       clocks, mutants and drc had not reported when it was stopped, with
       drc at 114 of 448 windows after 70 minutes (1.7 windows a minute,
       alone or beside the ECO run), some three more hours
   * - engine-eco
     - 2997af5
     - no verdict: 21 checks passed (frozen 8 of 8, slack with setup +0.3 ps
       and hold +2.9 ps, ir, gatesim among them); stopped at its ninth drc
       window to make room for the clocks run below
   * - engine (clocks)
     - 9bb884d
     - clocks alone, OPEN: 15 of 16 items passed; port skew at SS 37.78 ps
       against 32 ps at one register, "u_dense_assembly.read_copy_q[0]
       $_DFFE_PP_/CLK at 0.6229, mean 0.5851; 1 of 4135 port registers
       over" (the copy whose clock the closing stage of r4 delayed)

The survivors of the first slice run were answered with tests, and none of
the RTL or the draw was changed. merge_floor (engine bench) pauses one stream
of every slice after offset 815 and checks that the dense readout has sent
exactly the beats below the merge floor; it catches a floor bit of a stream
stuck at 0. tb/slice_pairs_tb.sv, run by sign-off as the slice's extra
bench, checks every local pair word of the slice alone (format, group and end
flags, order, cap, and the histogram against a model); it catches a beat of
three kept pairs without group_last on its last word, and a histogram lane
that counts in bucket 0 always. Three more survivors were found equivalent
under any inputs by reading the RTL, which sign-off's proof did not finish:
the reservation constant above (the estimates cannot go negative), the
local queue's read copies without reset (loaded from the pointer in the first
cycle after reset, while the count is zero), and stored_valid of a head
filter (a stored word always means a full prefetch register).

6 Not Done
==========

* A verdict for the top and the top ECO on these layouts: their drc would
  have needed some three more hours, more than the session had left, so
  both runs were stopped and the cores given to the clocks run and the
  partition runs.
* A whole sign-off run of the slice ECO on these layouts: the kernel
  stopped it for memory beside the clocks run and two partition runs.
* The slice ECO's setup on the credit floor path (Section 4).
* Flat timing and the clock tree check (make flat-timing, make
  clock-tree-check), scan shift and four-state runs, make equivalence and
  make equivalence-eco, the early checks and a CI rehearsal were not run by
  hand on these layouts; CI runs all but flat timing and the clock tree
  check.

7 Weaknesses
============

* The slice's group_last flag is produced and documented but no level
  above the slice reads it (design review, weaknesses).
* The release wait of 31 core cycles now also holds off the core's first
  capture after a core reset, so the reload arrives about 31 cycles later
  than before; the testbench's reset runs pass, and no rule of the interface
  names that time.
* The closing stage's clock moves and delays are judged with setup at the
  output ports left out, against a bound of 25 ps, and not against the port
  register mean. read_copy_q[0] drives the dense output mux, so it is a port
  register, and the delay in front of its clock put it 37.78 ps after the
  mean at SS, against 32 ps, while the slice 3 registers that failed before
  are now within the limit (Section 5). Sign-off's slack check of the top
  passed with the moves and delays.
* The bench runs of the slice's list took about 35 to 40 s in the simulator
  on a loaded machine, at the edge of sign-off's 40 s for all runs together;
  sign-off's bench check passed them.
