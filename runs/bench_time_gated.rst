Testbench run time
==================

Sign-off's bench check notes that the twelve runs should take at most 40 s
together, because gate simulations and mutants repeat them. It counts the
processor time of the runs. Run ``bench_ratio_signoff`` (commit ``e74a9d8``)
reported 50 s. This record finds where the time goes, with instruction
counts, which repeat exactly where processor times vary by up to 40% on
this machine, and what the testbench changed at commit ``94ce8fd``.

Cause
-----

Each run was built with sign-off's simulator options and counted with
``valgrind --tool=callgrind``. The soft run of ``e74a9d8`` executed 16.33
billion instructions, split by the simulator's scheduling regions:

.. list-table:: soft run, commit ``e74a9d8``, ``clk`` 10 ns
   :header-rows: 1

   * - region
     - share
   * - active region: logic that computes clocks (clock-gate enables,
       latches and gated clocks)
     - 43%
   * - active region: evaluation of the triggers
     - 23%
   * - active region: wake-ups of the testbench's waiting processes
     - 7%
   * - active region, other
     - 3%
   * - non-blocking region: register updates and the logic behind them
     - 21%
   * - clock generators, file reads and the rest
     - 3%

The active region is evaluated until nothing changes, about four times in
each time step, and it holds every signal that clocks a register. In release
2.0's RTL that is each of the 148 gated clock nets with its enable logic and
latch, so most of the block's control logic runs there at every edge of
either clock. The same testbench (commit ``94ce8fd``) on release 1.1's RTL,
which gates 12 clock nets, took 2.74 billion instructions for the solver run
against 6.23 billion on release 2.0's RTL:

.. list-table:: solver run, ``pclk`` 40 ns at phase 0, ``clk`` 10 ns, billions of instructions
   :header-rows: 1

   * - part
     - release 1.1 RTL
     - release 2.0 RTL
   * - active region
     - 1.82
     - 4.64
   * - of which trigger evaluation
     - 0.25
     - 1.37
   * - of which testbench wake-ups
     - 0.46
     - 0.46
   * - non-blocking region
     - 0.56
     - 1.23
   * - total
     - 2.74
     - 6.23

The testbench's own work is the same on both, so the factor of 2.3 lies in
the RTL's gated clocks. Release 1.1's sign-off had reported 22.6 s for its
twelve runs (``runs/bench_time.rst``).

Change
------

A time step costs about the same whether one clock or both change, so every
``pclk`` edge that falls between ``clk`` edges costs nearly as much as a
``clk`` edge. The runs that use the APB only to set up and to read results,
and the workload and BIST runs, now put every ``pclk`` edge on a falling
edge of ``clk``, where no register of the block samples:

* backpressure, soft, edges, floor, framing and solver: ``pclk`` 40 ns with
  ``clk`` at 10 ns (``design.json``) and 48 ns with ``clk`` at 8 ns
  (``design_125.json``), both at phase 0;
* workload and BIST: ``pclk`` 20 ns at phase 0, now the testbench's default.
  At 8 ns half of these ``pclk`` edges fall on ``clk`` edges.

The counters, reset and register runs keep ``pclk`` at 21 and 23 ns with
phases of 3.3 and 7.9 ns, since they aim at the APB's timing and must cover
ratios that are no whole number (run ``bench_ratio``). No check changed,
and neither did any cycle figure of the specification. The workload,
counters, reset and register runs printed the same lines as before but for
the ``pclk`` setting, and so did the others but for their cycle totals,
up to 85 cycles fewer from faster register accesses, and the BIST run's
start and end, 3 ns earlier.

The columns of ``94ce8fd`` were counted on the build of ``e74a9d8`` with
the new plusargs, which runs the same testbench, since the commit changed
only the default phase besides the configuration.

.. list-table:: billions of instructions
   :header-rows: 1

   * - run
     - ``e74a9d8``, 10 ns
     - ``94ce8fd``, 10 ns
     - ``e74a9d8``, 8 ns
     - ``94ce8fd``, 8 ns
   * - workload
     - 16.60
     - 12.47
     - 15.64
     - 14.34
   * - bist
     - 17.59
     - 13.02
     - 16.57
     - 15.13
   * - backpressure
     - 11.95
     - 10.25
     - 11.60
     - 10.23
   * - soft
     - 16.33
     - 14.11
     - 15.89
     - 14.11
   * - edges
     - 10.27
     - 8.89
     - 9.99
     - 8.88
   * - floor
     - 15.58
     - 13.47
     - 15.16
     - 13.46
   * - framing
     - 10.92
     - 9.42
     - 10.65
     - 9.48
   * - solver
     - 7.18
     - 6.23
     - 6.99
     - 6.22
   * - reset_clk, reset_apb, params, counters
     - 38.13
     - 38.13
     - 41.57
     - 41.57
   * - total
     - 144.56
     - 125.99 (-12.9%)
     - 144.05
     - 133.43 (-7.4%)

The soft run took 524,267 time steps instead of 652,124 at 10 ns, two for
each ``clk`` cycle. At 8 ns the gain is smaller, since ``pclk`` edges are
fewer against ``clk`` edges and half of the workload and BIST runs' ``pclk``
edges still fall between them. The counters run takes longer at 8 ns, where
four of its pass attempts are made twice (``runs/bench_ratio.rst``).

A second change, tried and not kept, let long waits of the testbench sleep
to the last edge instead of waking at every edge. It saved 0.1% to 1% of the
instructions, since few waits are long, and it changed the order in which
the counters run's concurrent processes draw random numbers, so that run
would have taken another random path for no gain.

Results
-------

From a clean clone of ``94ce8fd`` with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` on eight threads (run
``bench_time_gated_signoff``, 139 min) ended ``SIGNOFF PASS`` with 30
checks passed, and the project's own checks all passed. The synthesis
netlist and the final DEF are the same, byte for byte, as in run
``release_2_0_signoff``, so the gate simulations ran the changed testbench
on release 2.0's netlists and passed all 24 items::

    PASS  bench        16 of 16 items passed, 1470 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 3477 s
    PASS  mutants      2 of 2 items passed, 3947 s
    SIGNOFF PASS pcc: 30 passed; not applicable: rebuilt, levels, faults, record

The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bench_ratio_signoff``
     - ``bench_time_gated_signoff``
   * - ``bench_bist_start_ns``, ``bench_bist_end_ns``
     - 854, 103,094
     - 851, 103,091
   * - ``power_mw``
     - 44.6282386
     - 44.6282391
   * - ``rtl_simulation_s``
     - 50.5
     - 54.3
   * - BIST run's power (project's own run of ``signoff/pcc_bist.toml``)
     - 75.171 mW
     - 75.174 mW

The BIST run starts from an APB write, which now comes 3 ns earlier with
``pclk`` at phase 0, so its power window moved by 3 ns; its static IR drop
stayed at 0.537% on VDD and 0.530% on VSS. The workload's power moved in its
eighth digit with the ``pclk`` edges in its window. ``runs/signoff.csv``
takes the two BIST figures. Mutants drew the same 52 as before, with 28 of 30 and 20 of 20
caught and the same two survivors; five mutants that had hung are now
caught by a run that fails, and most were first caught by the solver run,
now the shortest. Coverage stayed at 99.9% of lines and 99.3% of branches.
The eight runs whose ``pclk`` changed also passed in the four-state
simulator at both periods, and its workload and BIST runs printed the same
lines as sign-off's. Sign-off's bench check at commit ``94ce8fd`` passed
16 of 16 at 8 ns with ``design_125.json``, alone on the machine, with the
cycle figures of 10 ns, and noted 55 s::

    PASS  bench        16 of 16 items passed, 432 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

``make ci`` passed from another clean clone of ``94ce8fd`` with an empty
HOME in 29 min 26 s beside the whole sign-off, 22 min of it in mutants.

The run time, however, was 54 s against 50 s at ``e74a9d8``, because this
machine runs slower than the one of ``bench_ratio_signoff``, about 0.42 s
for each billion instructions. The two testbenches run one after the other
on it took 56.0 and 52.2 s of processor time, and single runs moved by up to
40% between the two, against the 13% that the instruction counts give. At
this rate 40 s needs about 95 billion instructions at 10 ns, a quarter less
than now.

Open
----

The twelve runs stay over 40 s. What remains is the evaluation of release
2.0's gated clocks, which the testbench cannot reach, and no RTL change lands
before the 125 MHz grade starts from this RTL. Expressing the register
banks' gating so that the simulator sees fewer clock nets is a change of the
RTL, for the grade or a later release to weigh against its review.
