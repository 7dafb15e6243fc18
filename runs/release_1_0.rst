Release 1.0
===========

The release run judged the build of run ``signoff_third``: commit ``ab19b3d``,
cloned into an empty folder with an empty build folder and built by
``make signoff SIGNOFF_FLAGS=--record``, which wrote ``runs/signoff.csv``.
On that build and that record the release run was

::

    signoff run signoff/pcc.toml -j 10 --release --out build/signoff/release

It applies the release bars, under which an open item fails, and compares the
run's main figures with the record. It took 42 minutes, beside the DRC run
with the kit's extra rules.

Verdict::

    SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - items passed
   * - lock, design, size, structure
     - 2, 14, 2, 7
   * - bench, coverage, mutants, gatesim
     - 15, 9, 2, 22
   * - equiv, rtl, crossings
     - 6, 7, 12
   * - placement, macros, grid, routing, antenna
     - 3, 7, 7, 6, 1
   * - parasitics, corners, slack, electrical, clocks
     - 3, 15, 63, 28, 24
   * - sdc, constrained, exceptions
     - 30, 26, 3
   * - power, ir
     - 4, 2
   * - drc, lvs
     - 3, 10
   * - goals, record
     - 3, 23

Every figure equals that of ``signoff_third`` (setup WNS +1.589 ns, hold WNS
+0.085 ns, power 74.2 mW, IR drop 0.502%), and the record check found all 23
within their bounds. The goals hold: passes a frame 2 (at least 2), die area
4,597,414 um2 (at most 4,597,420).

Notes of the run, as printed: the kit's extra DRC rules were not run, since
this is a release of over 10,000 cells (they ran on the same GDS in
``runs/decks_extra.rst``); DRC did not measure density, which
``make check-density`` gives; the macros are black boxes in DRC and LVS; the
RTL match compared functional mode only, and 543 of its 30,592 points rest on
random cycles (``runs/signoff_third.rst`` says which and why).
