Second whole sign-off, after RTL freeze
=======================================

The frozen outline (core 4,262.40 x 1,050.84 um) was built from synthesis to a
filled GDS at commit ``e86b56b`` and signed off with the configuration of
commit ``5faa9f7`` (``signoff run signoff/pcc.toml -j 14 --record``), in all
three modes at every corner. The kit's extra DRC rules were left out, as a
release of over 10,000 cells does. The run took 29 minutes.

Verdict: ``SIGNOFF FAIL``, 28 checks passed, DRC failed on two items:

::

    fail rule/M3Fil.a2: 1 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' at (2000.10, 143.34) in pcc_top
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2141.28, 536.76) in pcc_top

TM2.c stands in ``signoff/pending``: TopMetal2 belongs to the chip. The
M3Fil.a2 marker lies on x = 2,000 um, a tile edge of the density fill, where
fill pieces of two neighbouring tiles met and merged into one wider than
5 um. The fill now keeps half its spacing inside every tile edge; the GDS with
that change went through DRC and LVS again (``runs/decks_third.rst``).

The LVS shorts of the first run are gone: LVS passed 10 of 10 items.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS ns
     - TNS ns
     - hold WNS ns
   * - func, bist
     - slow_1p08V_125C
     - +1.530
     - 0
     - +0.289
   * - func, bist
     - typ_1p20V_25C
     - +3.112
     - 0
     - +0.165
   * - func, bist
     - fast_1p32V_m40C
     - +3.694
     - 0
     - +0.087
   * - shift
     - slow_1p08V_125C
     - +26.766
     - 0
     - +0.289
   * - shift
     - typ_1p20V_25C
     - +28.274
     - 0
     - +0.165
   * - shift
     - fast_1p32V_m40C
     - +29.135
     - 0
     - +0.087

Other figures of the run: clk insertion 3.255 ns and skew 0.223 ns at the slow
corner, clock slew 69 ps, port skew 0.117 ns; router violations 0, antenna
faults 0; global route left 14 gcell edges over their adjusted capacity and
none short of raw tracks; power 82.0 mW over the back-to-back pass window of
the workload run (typical corner), static IR drop 0.587% (7.0 mV) against the
limit of 1.6%; 61,893 synthesized cells, 58,454 logic cells; die 4,282.56 x
1,073.52 um (4.597 mm2); standard-cell area 1,387,786 um2, 58.4% of the core
less macros and halos after the clock tree, repair, spares and decap; mutants
27 of 30 and 20 of 20; lines 99.8% and branches 99.0%; 551 of 30,592 RTL
compare points rest on random cycles.

The project's own checks on this layout pass: floorplan targets, spares (at
most 170 um from a group), the clock report (macros lead their registers by
0.63 to 0.76 ns at the slow corner), the scan shift simulation of all ten
chains and the four-state reset simulation. The drop with BIST activity, from
``signoff run signoff/pcc_bist.toml --only power,ir``, is 0.54% on VDD and
0.53% on VSS at 79.2 mW.
