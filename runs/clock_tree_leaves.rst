Clock tree leaves and the channel budget
========================================

After the clock tree, repair and the global route, two channel regions stood
over the specification's 60% budget: channel_west at 60.4% and channel_east
at 60.3% (the run of the frozen flow on the RTL with guarded array reads,
regions measured by ``scripts/region_util.tcl`` on the global-route DEF). At
placement, with spares, they were 53.3% and 54.0%.

The cells added between the spares and the repaired tree were counted by
region and master. Of the 31,000 um2 that channel_west gained, 13,500 um2 were
297 ``sg13g2_buf_16`` clock buffers. Over the whole block the tree held 1,526
of them, each 45.4 um2, and 1,283 were leaves with a mean fanout of 6.7. They
all sat in the trees behind the twelve clock gates: the tree builder ended
every gated branch with its largest buffer, whatever the buffer list, while
the trees below the spine taps took the leaf cell that they were given. A
leaf drives at most a cluster of eight registers, which ``sg13g2_buf_4``
serves.

Building the gated and tapped trees in one call put the right cells at the
leaves, but the balancing then left 113 registers of the memory read and
collar logic up to 1.45 ns ahead of the mean. Sign-off's clocks check failed
on it in shift mode, where every scan flop is on a port path through
``scan_en``::

    FAIL  clocks       23 of 24 items passed, 1061 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4564 ns (at most 1.2),
            g_sram[13].u_sram.u_collar.command[14]$_DFF_PP0_/CLK at 2.33, mean 3.786;
            102 of 9359 port registers over

The fix that was kept builds the two sets of trees in two calls, as before,
then sets every leaf buffer behind the gates to the leaf cell
(``CTS_LEAF_CELL``, ``sg13g2_buf_4``), and lets the existing tap padding
balance the taps again. Both calls also name the leaf and tree cells and a
slew aim of 0.15 ns.

.. list-table:: global-route DEF, then sign-off's slack and clocks checks
   :header-rows: 1

   * - figure
     - before
     - one call
     - kept
   * - channel_west, centre, east
     - 60.4, 59.6, 60.3%
     - 59.4, 58.5, 58.7%
     - 59.1, 58.6, 58.5%
   * - south centre, north gap
     - 56.6, 52.0%
     - 55.0, 50.9%
     - 55.1, 50.6%
   * - core less macros
     - 58.3%
     - 57.0%
     - 56.9%
   * - clock buffers ``sg13g2_buf_16`` at leaves
     - 1,283
     - 0
     - 0
   * - clk insertion at slow, mean
     - 
     - 3.786 ns
     - 3.320 ns
   * - clk skew, port registers' spread
     - 
     - 1.646, 1.456 ns (fail)
     - 0.274, 0.142 ns
   * - func setup WNS at slow, hold WNS at fast
     - 
     - +1.215, +0.074 ns
     - +1.589, +0.085 ns

The before column is the frozen flow's own run; its sign-off figures are those
of the previous whole sign-off (``signoff_second``: setup +1.530 ns, hold
+0.087 ns). The slack, electrical and clocks checks were run with
``--only slack,electrical,clocks`` on the layout of each experiment; the
other checks were not run on them. The whole sign-off of the kept flow is
``signoff_third``.
