Testbench run time
==================

Sign-off runs the testbench's twelve runs in the simulator and budgets 40 s
for all of them together, since the gate simulations and the mutants repeat
them many times. In run ``release_1_1`` they took 49 s beside the other
checks. Run alone on the present machine at commit ``4bb2181`` (run
``bench_before``), they took 46.9 s, so the budget was missed even without
load.

Cause
-----

A profile of the ``reset_clk`` run, built with sign-off's own simulator
options, showed over half of its time in the simulator's handling of wait
statements rather than in the design. Each call of the bench's tasks
``wait_block`` and ``wait_beats`` held a ``wait`` on an expression of the
task's arguments, and the simulator gives every such call site a trigger of
its own. The bench had 68 of them, 79 triggers in all, and each was evaluated
at every time step of every run. ``reset_clk``, with its many short delays,
was the slowest at 294 us of simulated time per second.

Fix
---

Both tasks now loop on their condition and wait for a change of the stream
counters (``blocks_done``, ``block``, ``beat``), which gives them one shared
sensitivity list. The counters only count up, so each task still returns in
the time step in which its condition first holds. Thirteen triggers remain,
and most of the remaining time is the design's own evaluation. No stimulus,
check or expected value changed. Every run's output is the same line for
line, apart from the simulator's own timing lines, and the workload run
prints the same figures (``pass_cycles`` 29,285, ``passes_per_frame`` 2,
``b2b_start_ns`` 562,755, ``b2b_end_ns`` 855,605), so the power window and
its activity are unchanged.

.. list-table:: CPU seconds per run, sign-off's bench check
   :header-rows: 1

   * - run
     - ``bench_before``
     - ``bench_after``
     - ``bench_after`` repeated
   * - workload
     - 4.45
     - 1.67
     - 2.25
   * - reset_clk
     - 3.93
     - 0.81
     - 1.06
   * - reset_apb
     - 2.21
     - 1.08
     - 0.68
   * - backpressure
     - 3.93
     - 1.43
     - 3.20
   * - bist
     - 3.24
     - 2.29
     - 2.39
   * - params
     - 3.28
     - 2.04
     - 1.38
   * - soft
     - 6.13
     - 2.37
     - 2.25
   * - edges
     - 3.53
     - 1.20
     - 1.56
   * - floor
     - 6.09
     - 1.73
     - 2.11
   * - framing
     - 4.19
     - 1.67
     - 1.78
   * - solver
     - 2.74
     - 1.22
     - 1.29
   * - counters
     - 3.19
     - 1.31
     - 1.57
   * - all twelve
     - 46.9
     - 18.8
     - 21.5

The runs share the machine with each other, so single figures move by up to
a factor of two between repeats. Coverage and mutants were run again on the
new bench alone: lines 99.9% and branches 99.3%, 28 of 30 mutants caught and
20 of 20 in control logic, with the same two survivors as before
(``runs/mutant_proofs.rst``). The bench was also run in the four-state
simulator for the ``reset_apb`` and ``workload`` runs, with the same output.
In the whole sign-off that followed (run ``release_1_1_repeat``,
``runs/release_1_1.rst``), with the other checks running beside it, the
bench took 22.6 s and the gate simulations passed all 24 items.
