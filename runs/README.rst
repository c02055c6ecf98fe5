=========
Run Table
=========

The table below lists the runs that decided something, with the stage each
reached. For placed runs, timing is at the slow corner with 5 % OCV derates,
20 ps setup uncertainty, scan flops and clock gates, and ideal clocks, after
the post-placement repair, and hold is the fast-path slack at the slow corner
before any hold repair. For routed runs, WNS and TNS are the extracted setup
slack at SS and hold the extracted hold slack at FF, from
flow/scripts/report_final.tcl. Overflow counts congested gcell edges of the
global route, and DRC the router's violations. Utilization counts standard
cells and macros over the core area. Runs made on the working tree are named
by their time (UTC, 23 Dec). Each record named in the last column gives the
paths and the fixes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 9 9 8 8 9 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Util.
     - Record
   * - 95b57f1
     - slice
     - placed
     - -76.5
     - -4,448
     - 1.8
     - n/a
     - n/a
     - 64 %
     - trial_placement
   * - 6182c03
     - pair_switch
     - placed
     - -107.6
     - -16,085
     - n/a
     - n/a
     - n/a
     - 59 %
     - trial_placement
   * - 618520a
     - engine
     - placed
     - -83.1
     - -2,504
     - n/a
     - n/a
     - n/a
     - n/a
     - trial_placement
   * - 91e09b9
     - slice
     - placed
     - -27.2
     - -569
     - 3.7
     - n/a
     - n/a
     - n/a
     - trial_placement, merge_restructuring
   * - ac59957
     - engine
     - placed
     - -68.0
     - -307
     - n/a
     - n/a
     - n/a
     - n/a
     - trial_placement
   * - 940bc4e (CI)
     - slice
     - placed
     - 14.8
     - 0
     - 2.0
     - n/a
     - n/a
     - 65 %
     - trial_placement
   * - 940bc4e (CI)
     - pair_switch
     - placed
     - 18.4
     - 0
     - 15.6
     - n/a
     - n/a
     - 61 %
     - trial_placement
   * - 940bc4e (CI)
     - engine
     - placed
     - -42.9
     - -394
     - 15.4
     - n/a
     - n/a
     - n/a
     - trial_placement

   * - 86ea513 (CI)
     - slice
     - placed
     - 14.8
     - 0
     - 2.0
     - n/a
     - n/a
     - 65 %
     - trial_placement
   * - 86ea513 (CI)
     - pair_switch
     - placed
     - 18.4
     - 0
     - 15.6
     - n/a
     - n/a
     - 61 %
     - trial_placement
   * - 86ea513 (CI)
     - engine
     - placed
     - 21.2
     - 0
     - 8.4
     - n/a
     - n/a
     - n/a
     - trial_placement
   * - 00:39
     - pair_switch
     - routed
     - -84.8
     - -754
     - 3.1
     - 0
     - 8
     - n/a
     - first_routing
   * - 01:19
     - pair_switch
     - routed
     - 5.5
     - 0
     - 3.1
     - 0
     - 0
     - n/a
     - first_routing
   * - 01:40
     - slice
     - routed
     - 7.3
     - 0
     - 7.0
     - 0
     - 0
     - 68 %
     - first_routing
   * - 02:19
     - pair_switch
     - routed
     - 4.7
     - 0
     - 3.1
     - 0
     - 0
     - 69 %
     - first_routing
   * - 03:11
     - slice
     - routed
     - 12.1
     - 0
     - 6.3
     - 0
     - 0
     - 68 %
     - first_routing
   * - 01:37
     - engine
     - global route
     - n/a
     - n/a
     - n/a
     - 40,901
     - n/a
     - n/a
     - top_layout
   * - 02:50
     - engine
     - routed
     - n/a
     - n/a
     - n/a
     - 9,124
     - 1,443
     - n/a
     - top_layout
   * - 03:30
     - engine
     - routed
     - -86.2
     - -520
     - 0.8
     - 2,640
     - 1
     - n/a
     - top_layout
   * - 5443afd (CI-style)
     - slice
     - routed
     - 12.1
     - 0
     - 6.3
     - 0
     - 0
     - 68 %
     - first_routing
   * - 5443afd (CI-style)
     - pair_switch
     - routed
     - 4.7
     - 0
     - 3.1
     - 0
     - 0
     - 69 %
     - first_routing
   * - 5443afd (CI-style)
     - engine
     - routed
     - -86.2
     - -520
     - 0.8
     - 2,640
     - 1
     - n/a
     - top_layout
   * - 5443afd (CI-style)
     - hierarchy
     - flat timing
     - -102.3
     - n/a
     - 3.1
     - n/a
     - n/a
     - n/a
     - top_layout
   * - r4 (working tree)
     - engine
     - routed
     - -151.1
     - -46,371
     - 1.4
     - n/a
     - 0
     - n/a
     - closure
   * - r5 (working tree)
     - slice
     - routed
     - +3.3
     - 0
     - 3.6
     - n/a
     - 0
     - n/a
     - closure
   * - r5 (working tree)
     - pair_switch
     - routed
     - +2.0
     - 0
     - 8.1
     - n/a
     - 0
     - n/a
     - closure
   * - r5 (working tree)
     - engine
     - routed
     - -152.5
     - -96,205
     - 0.5
     - 2,706
     - 1
     - n/a
     - closure
   * - r5 (working tree)
     - hierarchy
     - flat timing
     - -164.4
     - n/a
     - -5.4
     - n/a
     - n/a
     - n/a
     - closure
   * - r7 (working tree)
     - engine
     - routed
     - -22.4
     - -2,185
     - -1.4
     - n/a
     - 0
     - n/a
     - closure
   * - r8 (working tree)
     - engine
     - routed
     - -17.5
     - -690
     - -15.0
     - n/a
     - 0
     - n/a
     - closure
   * - r10 (working tree)
     - engine
     - routed
     - -39.7
     - -10,859
     - -9.8
     - n/a
     - 0
     - n/a
     - closure
   * - r11 (4ade670)
     - engine
     - routed
     - -3.7
     - -41
     - -17.0
     - n/a
     - 0
     - n/a
     - closure
   * - r9 = r11
     - hierarchy
     - flat timing
     - -5.0
     - n/a
     - -17.4
     - n/a
     - n/a
     - n/a
     - closure
   * - r15 (4cd2fb5)
     - engine
     - routed
     - -16.7
     - -1,411
     - -8.6
     - n/a
     - 0
     - n/a
     - closure
   * - r16 (working tree)
     - engine
     - routed
     - -10.8
     - -53
     - -5.6
     - n/a
     - 0
     - n/a
     - closure
   * - r17 = r19 = r21 (241647c)
     - engine
     - routed
     - +3.9
     - 0
     - -2.7
     - n/a
     - 0
     - n/a
     - closure
   * - r18 (working tree)
     - engine
     - routed
     - -14.3
     - -4,648
     - +0.7
     - n/a
     - 0
     - n/a
     - closure
   * - r20 (working tree)
     - engine
     - routed
     - +0.1
     - 0
     - -3.6
     - n/a
     - 0
     - n/a
     - closure
   * - r21 (241647c)
     - hierarchy
     - flat timing
     - -3.8
     - n/a
     - +0.2
     - n/a
     - n/a
     - n/a
     - closure
   * - release build (f2b5e4e)
     - slice
     - routed
     - +3.3
     - 0
     - +3.6
     - n/a
     - 0
     - n/a
     - release
   * - release build (f2b5e4e)
     - pair_switch
     - routed
     - +11.8
     - 0
     - +8.1
     - n/a
     - 0
     - n/a
     - release
   * - release build (f2b5e4e)
     - engine
     - routed
     - -24.4
     - -24
     - +2.6
     - n/a
     - 0
     - n/a
     - release
   * - release build (f2b5e4e)
     - hierarchy
     - flat timing
     - -14.0
     - n/a
     - -4.8
     - n/a
     - n/a
     - n/a
     - release
   * - r23 (working tree)
     - engine
     - routed
     - -15.1
     - n/a
     - -0.2
     - n/a
     - 0
     - n/a
     - closure
   * - r24 (6de17d6)
     - engine
     - routed
     - -11.5
     - -12
     - +1.0
     - n/a
     - 0
     - n/a
     - closure
   * - r25 (550cb7d)
     - pair_switch
     - routed
     - +13.0
     - 0
     - +8.0
     - n/a
     - 0
     - n/a
     - closure, closing_build
   * - r25 (550cb7d)
     - engine
     - routed
     - +0.2
     - 0
     - -8.1
     - n/a
     - 0
     - n/a
     - closure, closing_build
   * - r26 (working tree)
     - engine
     - routed
     - -34.4
     - -251
     - -32.3
     - n/a
     - 0
     - n/a
     - closure
   * - r25 (550cb7d)
     - hierarchy
     - flat timing
     - -20.9
     - n/a
     - -4.9
     - n/a
     - n/a
     - n/a
     - closing_build
   * - 550cb7d
     - engine ECO
     - routed
     - -1.1
     - -7
     - -9.7
     - n/a
     - 0
     - n/a
     - closing_build
   * - release build (613e43a)
     - engine ECO
     - routed
     - -37.1
     - -749
     - +2.6
     - n/a
     - 0
     - n/a
     - eco, release
   * - c3acc07
     - slice
     - ECO, routed
     - +3.3
     - 0
     - 3.6
     - n/a
     - 0
     - n/a
     - eco
   * - c3acc07
     - pair_switch
     - ECO, routed
     - +2.0
     - 0
     - 8.1
     - n/a
     - 0
     - n/a
     - eco
   * - c3acc07
     - engine
     - ECO, routed
     - -14.7
     - -1,085
     - -7.3
     - n/a
     - 0
     - n/a
     - eco
   * - closure build (839e334)
     - slice
     - routed
     - +20.1
     - 0
     - +3.8
     - n/a
     - 0
     - n/a
     - closure_build
   * - closure build (839e334)
     - pair_switch
     - routed
     - +18.2
     - 0
     - +6.7
     - n/a
     - 0
     - n/a
     - closure_build
   * - closure build (839e334)
     - engine
     - closed (r28)
     - +2.85
     - 0
     - +3.53
     - n/a
     - 0
     - n/a
     - closure, closure_build
   * - closure build (839e334)
     - engine ECO
     - routed
     - +3.83
     - 0
     - +1.78
     - n/a
     - 0
     - n/a
     - closure_build
   * - closure build (839e334)
     - hierarchy
     - flat timing
     - -22.9
     - n/a
     - +3.8
     - n/a
     - n/a
     - n/a
     - closure_build
   * - release build (75a191e)
     - slice
     - routed
     - +20.1
     - 0
     - +3.8
     - 4
     - 0
     - n/a
     - release
   * - release build (75a191e)
     - pair_switch
     - routed
     - +18.2
     - 0
     - +6.7
     - 8,790
     - 0
     - n/a
     - release
   * - release build (75a191e)
     - engine
     - closed (r29)
     - +2.85
     - 0
     - +3.70
     - 3,583
     - 0
     - n/a
     - release
   * - release build (75a191e)
     - slice ECO
     - routed
     - +10.1
     - 0
     - +3.3
     - n/a
     - 0
     - n/a
     - release
   * - release build (75a191e)
     - pair_switch ECO
     - routed (unchanged)
     - +18.2
     - 0
     - +6.7
     - n/a
     - 0
     - n/a
     - release
   * - release build (75a191e)
     - engine ECO
     - routed
     - +3.83
     - 0
     - +3.88
     - n/a
     - 0
     - n/a
     - release
   * - release build (75a191e)
     - hierarchy
     - flat timing
     - -2.43
     - n/a
     - +3.80
     - n/a
     - n/a
     - n/a
     - release
   * - release build (a8c7c52)
     - slice
     - routed
     - +20.1
     - 0
     - +3.8
     - 4
     - 0
     - n/a
     - release
   * - release build (a8c7c52)
     - pair_switch
     - routed
     - +18.2
     - 0
     - +6.7
     - 8,790
     - 0
     - n/a
     - release
   * - release build (a8c7c52)
     - engine
     - closed (r29)
     - +2.85
     - 0
     - +3.70
     - 3,583
     - 0
     - n/a
     - release
   * - release build (a8c7c52)
     - slice ECO
     - routed
     - +10.1
     - 0
     - +3.3
     - n/a
     - 0
     - n/a
     - release
   * - release build (a8c7c52)
     - pair_switch ECO
     - routed (unchanged)
     - +18.2
     - 0
     - +6.7
     - n/a
     - 0
     - n/a
     - release
   * - release build (a8c7c52)
     - engine ECO
     - routed
     - +3.83
     - 0
     - +3.88
     - n/a
     - 0
     - n/a
     - release
   * - release build (a8c7c52)
     - hierarchy
     - flat timing
     - -2.43
     - n/a
     - +3.80
     - n/a
     - n/a
     - n/a
     - release
   * - repaired RTL (0792231)
     - slice
     - routed
     - +7.54
     - 0
     - +1.25
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - repaired RTL (0792231)
     - pair_switch
     - routed (as release)
     - +18.20
     - 0
     - +6.65
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - repaired RTL (0792231)
     - engine
     - closed
     - +2.51
     - 0
     - +2.85
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - repaired RTL (0792231)
     - slice ECO
     - routed
     - +7.55
     - 0
     - +1.25
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - repaired RTL (0792231)
     - engine ECO
     - routed
     - +2.42
     - 0
     - +2.33
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - OpenROAD views (389b5f8)
     - engine
     - closing stage
     - -37.04
     - n/a
     - +3.0
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - OpenROAD views (c2bb768)
     - engine
     - closing stage
     - -3.31
     - n/a
     - +3.03
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - OpenROAD views (7d2ac91)
     - engine
     - closed
     - +1.21
     - 0
     - +3.04
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - OpenROAD views (7d2ac91)
     - engine ECO
     - routed
     - +1.70
     - 0
     - +2.19
     - n/a
     - 0
     - n/a
     - rtl_repairs
   * - r1 (beat 0 reservation)
     - slice
     - routed
     - +2.71
     - 0
     - +3.74
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - r1 (beat 0 reservation)
     - pair_switch
     - routed
     - +18.20
     - 0
     - +6.65
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - r1 (beat 0 reservation)
     - engine
     - closed
     - -4.14
     - n/a
     - -1.77
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - r2 (clock moves)
     - engine
     - closed
     - -9.87
     - n/a
     - -1.62
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - r3 (five rounds)
     - engine
     - closed
     - -0.28
     - n/a
     - -1.62
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - r4 (clock delay)
     - engine
     - closed
     - +0.66
     - 0
     - +3.89
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - e1 (beat 0 reservation)
     - slice ECO
     - routed
     - -9.73
     - -54.38
     - +3.74
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - e1 (beat 0 reservation)
     - engine ECO
     - routed
     - +0.35
     - 0
     - +2.87
     - n/a
     - 0
     - n/a
     - reload_repairs
   * - r5 (port register bound)
     - engine
     - closed
     - -0.99
     - n/a
     - +2.79
     - n/a
     - 0
     - n/a
     - port_skew_and_floor
   * - r6 (scan flop flavours)
     - engine
     - closed
     - +0.66
     - 0
     - +2.21
     - n/a
     - 0
     - n/a
     - port_skew_and_floor
   * - e2 (floor term in its driver)
     - slice ECO
     - routed
     - +1.58
     - 0
     - +3.74
     - n/a
     - 0
     - n/a
     - port_skew_and_floor
   * - e2 (floor term in its driver)
     - engine ECO
     - routed
     - +0.42
     - 0
     - +2.23
     - n/a
     - 0
     - n/a
     - port_skew_and_floor
   * - e3 (new registers by their clock leaf)
     - engine ECO
     - routed
     - +0.49
     - 0
     - +2.84
     - n/a
     - 0
     - n/a
     - port_skew_and_floor

Runs of the testbench and the reference model:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Result
   * - 5d76fb1 bench
     - 10 of 16 items; workload 31.25 elements per cycle (egress_credit_throughput)
   * - 5a634cb bench
     - 16 of 16 items; 32.0 elements per cycle, latency 20 cycles
   * - 940bc4e (CI) bench
     - 15, 15 and 16 of 15, 15 and 16 items at slice, pair_switch and engine
   * - 86ea513 (CI) bench
     - 15, 15 and 16 of 15, 15 and 16 items; early checks PARTIAL with no
       failure at every level; placed netlists proved equal to the RTL
   * - 940bc4e (CI) mutants
     - slice 21 of 30 caught (70 %); the pair switch caught 20 of 30 (66.7 %)
       in the first run on the working tree of 21:10
   * - de9b2fb mutants
     - after the testbench answered survivors: slice 25 of 30 (control 18 of
       20), pair_switch 25 of 30 (control 19 of 20), both open (85 % needed);
       engine 28 of 30 (control 17 of 20) in the run of commit a15fed5, which
       has the same testbench and RTL
