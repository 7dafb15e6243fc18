Release 1.1
===========

Commit ``74184b0`` was cloned into an empty folder with an empty build folder
and built with ``make signoff SIGNOFF_FLAGS=--record`` at its defaults (eight
threads for every tool, ``signoff run`` at ``-j 8``). The run rebuilt release
1.0 from commit ``ab19b3d`` (``make base``), synthesized the release 1.1 RTL
as sign-off's reference netlist, made the metal-only change
(``runs/eco_counters.rst``), wrote the GDS and the hand-off views, read them
back, ran the BIST simulations, the whole sign-off and the project's own
checks. It took 104 minutes, the sign-off 50 of them, with a CI run
(``.ci/run``, empty HOME, 20 minutes, passed) beside its first half.

Verdict::

    SIGNOFF OPEN pcc (not signed off): 29 passed; open: equiv; not applicable:
    rebuilt, levels, faults, record

The one open item is sign-off's equivalence of the final netlist with the
reference synthesized from the release 1.1 RTL. It leaves 17 registers of
the rotator's two sine multipliers undecided, because synthesis built them
differently from release 1.0, whose layout the change keeps; the item stands
in ``signoff/pending`` as a limit of the command. ``make equiv-final`` proves
the same final netlist equal to the release 1.1 RTL (EQUIVALENT), and
sign-off's RTL match passed, with 545 of its 30,592 points, all multiplier
products, resting on random cycles (543 in release 1.0). The record check
wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - items passed
   * - lock, design, size, structure
     - 2, 14, 2, 7
   * - bench, coverage, mutants, gatesim
     - 16, 9, 2, 24
   * - equiv (open), rtl, crossings, frozen
     - 5 of 6, 7, 12, 9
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
   * - goals
     - 3

Against release 1.0 (run ``signoff_third``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup WNS, slow, func and bist
     - +1.589 ns
     - +1.587 ns
   * - setup WNS, fast / typical
     - 
     - +3.559 / +2.939 ns
   * - hold WNS, fast, every mode
     - +0.085 ns
     - +0.085 ns (0.084507)
   * - hold WNS, slow / typical
     - 
     - +0.239 / +0.150 ns
   * - setup WNS, shift, slow
     - +26.814 ns
     - +26.814 ns
   * - power of the workload, IR drop
     - 74.16 mW, 0.502%
     - 74.17 mW, 0.502% (6.0 mV)
   * - wire length, vias
     - 4,748,820 um
     - 4,754,178 um, 596,892
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 51
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - logic cells of the reference netlist
     - 58,423
     - 58,516

The logic cell count is that of the reference synthesized from the release 1.1
RTL; the layout keeps release 1.0's cells and uses 12 of its spare gates.

The frozen check, against the final DEF of the rebuilt release 1.0::

    PASS  frozen       9 of 9 items passed
          base_layers 0 changes, placement 0, clock_tree 0, pins 0,
          pin_order 0, ports 0, outline 0, layer/TopVia1 0, layer/TopMetal1 0

The bench's twelve runs took 49 s in this run, against the bench's budget of
40 s, with the other checks running beside them; alone they took 32.8 s. The
repeat below took 22.6 s after the bench's waits were made cheaper
(``runs/bench_time.rst``).

The project's own checks
------------------------

All passed in the same ``make signoff``: the floorplan check on the base's
placement, which the frozen check holds, the spare check with the 12 used
gates counted as used (1,188 unused, 1.46% of 81,327 cells), the density
check, the clock report, the scan flush of all ten chains, the four-state
reset simulation, ``equiv-final`` (EQUIVALENT), the mutant proofs, the BIST
IR drop (0.545%, 6.5 mV, at 77.7 mW), the mask list (Metal1 to Metal5 and Via1 to Via4; no
layer below Metal1) and the ECO timing table of ``runs/eco_counters.rst``.

The hand-off views were written, each corner in a session of its own, and
read back with no failure; the routing trial of the abstract routed its 219
pins with no violation. The abstract and the SDC of each mode are those of
release 1.0 to the byte (compared with the views of the rebuilt base). The
timing models differ from release 1.0's in the arcs of 132 pins, by at most
17 ps (``res_tuser[1]``, slow) and mostly by under 2 ps, since extraction sees
the new wires beside their neighbours. The BIST simulation of the final
netlist passed its six runs, every flag as expected, in 10,266 cycles, and
the timed runs at the slow and fast corners, with ``pclk`` in step and out of
step, passed with no timing violation after reset.

The release run
---------------

On the same build and the record that it wrote, the release run was

::

    signoff run signoff/pcc.toml -j 8 --release --out build/signoff/release

It took 51 minutes, beside the DRC run with the kit's extra rules. Under the
release bars an open item fails, so its verdict is::

    SIGNOFF FAIL pcc (not signed off): 30 passed; failed: equiv; not
    applicable: rebuilt, levels, faults

Every other check passed, the record check among them with all 23 figures
within their bounds, and equiv ended as in the whole run, with the same 17
rotator registers undecided. Release 1.1 is therefore not signed off.

DRC with the kit's extra rules ran on the same GDS, whose metal fill changed
around the new wires (``signoff run signoff/pcc_extra.toml -j 4 --only drc``,
120 minutes)::

    PASS  drc          3 of 3 items passed, 7186 s

Repeat at commit 791691e
------------------------

The testbench's waits were changed after this run, with the same output and
no change elsewhere (``runs/bench_time.rst``). Commit ``791691e`` was cloned
into an empty folder and built with ``make signoff SIGNOFF_FLAGS=--record``
as above (run ``release_1_1_repeat``, 102 minutes, with a CI run beside its
first half that passed in 981 s). The reference netlist and the final DEF
have the same checksums as in run ``release_1_1``, and the record check wrote
the same figures to ``runs/signoff.csv``. Its verdict::

    SIGNOFF OPEN pcc (not signed off): 28 passed; open: equiv; not applicable:
    lock, rebuilt, levels, faults, record

The lock check had no locked copy of the limits beside the clone to compare
with, so it was not applicable in this run; it passed in the release run on
the same build. equiv left the same 17 rotator registers undecided. The bench
took 22.6 s, gatesim passed its 24 items on the new bench, mutants caught 28
of 30 and 20 of 20 in control logic, and coverage held 99.9% of lines and
99.3% of branches. The project's own checks passed with the figures given
above.

The release run on that build (``signoff run signoff/pcc.toml -j 8 --release
--out build/signoff/release``, 47 minutes) ended as before::

    SIGNOFF FAIL pcc (not signed off): 30 passed; failed: equiv; not
    applicable: rebuilt, levels, faults

The lock check passed, and so did the record check with all 23 figures.

