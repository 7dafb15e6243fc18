Testbench at any clock ratio
============================

The 125 MHz grade of the block runs the same testbench with ``clk`` at 8 ns,
so the testbench must pass at that period before the grade's RTL changes
begin (*Seixal-PCC architecture*, section *Speed grade*, and review entry 29
in ``doc/design_review.rst``). At commit ``3d35f91``, with the first clock's
period set to 8 ns, eleven runs passed and the counters run failed with 32
errors, the first of them::

    ERROR counters: t=1892.0 ns cycle=236 CNT_TLAST[7:0] read with 1 events aimed 0 edges from its serve: expected 0, read 1

Cause
-----

The counters run aims each event at the ``clk`` edge on which a counter
access is served. It counted that edge from the start of the access as four
``clk`` edges plus two for every further ``pclk`` cycle, which holds only
when ``pclk`` is exactly twice ``clk``. Every run used ``pclk`` at 20 ns with
one phase, so no run had tried another ratio, although the two clocks are
asynchronous. The latency of the serve was the implementation's and no
document stated it.

Fix
---

* Both clocks start from plusargs (``+period_ns``, ``+pclk_ns``,
  ``+pclk_phase_ns``) with their edges on whole picoseconds, so the testbench
  computes every edge. An access's serving cycle ends at the third rising
  edge of ``clk`` after the ``pclk`` edge that ends its setup phase, and each
  beat is aimed at the ``clk`` edge that puts its event the wanted number of
  edges from the serve. The access waits one more ``pclk`` cycle where the
  beat would come too early.
* The edge event comes 12,569 cycles after the swap that the soft drops of
  the same pass mark, and an access can only be served at the edges that
  follow a ``pclk`` edge. Each pass attempt therefore picks the soft drop
  access's start so that both can be served at the same offset. Where the
  ratio allows no such start, the attempt is made twice, once with each of
  the two at the wanted offset and the other as near it as the ratio allows.
* Two new checks hold the aims to the clocks: an aimed access must take its
  request at the computed ``pclk`` edge, and each aimed beat must transfer at
  its computed edge.
* The figures that the checks rely on (``ID``, the serve, the latency of
  each kind of event, swap to edge event, the decoder's budget) stand once,
  in one table at the top of the testbench, each with the section that
  states it. The interface description gained section *Counter timing* for
  the serve and the event latencies, which it had left open. The workload
  run now also fails when the passes leave the decoder less than the
  specification's budget of 9,114 cycles.
* Times given in ns in the reset runs and the presetn cut of the counters
  run scale with the ``pclk`` period, and every reset holds ``rst_n`` low for
  at least four cycles of each clock, as the interface requires (the
  counters run's last reset had held it for three ``pclk`` cycles).
* The simulator takes ``$realtime`` as a whole number of ns inside a cast.
  The request check caught this at ``pclk`` 21.7 ns ("aimed access took its
  request at 369000 ps, not 368500 ps"), and the testbench now reads the
  time into a variable first.

At ``clk`` 10 ns and ``pclk`` 20 ns the aims are those of the earlier
testbench: the workload, reset and BIST runs print the same lines, and the
counters run two cycles more, from its longer last reset.

Runs
----

.. list-table:: the twelve runs
   :header-rows: 1

   * - run
     - ``pclk``, ns
     - phase, ns
   * - workload, bist
     - 20
     - 3.3
   * - counters
     - 23
     - 3.3
   * - reset_clk
     - 23
     - 7.9
   * - reset_apb
     - 21
     - 3.3
   * - params
     - 21
     - 7.9
   * - backpressure, edges, framing
     - 41
     - 3.3
   * - soft, floor, solver
     - 41
     - 7.9

``pclk`` at 21, 23 and 41 ns is no whole multiple of 8 or 10 ns, and with
half periods of a whole number and a half of ns and phases of 3.3 and
7.9 ns no ``pclk`` edge falls on a ``clk`` edge at either period. The
workload and BIST runs keep ``pclk`` at 20 ns, so the power windows of
sign-off's power check and of the BIST IR analysis are those of release 2.0.
The runs that use the APB for their checks (counters, resets, parameters)
stay near the interface's 50 MHz.
Commit ``94ce8fd`` later put the ``pclk`` edges of the other runs on
falling edges of ``clk`` to save time steps (``runs/bench_time_gated.rst``).

Results
-------

Sign-off's bench check (``--only design,bench``) passed 16 of 16 items at
commit ``e74a9d8`` with ``clk`` at 10 ns (``signoff/pcc.toml``) and at 8 ns
(``signoff/pcc_125.toml``, with ``design_125.json``), run ``bench_ratio``.
Both give release 2.0's cycle figures::

    figures: bench_pass0_cycles=20793 bench_turnaround_cycles=9049 bench_pass_cycles=29285 bench_passes_per_frame=2

At 8 ns the windows in ns shrink with the period (``b2b_start_ns`` 450,250
against 562,755). At ``pclk`` 23 ns the counters run needs no second pass
attempt at 10 ns and four at 8 ns, where no single access start serves both
the soft drops and the edge event at the same offset.

Beyond the twelve runs, the five runs that use the APB (counters, both
resets, parameters, BIST) passed at nine ``pclk`` settings (20, 21 and 23 ns
at phases of 3.3 and 7.9 ns, 21.7 ns at 11.3 ns, 27.3 ns at 5.55 ns, and
41 ns at 3.3 ns) at both periods, 90 runs in all. The twelve runs also
passed in the four-state simulator at both periods, and the workload,
counters, reset and BIST runs printed the same lines there as in sign-off's
simulator.

The presetn cut of the counters run had reached all three outcomes (count
lost, count kept, read completed) at a ratio of two, but at ``pclk`` 23 ns
its steps, scaled to the period, all fell after the request had reached the
``clk`` side. A last step now falls between the request's ``pclk`` edge and
the ``clk`` edge that first samples it, and the run fails unless some cut
read keeps its count. Every setting above reached all three outcomes.

Mutants and coverage were run again at commit ``e74a9d8`` (``--only
mutants,coverage``). The draw is the same 52 mutants as in run
``release_2_0_signoff``, and no verdict moved between caught and survived:
28 of 30 caught and 20 of 20 in control logic, with the same two survivors,
which ``make prove-mutants`` proves equivalent. Seven mutants changed only
between "caught" and "hung", or in the run that caught them first (the
reset_apb run now runs at ``pclk`` 21 ns). Lines stay at 99.9% and branches
at 99.3%, with the same points uncovered.

Whole sign-off
--------------

From a clean clone of commit ``e74a9d8`` with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` on eight threads (run
``bench_ratio_signoff``, 123 min with ``make ci`` beside it) ended
``SIGNOFF PASS`` with 30 checks passed, and the project's own checks (floorplan, spares, density, clock report, scan
flush, four-state reset, mutant proofs, BIST IR drop) all passed. The RTL
and flow are those of release 2.0, and so is the layout: the synthesis
netlist and the final DEF are the same, byte for byte, as in run
``release_2_0_signoff``. Sign-off's gate simulations therefore ran the new
testbench on release 2.0's final netlist and on its synthesis netlist, and
passed all 24 items. Every figure of the report is that of
``release_2_0_signoff`` but the testbench's run time (50.5 s, against 51.9 s),
and ``runs/signoff.csv`` came out unchanged.

::

    PASS  bench        16 of 16 items passed, 2556 s
    PASS  gatesim      24 of 24 items passed, 3089 s
    PASS  mutants      2 of 2 items passed, 3618 s
    SIGNOFF PASS pcc: 30 passed; not applicable: rebuilt, levels, faults, record

``make ci`` passed from another clean clone of ``e74a9d8`` with an empty
HOME in 23 min 41 s on its default eight threads, beside the whole sign-off
on the same machine.

Run time
--------

Sign-off notes that the twelve runs should take at most 40 s together. They
took 22.6 s in release 1.1's sign-off and 52 s in release 2.0's. Built with
sign-off's simulator options and run six at a time on this machine, the
testbench of ``3d35f91`` took 59.5 s on the release 2.0 RTL and 25.9 s on the
release 1.1 RTL, so the time went into the design, not the testbench. A
profile of the counters run puts about 16% of the time in evaluating the
simulator's triggers, and most of the rest in the logic that it evaluates
whenever a clock edge fires. Release 2.0 gates 148 clock nets in the RTL,
and each becomes a trigger: 169 in all, against 31 for release 1.1. The
simulator evaluates every trigger about four times in each time step, and
every ``clk`` and ``pclk`` edge is a time step of its own (the soft run at
``pclk`` 41 ns made 652,124 time steps, all of them clock edges). With
``pclk`` at 20 ns a third of the time steps are ``pclk`` edges, and moving
them onto ``clk`` edges (phase 0, a trial only) cut the twelve runs by about
a fifth, so a ``pclk`` edge costs about two thirds of a ``clk`` edge.

The RTL stays as it is, so the testbench can only cut time steps. Runs that
use the APB only to set up and to read results now run ``pclk`` at 41 ns,
which the interface allows, since ``pclk`` is asynchronous and 50 MHz is its
upper bound. The soft run then took 2,728,597 evaluations of the triggers
instead of 3,192,829 (-14.5%, counted in a profiling build), with every check
as before; it ran 261,996 cycles instead of 261,523, since its register
accesses take longer. The per-call wait on ``cycle`` that
the edge access used is gone too. Sign-off's bench check then reported
47 s at 10 ns and 47 s at 8 ns, the two checks running side by side, and
52 s and 50 s before the change of ``pclk`` in those runs, each beside
another check. The machine's timing varies by up to a third between repeats,
and the twelve runs share it with each other, so these figures are
approximate. The bench stays over the 40 s of the note; the rest of the cost
is the gated clocks of release 2.0's RTL.
