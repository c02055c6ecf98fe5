=========
Run Table
=========

The table below lists the runs that decided something, with the stage each
reached. Timing is at the slow corner with 5 % OCV derates, 20 ps setup
uncertainty, scan flops and clock gates, and ideal clocks, after the
post-placement repair. Hold is the fast-path slack at the slow corner before
any hold repair. No run has reached global routing, so overflow and DRC count
are not available (n/a). Utilization counts standard cells and macros over the
core area. Each record named in the last column gives the paths and the
fixes.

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
