Repeat of the whole sign-off, from a clean checkout
===================================================

Commit ``b3fc99b`` was cloned into an empty folder with an empty build folder
and built with ``make signoff`` at its defaults (eight threads for every tool,
``signoff run`` at ``-j 8``). Since the release build (commit ``ab19b3d``)
only documents and the project's own checks had changed: ``make signoff`` now
also proves the final netlist equal to the RTL (``make equiv-final``), and
``make handoff`` runs the routing trial of the abstract. The run took 94
minutes, while a CI run (``.ci/run`` with an empty HOME, 20 minutes) and a
timed gate-level simulation ran beside it.

Verdict::

    SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed here: this run wrote no ``runs/signoff.csv``, and
every figure in the committed one, written by ``signoff_third``, was measured
again within its tolerance.

Every result repeats the release build's. The synthesized netlist and the
final DEF are the same files byte for byte (md5), and the final GDS holds the
same layout: KLayout's layout comparison found no difference, and the files
differ only in the date in their header. Each of the 120 figures in
sign-off's report equals that of ``signoff_third`` except the simulation's
run time (46.6 and 46.8 s).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_third``
     - this run
   * - setup WNS, slow, func and bist
     - +1.589 ns
     - +1.589 ns
   * - hold WNS, fast, every mode
     - +0.085 ns
     - +0.085 ns
   * - shift setup WNS, slow
     - +26.814 ns
     - +26.814 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - IR drop at the pass power
     - 0.502% at 74.2 mW
     - 0.502% at 74.2 mW
   * - IR drop with BIST activity (own analysis)
     - 0.545% at 77.7 mW
     - 0.545% at 77.7 mW
   * - DRC, main decks
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - logic cells, placed cells
     - 58,423, 81,327
     - 58,423, 81,327

The project's own checks on this layout all passed, among them the new
ones::

    check floorplan: all passed
    check spares: all passed
    check density: 0 of 8 layers outside their window
    clock clk 6_1_fill slow: 9359 registers, insertion 3.152 to 3.439 ns, mean 3.309 ns, skew 0.287 ns (extracted wires)
    SCAN PASS 10 chains
    XSIM PASS 64 cycles after reset, no control output unknown
    equiv: exit 0, Verdict: EQUIVALENT (exit 0): ...
    read-views: every view loads and meets its checks
    check abstract route: 0 failures
    BIST PASS 6 runs, every flag as expected

On the same build, at commit ``eb68d93``, ``make bist-sim-timed`` passed at
both corners (214 s slow, 148 s fast), and ``bist-sim-timed-bad``,
``route-abstract-bad`` and ``read-views-bad`` each failed as they must, in
7 minutes together. The release run (``--release``) and the DRC with the
kit's extra rules were not repeated, since the GDS they judged is unchanged.

At commit ``de3fb98``, on the same build, ``make prove-mutants`` proved both
surviving mutants equivalent and ``prove-mutants-bad`` failed as it must,
``make bist-sim-timed`` passed at both corners with ``pclk`` in step and out
of step, and ``make bist-sim`` passed with the changed testbench.
