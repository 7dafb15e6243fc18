Release 2.0, whole sign-off
===========================

A clean clone of commit ``cc4ee06`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` with eight threads: synthesis with kept
module borders, the layout, GDS and hand-off views, release 1.0 rebuilt from
its commit for the pins, the clock references and the views' comparison, the
whole sign-off and the project's own checks (run ``release_2_0``). The
sign-off took about 50 minutes of the run's 102.

Verdict
-------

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

Figures
-------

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

Causes and fixes
----------------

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

What was not run
----------------

The layout of commit ``bf52220`` was built in the development build and
checked there by every sign-off check that a layout change can move but DRC
and LVS (run ``dev_fix``). All 22 passed, antenna, routing, equivalence,
frozen, slack, clocks, electrical, gate simulation, power (44.63 mW) and IR
(0.350%) among them; the goals check could judge only the power and cell
goals, since the bench was not in that run. The spare check and the clock
report passed on the same layout (``clk`` +0.008, +0.000 and -0.012 ns,
``pclk`` -0.037, -0.028 and -0.021 ns against release 1.0's means).

The whole sign-off has not been repeated from a clean checkout at commit
``bf52220``, and neither have DRC and LVS of its GDS or ``signoff run
--release``. DRC with the kit's extra rules was started on the first layout of
release 2.0 and stopped when the layout changed, so it has not been run on
release 2.0.
