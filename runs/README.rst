Runs
====

One row for each run of the flow that decided something. Timing is setup and
hold at slow_1p08V_125C in func mode unless the row says otherwise; placed
figures use ideal clocks and estimated wires. The record of each run is the
file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS ns
     - TNS ns
     - hold WNS ns
     - overflow
     - DRC
     - logic cells
     - core um
   * - first_synthesis
     - 5, 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 61,726; 57,364
     - 
   * - first_placement (five lanes)
     - 5
     - detailed placement
     - -0.449
     - -5.6
     - -0.549
     - 
     - 
     - 61,726
     - 4,324 x 1,081
   * - first_placement (four lanes)
     - 4
     - detailed placement
     - -1.053
     - -20.1
     - -0.497
     - 
     - 
     - 57,364
     - 4,256 x 1,066
   * - placement_timing (RTL fixes)
     - 4
     - detailed placement
     - -0.217
     - -0.8
     - -0.551
     - 
     - 
     - 57,487
     - 4,256 x 1,066
   * - placement_timing (aim at 8.5 ns)
     - 4
     - detailed placement
     - +0.060
     - 0.0
     - -0.519
     - 
     - 
     - 58,630
     - 4,264 x 1,070
   * - signoff_first
     - 4
     - whole sign-off (before RTL freeze)
     - +1.630
     - 0.0
     - +0.085 (fast)
     - 5 edges over adjusted capacity
     - 2 rules in the main and density decks (TM2.c, M3Fil.a2), fill rules in the extra
       decks, 3 LVS shorts
     - 58,544
     - 4,262 x 1,066
   * - signoff_second
     - 4
     - whole sign-off (RTL frozen)
     - +1.530
     - 0.0
     - +0.087 (fast)
     - 14 edges over adjusted capacity
     - 2 rules (TM2.c pending, M3Fil.a2); LVS clean
     - 58,454
     - 4,262 x 1,051
   * - decks_third
     - 4
     - DRC and LVS on the refilled GDS
     - 
     - 
     - 
     - 
     - 1 rule (TM2.c, pending); LVS clean
     - 58,454
     - 4,262 x 1,051
   * - clock_tree_leaves
     - 4
     - global route, and sign-off's slack, electrical and clocks checks
     - +1.589
     - 0.0
     - +0.085 (fast)
     - 
     - 
     - 58,423
     - 4,262 x 1,051
   * - signoff_third
     - 4
     - whole sign-off from a clean checkout (``make signoff``), SIGNOFF PASS
     - +1.589
     - 0.0
     - +0.085 (fast)
     - 2 edges over adjusted capacity
     - 0 in the main decks; LVS clean
     - 58,423
     - 4,262 x 1,051
   * - release_1_0
     - 4
     - release run on the build of ``signoff_third``, SIGNOFF PASS
     - +1.589
     - 0.0
     - +0.085 (fast)
     - 2 edges over adjusted capacity
     - 0 in the main decks; LVS clean
     - 58,423
     - 4,262 x 1,051
   * - decks_extra
     - 4
     - DRC with the kit's extra rules on the release GDS
     - 
     - 
     - 
     - 
     - 0 in the main decks and all six groups of extra rules
     - 58,423
     - 4,262 x 1,051
   * - signoff_repeat
     - 4
     - whole sign-off from a clean checkout of ``b3fc99b``, SIGNOFF PASS,
       layout equal to ``signoff_third``
     - +1.589
     - 0.0
     - +0.085 (fast)
     - 2 edges over adjusted capacity
     - 0 in the main decks; LVS clean
     - 58,423
     - 4,262 x 1,051
   * - equiv_final
     - 4
     - equivalence of the release build's final netlist to the RTL,
       EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 58,423
     - 4,262 x 1,051

   * - eco_counters
     - 4
     - metal-only change of release 1.1 on the rebuilt release 1.0: 12 spare
       gates, 51 nets rerouted, every other wire held
     - +1.862 (own extraction)
     - 0.0
     - +0.044 (fast, own extraction)
     - 
     - 0 router violations, 0 antennas
     - 58,423 placed
     - 4,262 x 1,051
   * - release_1_1
     - 4
     - whole sign-off of release 1.1 from a clean checkout of ``74184b0``,
       SIGNOFF OPEN (sign-off's equivalence with the resynthesized reference
       open as a tool limit), frozen passed
     - +1.587
     - 0.0
     - +0.085 (fast)
     - 
     - 0 in the main decks; LVS clean
     - 58,516
     - 4,262 x 1,051
   * - release_1_1_repeat (``release_1_1``)
     - 4
     - whole sign-off of release 1.1 from a clean checkout of ``791691e``, with
       the faster bench, SIGNOFF OPEN as above, the same final DEF and figures
     - +1.587
     - 0.0
     - +0.085 (fast)
     - 
     - 0 in the main decks; LVS clean
     - 58,516
     - 4,262 x 1,051
   * - clock_insertion (seven layouts of release 2.0)
     - 4
     - final GDS in the development build, clock report against release 1.0
       at each corner; gates made single-level, the bus clock's registers
       held west, the taps padded to a target
     - +0.58 to +1.08 (after the tree)
     - 
     - +0.10 (fast, after the tree)
     - 
     - 
     - 54,180
     - 4,262 x 1,051
   * - release_2_0
     - 4
     - whole sign-off of release 2.0 from a clean checkout of ``cc4ee06``,
       SIGNOFF FAIL on one antenna net, frozen and equivalence passed; the
       spare check failed on three spread groups
     - +1.297
     - 0.0
     - +0.095 (fast)
     - 
     - 0 in the main decks; LVS clean
     - 54,180
     - 4,262 x 1,051
   * - dev_fix (``release_2_0``)
     - 4
     - the layout of ``bf52220`` in the development build, with the antenna
       and spare fixes, and the sign-off checks that they can move
     - see README
     - 
     - see README
     - 
     - 
     - 54,180
     - 4,262 x 1,051
   * - release_2_0_signoff (``release_2_0``)
     - 4
     - whole sign-off of release 2.0 from a clean checkout of ``165b0bd``,
       SIGNOFF PASS, and ``--release`` SIGNOFF PASS; every own check passed;
       DRC with the kit's extra rules clean
     - +1.197
     - 0.0
     - +0.089 (fast)
     - 
     - 0 in the main and extra decks; LVS clean
     - 54,180
     - 4,262 x 1,051
   * - trial_125
     - 4
     - global route, ``clk`` at 8 ns in func and bist, on the RTL and flow of
       ``3d35f91`` with the grade's constraint files
     - +0.211 (global route estimate, func and bist)
     - 0.0
     - +0.100 (fast)
     - 2 edges over adjusted capacity
     - not run
     - 55,262
     - 4,262 x 1,051

Three records cover runs on the release build that are not flow runs and
have no row: ``views_readback`` (the hand-off views, their read-back and the
routing trial of the abstract), ``bist_final_netlist`` and ``bist_timed``
(the memory test on the final netlist, without and with the layout's
delays). ``fill_rules`` records the density fill's trials on the layout before fill
that preceded the release build. ``equiv_reference`` records a fourth
reference netlist for sign-off's equivalence of release 1.1, the cause of the
undecided registers and a synthesis trial with kept module borders, and the
same check run again. ``bench_time`` records the testbench's run time, its
cause and the change that brought it within its budget. ``kept_borders`` records
synthesis with kept module borders and border times, the trial of a one-line
change with and without them, the cost against flat synthesis, and the setup
miss after placement with its cause, the settings tried and the change to the
lane's accumulator that would close it, with its repeat on the release 2.0
RTL. ``power_breakdown`` records the power of release 1.1 by group, unit,
register bank and macro, and that of release 2.0 against it (runs
``activity_1_1``, ``idle_1_1``, ``power_2_0``, ``activity_2_0`` and
``idle_2_0``). ``clock_insertion`` records the layouts that held release
2.0's clock insertion to release 1.0's, and ``release_2_0`` the first whole
sign-off of release 2.0, the fixes that followed it, and the whole sign-off
and release run that passed (``release_2_0_signoff``, with the extra-rules DRC
and the idle power ``idle_2_0_signoff`` on its layout). ``bench_ratio``
records the testbench's change to any ratio of the two clocks, its sign-off
checks at 10 and 8 ns, its run time, and the whole sign-off that repeated
release 2.0 with it (``bench_ratio_signoff``). ``bench_time_gated``
records where the testbench's time goes on release 2.0's RTL, the change of
the runs' ``pclk`` settings at ``94ce8fd`` and the whole sign-off with it
(``bench_time_gated_signoff``).
