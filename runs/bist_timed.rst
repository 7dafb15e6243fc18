Memory test on the final netlist with layout delays
===================================================

The memory test of ``bist_final_netlist`` was run again on the same final
routed netlist (``sim/final.v`` of the release build of commit ``ab19b3d``,
sha256 ``d314355e...``), this time with the delays of the routed layout, at
the slow and the fast corner. The run is ``make bist-sim-timed``, and the untimed
``make bist-sim`` is unchanged.

Delays
------

``scripts/write_sdf.tcl`` writes one SDF for each corner in a layout-tool
session that loads only that corner: the cells' Liberty and the macro's,
``6_1_fill.odb`` (sha256 ``779765f8...``) and the extracted parasitics
``views/pcc_top.spef`` (sha256 ``db6e4399...``). The kit has one set of
extraction rules, so both corners use the same SPEF. No SDC is read, so the
input ports switch with zero slew and the outputs drive no load.

.. list-table::
   :header-rows: 1

   * - corner
     - cell Liberty
     - macro Liberty
     - SDF values taken
     - macro read arc (ns)
     - SDF sha256
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - maximum
     - 7.16 to 7.30
     - ``b47d6596...``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C`` (the kit has none at -40 C)
     - minimum
     - 2.64 to 2.68
     - ``e903e96f...``

The script turns on the timer's preset and clear arcs, which it leaves out
by default. Without them the reset-to-output delays were written as 0. The
17,826 delay rows that remain 0 all start at a pin tied to a tie cell (each
was looked up in the netlist), and such a pin never switches.

The macro's Liberty has no read arc from ``A_BIST_CLK``, only from ``A_CLK``.
The macro's model has a path from each clock of 1 ns, and both clock pins
sit on the same ``clk`` net. When both pins switch at once, the simulator
takes the shorter delay. With the SDF as written, the read data of
``g_sram[0]`` changed 1.000 ns after the clock in BIST mode. The make target
therefore passes the SDF through ``scripts/sdf_bist_read.sed``, which copies
every ``A_CLK`` read arc to ``A_BIST_CLK`` in the simulation's copy
(``sdf/bist_slow.sdf``, ``sdf/bist_fast.sdf``). The read data then changed
about 7.17 ns after the clock.

The simulator matched all 79,174 cells of each SDF to instances and applied
all 314,878 delay paths and 159,924 timing checks, and 195,351 of the
195,427 wire delays. The 76 wires left out run into output ports and are
0.0000 ns at both corners. These figures come from a separate 1 ns run that
loads the same files through the simulator's own command line, which prints
a summary. The bench's ``$sdf_annotate`` prints none.

Bench and checks
----------------

The testbench is ``scripts/bist_gate_tb.sv``, with the same rows, stuck
read bits (2, 9, 12) and injections (5, 13) as ``bist-sim``. With
``+sdf=FILE`` and ``+sdf_values=MAXIMUM`` or ``MINIMUM`` it annotates the
netlist at time 0, and it stops if the file cannot be opened. The SRAM model
is compiled without ``FUNCTIONAL``, so its specify block is used.

Every timing check of the cells and macros was on, with negative limits and
with X on a flop that violates. In the runs with ``pclk`` in step no check
was turned off. The run fails on
any violation from the release of both resets (160,000 ps) on, on a warning
about the SDF, and on a violation report that is missing or incomplete. The
SRAM model's notifier drives nothing, so a violation at a macro pin never
corrupts the memory. It can only be seen in the violation report, which is
why the report is checked as well as the flags.

At the slow corner, 15 setup violations came before the resets were
released, from 7,662 to 7,836 ps, short by 22 to 111 ps. They are on
unreset data flops (``u_hub.lane_a_im``, ``u_hub.lane_b_im``,
``u_rotator.phase_start``, ``u_frame.soft_side``, ``u_frame.comp_select``,
``u_solver.s0_unknown_j``) whose inputs settle from X just before the first
clock edge. These flops start at X anyway and are loaded before use. At the
fast corner there were none.

Results
-------

Both corners ended with ``BIST PASS 6 runs, every flag as expected``. Every
line of flags, ``BIST_STATUS`` and cycles is the same as in the untimed
record. Every run took 10,256 ``clk`` cycles from the start write to the end
of the read that returned done, and done was set between 10,224 and 10,256
cycles after the start write.

.. list-table::
   :header-rows: 1

   * - corner
     - runs
     - ``BIST_STATUS`` after clean, stuck2, stuck9, stuck12, inject5, inject13
     - violations after reset
     - run time (4 threads)
   * - slow
     - 6, all as expected
     - ``0x00020000``, ``0x00020004``, ``0x00020200``, ``0x00021000``,
       ``0x00020020``, ``0x00022000``
     - 0
     - 152 s
   * - fast
     - 6, all as expected
     - the same
     - 0
     - 153 s

Each SDF took about 2 s to write, and its edit 2 s more. The fail flags
read back at both corners are those of the untimed run:

.. list-table:: fail flag read back over APB, slow and fast
   :header-rows: 1

   * - macro
     - row
     - role
     - clean
     - stuck2
     - stuck9
     - stuck12
     - inject5
     - inject13
   * - 0
     - north
     - composite bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - north
     - composite bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 2
     - north
     - composite bank 0
     - 0
     - **1**
     - 0
     - 0
     - 0
     - 0
   * - 3
     - north
     - composite bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 4
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 5
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - **1**
     - 0
   * - 6
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 7
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 8
     - south
     - local bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 9
     - south
     - local bank 0
     - 0
     - 0
     - **1**
     - 0
     - 0
     - 0
   * - 10
     - south
     - local bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 11
     - south
     - local bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 12
     - south
     - soft bank 0
     - 0
     - 0
     - 0
     - **1**
     - 0
     - 0
   * - 13
     - south
     - soft bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - **1**

Synchronizers
-------------

With ``pclk`` in step, no first-stage flop of a synchronizer violated a
check at either corner, so none had to be exempted. The bench's ``pclk`` is
then ``clk`` divided by two,
with rising edges together at the ports, so every crossing is seen at one
phase only. In a separate run with a monitor module that is not kept in the
project, the asynchronous input of each first stage came no closer to a
capturing edge than this (ns after the last edge, ns before the next):

.. list-table::
   :header-rows: 1

   * - first stage
     - clock
     - asynchronous input
     - slow
     - fast
   * - ``u_apb.u_request_low.meta``
     - clk
     - request from the pclk side
     - 2.768, 7.199
     - 4.024, 5.965
   * - ``u_apb.u_ack_low.meta``
     - pclk
     - acknowledge from the clk side
     - 8.076, 11.898
     - 6.319, 13.672
   * - ``u_core_reset.meta``
     - clk
     - release of ``rst_n``
     - 2.330, 7.670
     - 3.840, 6.160
   * - ``u_apb.u_clk_run.meta``
     - pclk
     - release of ``rst_n``
     - 9.845, 10.155
     - 9.930, 10.070
   * - ``u_apb_reset.meta``
     - pclk
     - release of ``presetn``
     - 9.708, 10.292
     - 9.872, 10.128

The setup, hold, recovery and removal limits of these flops are under
0.4 ns.

pclk out of step with clk
-------------------------

``make bist-sim-timed`` then runs every case again at each corner with
``pclk`` at a period of 20.02 ns, starting 3.1 ns after time 0
(``+pclk_half_ps=10010 +pclk_delay_ps=3100``). The phase of ``pclk`` to
``clk`` then moves by 20 ps a ``pclk`` cycle, so over the 5,000 ``pclk``
cycles of a run it sweeps the whole ``clk`` period ten times, and the
synchronizers see their inputs change at every phase.

For these runs ``scripts/sdf_async.awk`` drops, from the corner's SDF, the
checks that an asynchronous input may break: setup and hold of ``D`` on the
six first stages (``meta``), and recovery and removal of ``RESET_B`` on both
stages of the three reset synchronizers (``u_core_reset``, ``u_apb_reset``,
``u_apb.u_clk_run``), 36 checks in all. Every other check stays on. With the
SDF as written, a clean run at the slow corner reported 15 setup
violations after reset, all on ``u_apb.u_request_low.meta``, the first at
3,877,892 ps, which shows that the sweep reaches the synchronizers' windows.
That run still passed, with X taken into the first stage 15 times.

.. list-table::
   :header-rows: 1

   * - corner
     - runs
     - ``BIST_STATUS``
     - cycles from start write to done read
     - violations after reset
     - run time
   * - slow
     - 6, all as expected
     - as in step
     - 10,266 or 10,267
     - 0
     - 158 s
   * - fast
     - 6, all as expected
     - as in step
     - 10,266 or 10,267
     - 0
     - 160 s

Each run takes 10 or 11 more ``clk`` cycles than in step, from the slower
``pclk`` and the phase at which each poll crosses. These runs were made on
the release build's files with the make target of the commit that added
them, at four threads.

Bad input
---------

``make bist-sim-timed-bad`` edits ``sdf/bist_slow.sdf`` with two cases in
``tests/cases`` and runs the clean BIST alone at the slow corner. Each must
fail on macro 10 and nothing else. The untimed bench reads no SDF and cannot
see either.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - bench
     - timing checks after reset
     - run time
   * - ``bist_read_late.sed``
     - every read arc of macro 10 at 12 ns
     - macro 10 flag 1 alone, ``BIST_STATUS 0x00020400``
     - none
     - 23 s (31 s on a repeat)
   * - ``bist_read_setup.sed``
     - every read arc of macro 10 at 10.45 ns
     - macro 10 flag x alone, ``BIST_STATUS 0x00020X00``
     - 160 setup violations, 5 on each of the 32 flops of
       ``g_sram[10].u_sram.dout``, short by 19 to 103 ps
     - 23 s (28 s on a repeat)

At 12 ns the read data miss the next edge of the read register entirely and
are taken a cycle late, so only the comparison in the bench sees them. The
read register's clock arrives 0.75 ns after the macro's, so at 10.45 ns the
data land in its setup window. The first violations came at
11,067,887 ps::

  timing: 15 violations before 160000 ps, 160 from then on
  timing: 5 $setup on bist_gate_tb.dut.g_sram[10].u_sram.dout[19]$_DFF_PP0_ (sg13g2_sdfrbp_1), first at 11067887 ps
  bist-sim-timed-bad: both late reads failed on macro 10 alone, as they must

While the test was being set up, one edited SDF held a malformed row. The
simulator annotated the rest, warned, and the bench printed ``BIST PASS``.
The check failed that run on the warning. That file is not kept as a case.

Not covered
-----------

* The typical corner was not run. With ``pclk`` out of step, one period
  (20.02 ns) and start were simulated, and a reset in mid-run was not.
* Both corners use one SPEF, with no corner of the wiring. Port drive and
  load are ideal, and the bench drives its inputs with no delay.
* The SRAM model has no path or check on ``A_BIST_EN`` or ``A_DLY``. Its read
  arc from ``A_BIST_CLK`` is assumed equal to the one from ``A_CLK``. At the
  slow corner the rising and falling windows of ``A_ADDR`` and
  ``A_BIST_ADDR`` do not overlap (0.62 to 0.73 ns and 0.50 to 0.60 ns after
  the clock for ``A_ADDR[0]`` of macro 0). The simulator could not find one
  delay for the delayed address that meets both, on each of the 14 macros.
  A violation there would still be reported, but the address the model
  takes could then differ from the macro's. None was reported.
* The forced faults are single stuck-at-1 bits on the read data, as in the
  untimed run.
* The 10.45 ns case depends on this layout's 0.75 ns between the two clocks.
  It must be set again if the clock tree changes.
