First whole sign-off
====================

The first routed, filled GDS was put through the whole sign-off in all three
modes at every corner (``signoff run signoff/pcc.toml``, -j 14). It ran for
about 22 minutes up to LVS and the RTL check; the DRC decks ran on for 81
minutes in all, the kit's extra rules on one core. The layout was the back end's first
(core 4,262.40 x 1,065.96 um, before RTL freeze).

Passed: lock, design, size, bench, equivalence, RTL, gate simulation,
coverage, mutants, placement, macros, grid, routing, antenna, power, IR drop,
parasitics, corners, slack, clocks, electrical, SDC, constrained, exceptions.

Failed, with the diagnosis and the fix that followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - structure
     - ``3 unread inputs not listed under [[allow]] what = "unread_input":
       apb_paddr[0], apb_paddr[1], apb_penable``
     - the registers are words, and the APB slave answers from the setup
       phase, so neither is read
     - listed under ``[[allow]]`` with those reasons
   * - crossings
     - ``2505 crossings with no [[crossing]] entry`` in func and bist, 4685 in
       shift
     - no scheme was listed yet for the APB handshake, its held request and
       response words, and the two resets
     - six ``[[crossing]]`` entries: the handshake levels as synchronizers, the
       held words as qualified by them, the resets through their
       synchronizers, and shift mode, whose test_mode bypasses the reset
       synchronizers, as its own case
   * - lvs
     - ``3 shorts: g_lane[3].u_lane._2106_ [...] with
       g_lane[3].u_lane._2105_ [...], net6853 [...] with net9494 [...],
       u_hub._02702_ [...] with u_hub._02703_ [...]``
     - the router's own checker and sign-off's routing trace were clean, so
       the shorts came with the GDS; 165 density-fill shapes on Metal2 to
       Metal4 covered small drawn shapes, because a fill piece around a
       shape's keep-out has a hole and only its hull was written
     - pieces with holes are dropped; no fill shape touches drawn metal in the
       next GDS
   * - drc (density)
     - ``TM2.c``, global TopMetal2 density 0.00% against a minimum of 25%
     - TopMetal2 belongs to the chip, and the block draws none
     - listed in ``signoff/pending``; every other layer is within its window
       (Activ 36.3%, Metal1 39.4%, Metal2 36.8%, Metal3 37.1%, Metal4 44.3%,
       Metal5 37.0%, TopMetal1 42.4%)
   * - drc (fill rules)
     - main deck: ``M3Fil.a2`` 1 (fill wider than 5 um); extra decks: fill
       narrower than 1 um (``AFil.a1`` 26, ``M1Fil.a1`` 192, ``M2Fil.a1``
       2,425, ``M3Fil.a1`` 509, ``M4Fil.a1`` 204) and closer than 0.42 um
       (``AFil.b`` 9, ``M1Fil.b`` 74, ``M2Fil.b`` 1,571, ``M3Fil.b`` 452,
       ``M4Fil.b`` 104)
     - the fill's second pass cuts free room into irregular pieces, which
       leaves slivers and near corners; the wide one sits on a tile edge,
       where pieces of two tiles merged
     - tile edges fixed (half the spacing kept inside each tile); the slivers
       are open: a second pass of whole rectangles cut from bands was tried
       and is clean by a geometric check of width and spacing, but leaves
       Metal2 at 32.6% global density, under the 35% minimum, so it was not
       adopted

Figures of the run: func setup WNS +1.630 ns at slow_1p08V_125C, hold WNS
+0.085 ns at fast_1p32V_m40C, TNS 0 in every mode and corner; clk insertion
3.375 ns and skew 0.222 ns at the slow corner; 3 of 30 and 0 of 20 mutants
surviving (rotator saturation, an exponent test that no proof decided, and
the three-cycle BIST drain, which the specification leaves open as "a few
cycles of set-up"); 547 of 30,592 RTL compare points rest on random cycles.
