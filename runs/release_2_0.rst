Release 2.0, whole sign-off
===========================

Release 2.0 is signed off by run ``release_2_0_signoff``, at commit
``165b0bd``, in which ``make signoff`` from a clean checkout and ``signoff
run --release`` both ended ``SIGNOFF PASS``. The first whole run, at commit
``cc4ee06``, failed on one antenna net, and its causes and fixes come first.

First run, at ``cc4ee06``
-------------------------

A clean clone of commit ``cc4ee06`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` with eight threads: synthesis with kept
module borders, the layout, GDS and hand-off views, release 1.0 rebuilt from
its commit for the pins, the clock references and the views' comparison, the
whole sign-off and the project's own checks (run ``release_2_0``). The
sign-off took about 50 minutes of the run's 102.

The sign-off ended ``SIGNOFF FAIL``: 29 checks passed, one failed, and
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``record`` wrote the run's figures to ``runs/signoff.csv``)::

    FAIL  antenna      0 of 1 items passed, 1144 s
            fail nets: 1 nets break an antenna rule: net14626 on Metal3 at
            g_sram[0].u_sram.u_macro/A_BIST_ADDR[2] (ratio 232.38, at most 200.00)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL pcc (not signed off): 29 passed; failed: antenna;
    not applicable: rebuilt, levels, faults, record

Equivalence of the final netlist with the reference synthesized from the
release 2.0 RTL passed (6 of 6 items, 360 s), as did frozen against release
1.0's floorplan (ports, pins, pin order, outline), the bench (same figures as
release 1.1), mutants (28 of 30 and 20 of 20 in control logic, the two known
survivors), coverage, gate simulation, crossings, timing in every mode and
corner, clocks, electrical, power and IR drop, DRC and LVS.

Of the project's own checks the floorplan, density, clock report, scan shift,
four-state reset and mutant proofs passed, and the spare check failed::

    check groups: FAIL spare_0 spreads over 266 by 4 um
    check groups: FAIL spare_24 spreads over 240 by 352 um
    check groups: FAIL spare_40 spreads over 261 by 30 um
    check reach: FAIL 241 cells lie over 200 um from every group

The hand-off views read back with no failure, the abstract routed in its
trial, and BIST passed on the final netlist without and with the layout's
delays (10,266 cycles, every flag as expected). With BIST activity the power
was 75.47 mW and the static drop 0.538% (6.5 mV, ``make bist-ir``).

The figures of release 1.1 and of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release_1_1``)
     - release 2.0 (``release_2_0``)
   * - ``power_mw`` in the workload window
     - 74.17
     - 45.03 (goal at most 63.0)
   * - setup WNS, slow, func and bist
     - +1.587
     - +1.297
   * - hold WNS, fast
     - +0.085
     - +0.095
   * - setup WNS, shift, slow
     - +26.814
     - +27.308
   * - logic cells, synthesized cells
     - 58,516, 61,930
     - 54,180, 57,533
   * - placed cells, utilization of sign-off
     - 81,327, 74.0%
     - 78,922, 74.1%
   * - static IR drop at the workload's power
     - 0.502% (6.0 mV)
     - 0.361% (4.3 mV)
   * - mean ``clk`` insertion from an ideal edge, slow
     - 3.061 (release 1.0)
     - 3.059
   * - mean ``pclk`` insertion from an ideal edge, slow
     - 0.441 (release 1.0)
     - 0.374

Its causes and fixes follow.

The antenna: sign-off's check adds each layer's area from the pin up and
read 232.38 on a BIST address input of the macro at the west end, where the
router's own check read 197.99 and saw no violation, so neither repair put a
diode there. The repairs now aim 30% under the limit, at global route and
again after the detailed route, whose diodes the router then connects
(commit ``5c1fb84``).

The spare groups: the region that holds the bus clock's registers at the west
end stayed in the database, and every legalization after global placement
moved other cells out of it, the cells of the three spare groups that stand
there among them. The region now guides global placement alone and is taken
out after it (commit ``bf52220``). On the layout of that commit the spare
check passes at the spare stage and on the final database.

CI's flow check at the same commit failed for the same region: OpenROAD's
legalizer, which the check runs on a copy of the global placement, could not
place the region's cells. The copy now drops the placement's regions with its
blockages (commit ``5c1fb84``); ``make ci-flow-bad`` still fails, as it must.

The layout of commit ``bf52220`` was first built in the development build
and checked there by every sign-off check that a layout change can move but
DRC and LVS (run ``dev_fix``). All 22 passed, at 44.63 mW, as did the spare
check and the clock report.

Whole sign-off at ``165b0bd``
-----------------------------

A clean clone of commit ``165b0bd``, whose RTL, flow and scripts are those
of ``bf52220`` (documents, records and comments in two test inputs
differ), with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` with eight threads and an empty environment but for
the kit's, the flow's and Python's paths (run ``release_2_0_signoff``, 86
minutes). The layout is the one of ``dev_fix``, to the figure. Every check
passed::

    PASS  antenna      1 of 1 items passed, 431 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  frozen       4 of 4 items passed, 419 s
    PASS  slack        63 of 63 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 2398 s
    PASS  lvs          10 of 10 items passed, 2512 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pcc: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks on the same database all passed: floorplan,
spares, density, clock report, scan shift, four-state reset, the mutant
proofs and the drop with BIST activity::

    check flops: pass every group holds at least 2 scan flops on clk and a chain; 0 used, the other 120 tied
    check reach: pass every region holds a group, and every cell lies within 200 um of one
    check clock: pass mean clk slow: 3.070 ns against 3.062 ns of release 1.0, +0.008 ns, bound 0.070 ns
    check clock: pass mean pclk slow: 0.404 ns against 0.441 ns of release 1.0, -0.037 ns, bound 0.070 ns
    SCAN PASS 10 chains
    XSIM PASS 64 cycles after reset, no control output unknown

The hand-off views read back, the abstract routed in its trial, and BIST
passed on the final netlist without and with the layout's delays (10,266
cycles, every flag as expected). With BIST activity the power was 75.17 mW
and the static drop 0.537% (6.5 mV, ``make bist-ir``).

``signoff run signoff/pcc.toml --release`` then ran in the same clone on the
same build, with the recorded figures in the working tree (44 minutes)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pcc: 31 passed; not applicable: rebuilt, levels, faults

DRC with the kit's extra rules ran on the run's GDS beside it
(``signoff run signoff/pcc_extra.toml --only drc``, 100 minutes): 862 rules,
no marker. The power between frames, by ``signoff/pcc_idle.toml``, was
7.08 mW (run ``idle_2_0_signoff``).

CI passed from another clean clone of ``165b0bd`` with an empty HOME, by
``.ci/run`` on its default eight threads, in 16 minutes 11 seconds: the
function checks 746 s, the flow through global placement 110 s, the
equivalence proof 15 s, the early sign-off 83 s and the floorplan check 14 s.
Sign-off's lock check had no lock to compare with in that clone and said so.

The earlier releases still build from their commits in the same clone as
the whole run: the run itself built release 1.0's final GDS and views from
commit ``ab19b3d`` for its references, and ``make release-1.1`` then built
release 1.1's final GDS from commit ``dc2cb36`` in 13 minutes. Neither was
signed off again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_2_0`` (``cc4ee06``)
     - ``release_2_0_signoff`` (``165b0bd``)
   * - verdict
     - SIGNOFF FAIL (antenna)
     - SIGNOFF PASS
   * - ``power_mw``
     - 45.03
     - 44.63
   * - setup WNS, slow, func and bist
     - +1.297
     - +1.197
   * - hold WNS, fast
     - +0.095
     - +0.089
   * - setup WNS, shift, slow
     - +27.308
     - +26.887
   * - placed cells, utilization of sign-off
     - 78,922, 74.1%
     - 78,251, 73.8%
   * - wire length, m
     - 4.92
     - 4.69
   * - static IR drop at the workload's power
     - 0.361%
     - 0.350% (4.2 mV)
   * - spare check
     - failed, three groups spread
     - passed, 1,320 spares, 1.69% of cells
   * - ``clk`` mean against release 1.0, slow, typ, fast
     - -0.003, -0.004, -0.013
     - +0.008, +0.000, -0.012
   * - ``pclk`` mean against release 1.0, slow, typ, fast
     - -0.067, -0.041, -0.029
     - -0.037, -0.028, -0.021
   * - ``clk`` spread at the registers, slow
     - about 0.7
     - 0.465 (2.846 to 3.311)

Sign-off's notes that bear on what was proved: equivalence compares with
``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs out; its
``rtl`` check of the reference against the RTL rests 546 of 30,721 compare
points (lane partial products) on 20,000 random cycles rather than a proof;
crossings checks structure only; DRC treats the SRAM macros as black boxes
and does not check density, which ``make check-density`` covers; activity for
power comes from a run without cell delays. The testbench's twelve runs took
52 s, over the 40 s that sign-off's note asks for.
