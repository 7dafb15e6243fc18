Equivalence of the final netlist
================================

Sign-off's RTL match of the release build (run ``signoff_third``) leaves 543
of its 30,592 compare points, all multiplier products, to 20,000 random
cycles. The equivalence proof in CI covers the netlist after scan stitching,
before the clock tree, repair, spares, decap and fill. The final netlist
itself had no proof of its own.

``make equiv-final`` writes the netlist of the routed and filled layout
(``6_1_fill.odb``) without the scan outputs and proves it equal to a reference
synthesized from the RTL, with the same job as CI's (``make equiv``): scan
enable held at 0, both clocks listed, the macros compared at their pins, and
no unknown RTL value taken as free. It was run on the release build of commit
``ab19b3d`` at eight threads and took 69 s.

::

    equiv: exit 0, Verdict: EQUIVALENT (exit 0): the Lean checker accepted
    the certificate of mode replace, with registers free (not paired one to
    one), assuming inputs held at constants: scan_en=0; ... boxes, compared
    at their pins alone: 14; instances dropped: 0 in the golden, 112246 in
    the candidate

.. list-table::
   :header-rows: 1

   * - item
     - reference
     - final netlist
   * - registers
     - 9,494
     - 9,459
   * - compare points
     - 2,314
     - 49,549
   * - instances dropped
     - 0
     - 112,246
   * - open or broken points
     - 0
     - 0

The 112,246 instances dropped from the final netlist are exactly its 89,186
fill cells and 23,060 decap cells, which have no output. The spare gates stay
in the netlist and drive nothing. The registers are not paired one to one, so
the final netlist's 35 fewer registers need no mapping.

The proof covers every output of the block and every macro pin in func mode
with scan enable low, the multipliers that the RTL match leaves to random
cycles among them. It does not cover glitches on the clocks and resets, the
crossings between ``clk`` and ``pclk`` (which the crossings check of sign-off
covers), or scan shift, which ``make scan-sim`` simulates. ``make signoff``
now runs ``equiv-final`` among the project's own checks. The check itself fails
on a bad input: ``make equiv-bad``, on the CI netlist of the same build with
one control register left unreset, ended NOT-EQUIVALENT (exit 1).
