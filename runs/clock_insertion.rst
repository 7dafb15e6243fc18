Clock insertion of release 2.0
==============================

Release 2.0 must keep the mean insertion delay of ``clk`` and ``pclk`` from an
ideal edge within 0.07 ns of release 1.0's at every corner, since the chip
balances its own clock against it. Each layout below was built by ``make
final`` from the sources named in its row, in the development build, with
eight to twelve threads, and measured by ``make clock-report`` on its
``6_1_fill`` database with extracted wires. Release 1.0's means, from its
rebuilt database by the same script, are 3.062, 1.976 and 1.367 ns for
``clk`` and 0.441, 0.284 and 0.196 ns for ``pclk`` at the slow, typical and
fast corners.

Nested gates
------------

The first RTL of release 2.0 put each bank gate behind its unit's gate, so
most datapath registers sat two gates below the spine. The tree builder then
padded every tap up to the latest, whose deep gated trees set it, and the
mean of ``clk`` rose by 0.606 ns at the slow corner. The APB request
registers behind a gate on ``pclk`` added 0.071 ns to that clock.

Every bank gate was then moved onto the free clock with its unit's enable
ANDed into its own, which leaves one gate on any path and changes no
register's loads (run ``insertion_flat``). The ``pclk`` gate was taken out,
because its 45 registers draw about 0.07 mW at the workload and the gate cost
0.264 ns of ``pclk`` insertion. Without that gate ``pclk`` still came out
0.128 ns late: with kept module borders the bus clock's registers had spread
to 1,669 um from the west edge (mean x 927 um, against 538 um in release
1.0), so a region now holds them within 400 um of it.

Taps padded to a target
-----------------------

With the bus clock's registers held west, the placement moved, and the
latest tap of ``clk`` came out at 3.57 to 3.72 ns against 3.24 ns before,
which would have put the mean 0.15 ns over release 1.0's. The taps are now
padded only up to a target chosen so that the mean of all registers meets the
reference, with the pads of each try taken out again while the mean passes
it. Taps whose gated trees are deeper than the target stay late. At its
estimate the tree then met release 1.0's mean, and routed it came out 0.01 ns
over it. After the bank gates were opened in reset (commit ``86e7e8c``) the
same aim came out 0.075 ns over at the slow corner: the extracted mean of
this tree lies about 0.08 ns further above its estimate than release 1.0's,
in three layouts, so the core clock is aimed that much under the reference
(``CTS_MEAN_MARGIN``). The margin was first applied to ``pclk`` too, which
then came out 0.251 ns early. Applied to ``clk`` alone, ``pclk`` took a root
pad at its port. That pad drove all 14 branches of the port, over the fanout
limit of 8, which sign-off's electrical check found; the port's branches now
take one pad for each group of at most eight.

.. list-table:: mean insertion against release 1.0's, ns, slow / typical / fast
   :header-rows: 1

   * - run
     - sources
     - ``clk``
     - ``pclk``
     - ``clk`` spread at slow
   * - ``insertion_nested``
     - working tree before ``55c7a78``, gates nested
     - +0.606 / +0.388 / +0.255
     - +0.071 / +0.044 / +0.027
     - 0.756
   * - ``insertion_flat``
     - the same with every bank gate on the free clock
     - +0.104 / +0.060 / +0.030
     - +0.264 / +0.170 / +0.111
     - 0.649
   * - ``insertion_no_pclk_gate``
     - ``55c7a78``, no root pad past the reference
     - +0.031 / +0.012 / -0.006
     - +0.128 / +0.087 / +0.059
     - not read
   * - ``insertion_target``
     - the bus clock's region and the tap target
     - +0.004 / +0.001 / -0.003
     - +0.010 / +0.007 / +0.005
     - 0.983
   * - ``insertion_reset_gates``
     - ``86e7e8c``
     - +0.075 / +0.046 / +0.022
     - -0.001 / +0.001 / +0.002
     - 0.637
   * - ``insertion_margin``
     - ``70f3c7a``
     - -0.022 / -0.016 / -0.020
     - +0.025 / +0.017 / +0.012
     - 0.616
   * - ``insertion_port_pads``
     - ``cc4ee06``
     - -0.003 / -0.004 / -0.013
     - -0.067 / -0.041 / -0.029
     - see ``release_2_0``
   * - ``release_2_0_signoff``
     - ``165b0bd``, the region taken out after global placement, from a
       clean checkout
     - +0.008 / +0.000 / -0.012
     - -0.037 / -0.028 / -0.021
     - 0.465

Sign-off's timing holds with the spread that the late taps leave: after the
tree's repair the slow corner kept 0.58 to 1.08 ns of setup slack and the
fast corner 0.10 ns of hold in these layouts. The spread moves the timing
models' ``min_clock_tree_path`` arcs of ``clk`` (*Seixal-PCC integration
notes*, section *Hand-off views*).

What failed or was not checked
------------------------------

* ``pclk`` ended 0.067 ns early at the slow corner in ``insertion_port_pads``,
  within its bound by 3 ps; with the region taken out after global placement
  it ends 0.037 ns early in the layout that was signed off. A root pad is the
  only way the flow moves it, and the next larger step would pass the
  reference.
* The margin of 0.08 ns rests on three layouts of the present sources. A
  change that moves the tree's estimate against its extraction needs it
  measured again.
* The spread of ``clk`` rose from 0.27 ns in release 1.0 to 0.47 to 0.98 ns
  at the slow corner in these layouts, and more hold buffers were needed. Shallower trees behind
  the largest gates (the solver's correlation store has 1,600 registers
  behind one) would lower both; this was not tried.
* The ``insertion_*`` runs were not taken through sign-off; the figures of
  ``insertion_port_pads`` are those of the development build at the commit
  of run ``release_2_0``.
