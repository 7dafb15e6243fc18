First placement
===============

The flow placed the full netlist on the designed floorplan: composite macros
along the north edge, local and soft macros at the ends of the south edge, the
hub and residual in the south centre, lanes along the channel. Timing is the
flow's placed estimate at slow_1p08V_125C with ideal clocks, 5% derates and
300 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - func setup WNS
     - TNS
     - worst ends
   * - placement at five lanes
     - 5
     - -0.449 ns
     - -5.6 ns
     - 36 ends in the solver
   * - placement at four lanes
     - 4
     - -1.053 ns
     - -20.1 ns
     - 33 ends in the solver, 23 in the lanes (-0.627 ns)

The worst path at four lanes runs from the solver's slot counter through the
store's read index and read multiplexer into the first multiplier stage,
about 10.4 ns of logic with two long buffered nets. The lanes' worst path is
the partial-product stage, where the three-multiplier form of the complex
product places a pre-add ahead of each multiply. Both are RTL fixes: the
store index is to be registered a cycle earlier, and the lane's pre-add
balanced or replaced by the four-multiplier form.

Per-region utilization at four lanes, against budgets of 60% (55% in the north
port gap), from ``scripts/region_util.tcl``:

::

    region               area um2    cells um2    cells     util   budget
    channel_west           484862       246666    13304    50.9%    60.0%
    channel_centre         617814       311598    17564    50.4%    60.0%
    channel_east           484862       251423    12794    51.9%    60.0%
    south_centre           573793       282018    19596    49.1%    60.0%
    north_gap              271126       119950     7216    44.2%    55.0%
    core less macros      2432458      1211655             49.8%

The floorplan check failed on that run because repair had sized one scan
flip-flop to ``sg13g2_sdfrbp_2``; the plan names ``sg13g2_sdfrbp_1`` for every
flop, so the flow is to keep repair from resizing scan flops.
