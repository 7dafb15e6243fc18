Third whole sign-off, from a clean checkout
===========================================

Commit ``ab19b3d`` was cloned into an empty folder with an empty build folder
and built with ``make signoff SIGNOFF_FLAGS=--record CI_CORES=10``: synthesis,
the layout to a filled GDS, the hand-off views with their read-back and the
BIST simulation of the final netlist, the whole sign-off
(``signoff run signoff/pcc.toml -j 10 --record``) at the locked limits without
the density deck and with the die area and passes a frame as goals, then the
project's own checks. It took 78 minutes in all, the sign-off 47 of them,
while a CI run and the DRC with the kit's extra rules ran beside it.

Since ``signoff_second`` the RTL guards its array reads, the clock tree puts
the leaf cell behind the clock gates (``runs/clock_tree_leaves.rst``), the
spare check reads dont_touch from the database, and the density fill places
whole boxes and runs the kit's generator on Metal5 and TopMetal1
(``runs/fill_rules.rst``).

Verdict::

    SIGNOFF PASS pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable because this run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS ns
     - TNS ns
     - hold WNS ns
   * - func, bist
     - slow_1p08V_125C
     - +1.589
     - 0
     - +0.240
   * - func, bist
     - typ_1p20V_25C
     - +2.940
     - 0
     - +0.150
   * - func, bist
     - fast_1p32V_m40C
     - +3.560
     - 0
     - +0.085
   * - shift
     - slow_1p08V_125C
     - +26.814
     - 0
     - +0.240
   * - shift
     - typ_1p20V_25C
     - +28.333
     - 0
     - +0.150
   * - shift
     - fast_1p32V_m40C
     - +29.209
     - 0
     - +0.085

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_second``
     - ``signoff_third``
   * - logic cells, synthesized cells
     - 58,454, 61,893
     - 58,423, 61,857
   * - standard-cell area after layout
     - 1,387,786 um2
     - 1,352,321 um2
   * - clk insertion at slow, skew, port skew
     - 3.255, 0.223, 0.117 ns
     - 3.320, 0.274, 0.142 ns
   * - power over the back-to-back pass window
     - 82.0 mW
     - 74.2 mW (clock 15.5 mW)
   * - static IR drop, limit 1.6%
     - 0.587% (7.0 mV)
     - 0.502% (6.0 mV)
   * - IR drop with BIST activity (own analysis)
     - 0.54% at 79.2 mW
     - 0.545% (6.5 mV) at 77.7 mW
   * - DRC, main decks
     - 2 rules (TM2.c, M3Fil.a2)
     - 0 markers
   * - LVS
     - clean
     - clean, 10 of 10 items
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - mutants, control mutants
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - lines, branches
     - 99.8%, 99.0%
     - 99.9%, 99.3%
   * - RTL compare points on random cycles
     - 551 of 30,592
     - 543 of 30,592

The global route's congestion report lists two gcell edges over their adjusted
capacity, by one and two tracks, and none short of raw tracks; the router
finished with no violation. Wire length is 4.75 m, most of it on Metal3 and
Metal5.

The 543 compare points that the RTL match leaves to 20,000 random cycles are
all product registers of multipliers: the lanes' three partial products of
the complex multiply (``pp_common``, ``pp_real``, ``pp_imag``, 276 points in
the four lanes), the solver's three products (``s3_k1`` to ``s3_k3``, 98), the
interpolator's polyphase sums of constant products (108), the rotator's four
products (60) and one bit of the hub's replica sum. Synthesis builds each
multiplier with its own partial-product tree and adders, so the two sides of
each point agree only as whole arithmetic functions, which the match's solver
cannot decide at these widths (products of 29 to 39 bits). The equivalence
proof of the CI flow's netlist, which is guided by synthesis' record of its
steps, proves these multipliers equal to the RTL in that netlist.

The project's own checks on this layout, run by the same ``make signoff``,
all passed:

::

    check floorplan: all passed
    check dont_touch: pass every spare gate, tie and tie net is dont_touch
    check spares: all passed
    check density: 0 of 8 layers outside their window
    clock clk 6_1_fill slow: 9359 registers, insertion 3.152 to 3.439 ns, mean 3.309 ns, skew 0.287 ns (extracted wires)
    clock macros 6_1_fill slow: lead over their registers 0.650 to 0.761 ns
    SCAN PASS 10 chains
    XSIM PASS 64 cycles after reset, no control output unknown
    BIST PASS 6 runs, every flag as expected
    read-views: every view loads and meets its checks

Global density in the final GDS, from ``check-density``: Activ 36.65%, GatPoly
21.08%, Metal1 40.15%, Metal2 36.41%, Metal3 38.36%, Metal4 45.88%, Metal5
37.28%, TopMetal1 44.05%.

Not in this run: the kit's extra DRC rules (``decks.extra_rules = false``, as
at a release of over 10,000 cells). They ran on the same GDS with
``signoff/pcc_extra.toml`` (``runs/decks_extra.rst``). The BIST IR analysis
judges the drop only; its limit is the functional one.
