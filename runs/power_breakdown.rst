Where the power goes
====================

Release 2.0 must bring sign-off's ``power_mw`` from 74.2 mW to 63.0 mW or
less in the same window of the workload run: one re-estimation pass with the
next frame arriving, from ``b2b_start_ns`` (562,755 ns) to ``b2b_end_ns``
(855,605 ns), 29,285 core clock cycles. This record splits that figure by
group, unit, register bank and macro, and measures the block while it waits
between frames.

The power figures come from the sign-off output of run
``release_1_1_repeat`` at commit ``791691e``, whose layout and figures equal
those of run ``release_1_1``. They were split by ``make power-breakdown``
(``scripts/power_breakdown.py``). The activity figures come from ``make
activity`` on the RTL of commit ``dc2cb36``, whose RTL equals that of
``791691e`` (run ``activity_1_1``), and from the same target with the idle
window (run ``activity_1_1_idle``). The idle power comes from the power check
alone with ``signoff/pcc_idle.toml`` on the layout of ``release_1_1_repeat``
(run ``idle_1_1``).

Method
------

Sign-off's power report lists every instance with its internal, switching
and leakage power, and a second report names the instances that it counts as
registers or as clock network. The breakdown takes the clock group from the
second report, the macros by their cell, the other registers as registers,
and every other instance (decaps and fill included) as combinational. Each
report figure holds the leakage of its group, so the breakdown shows leakage
as a group of its own and checks both ways of adding up against
``report.json`` to 0.001 mW. It fails on a missing report, an unparsed line
or a sum that does not match, and it fails on the unbalanced reports kept as
a test case (``make power-breakdown-bad``).

A unit is the first part of an instance name. Clock buffers placed by the
layout carry no unit and form the row ``(clock tree)``, which also holds the
switching power of every clock net, since that power is charged to the net's
driver. A flip-flop's internal power, its clock pin included, stays with its
unit. The other unprefixed cells, mostly the repair and hold buffers of the
layout, form the row ``(top level)``.

The activity count runs the locked testbench's ``workload`` run in the
simulator with a probe module as a second top level, so the testbench is not
changed. The probe is written from the synthesis register record and the
synthesized netlist, so new banks and gates need no edit. The run is made
twice, first for the window's figures and then to count. A bank is one RTL
register variable (all elements of an array together). It takes a new value
in a cycle when any of its bits differs from the previous cycle. A read is a
cycle with ``A_MEN`` and ``A_REN`` high at the functional port (``A_BIST_EN``
low). A repeat read has the same address as the macro's previous access on
either port, and that access was a functional read, so the word is still on
the macro's output and in its read register.

Power by group
--------------

.. list-table:: run ``release_1_1_repeat``, workload window, mW
   :header-rows: 1

   * - group
     - instances
     - dynamic
     - leakage
     - report figure
   * - clock network
     - 2,034
     - 15.462
     - 0.001
     - ``clock_power_mw`` 15.463
   * - registers
     - 9,447
     - 35.545
     - 0.008
     - ``sequential_power_mw`` 35.552
   * - combinational
     - 182,092
     - 13.739
     - 0.026
     - ``combinational_power_mw`` 13.765
   * - macros
     - 14
     - 9.381
     - 0.006
     - ``macro_power_mw`` 9.386
   * - total
     - 193,587
     - 74.126
     - 0.040
     - ``power_mw`` 74.166

The clock network group holds 2,022 buffers and the 12 clock gate cells.
Registers take 48% of the power, and 60% of their flip-flops are clocked in
an average cycle (below).

Power by unit
-------------

.. list-table:: run ``release_1_1_repeat``, workload window, mW
   :header-rows: 1

   * - unit
     - flip-flops
     - registers
     - combinational
     - macros
     - total
   * - (clock tree)
     - 0
     - 
     - 
     - 
     - 15.41
   * - ``u_hub``
     - 1,263
     - 9.29
     - 0.69
     - 
     - 9.98
   * - (top level)
     - 16
     - 0.10
     - 5.97
     - 
     - 6.09
   * - ``g_lane[0]``
     - 372
     - 2.99
     - 1.45
     - 
     - 4.44
   * - ``g_lane[2]``
     - 372
     - 2.88
     - 1.42
     - 
     - 4.29
   * - ``u_frame``
     - 852
     - 4.11
     - 0.12
     - 
     - 4.23
   * - ``g_lane[1]``
     - 372
     - 2.81
     - 1.35
     - 
     - 4.16
   * - ``g_lane[3]``
     - 372
     - 2.49
     - 1.20
     - 
     - 3.69
   * - ``u_interp``
     - 604
     - 3.10
     - 0.45
     - 
     - 3.55
   * - ``u_rotator``
     - 279
     - 2.21
     - 0.85
     - 
     - 3.06
   * - ``g_sram[13]`` (soft, bank 1)
     - 50
     - 0.21
     - 
     - 2.37
     - 2.58
   * - ``g_sram[10]``, ``g_sram[11]`` (local, bank 1)
     - 100
     - 0.44
     - 
     - 3.44
     - 3.89
   * - ``g_sram[4]`` to ``g_sram[7]`` (composite, bank 1)
     - 200
     - 0.94
     - 
     - 3.51
     - 4.46
   * - ``u_residual``
     - 709
     - 0.91
     - 0.15
     - 
     - 1.06
   * - ``u_sequencer``
     - 196
     - 0.79
     - 0.02
     - 
     - 0.81
   * - the other seven macros' units
     - 350
     - 1.54
     - 
     - 0.06
     - 1.60
   * - ``u_solver``
     - 2,805
     - 0.29
     - 0.05
     - 
     - 0.34
   * - the other 20 units
     - 535
     - 0.45
     - 0.00
     - 
     - 0.51

Clock gate cells are counted in their own units (``u_frame_gate`` and so on,
under 0.01 mW each, 0.05 mW in all) and fall under "the other 20 units". The layout's repair
and hold buffers (5.97 mW) drive nets of the units but are not attributed to
them.

Flip-flops and new values
-------------------------

.. list-table:: run ``activity_1_1``, share of the 29,285 window cycles
   :header-rows: 1

   * - unit
     - flip-flops
     - clocked
     - new value
     - bits changed
   * - ``u_solver``
     - 2,805
     - 1.8%
     - 0.3%
     - 0.1%
   * - ``u_hub``
     - 1,263
     - 100%
     - 67.4%
     - 32.0%
   * - ``u_frame``
     - 852
     - 100%
     - 25.4%
     - 9.3%
   * - ``u_residual``
     - 709
     - 28.0%
     - 15.0%
     - 1.5%
   * - ``u_interp``
     - 604
     - 100%
     - 37.7%
     - 14.1%
   * - ``g_lane[0]`` to ``g_lane[2]``
     - 372 each
     - 98.0%
     - 69.1 to 74.3%
     - 30.1 to 33.3%
   * - ``g_lane[3]``
     - 372
     - 84.0%
     - 61.2%
     - 27.2%
   * - ``u_rotator``
     - 279
     - 100%
     - 76.1%
     - 38.1%
   * - ``u_regs``
     - 262
     - 0.0%
     - 0.0%
     - 0.0%
   * - ``u_sequencer``
     - 196
     - 100%
     - 19.7%
     - 5.2%
   * - ``u_apb``
     - 123
     - 100%
     - 0.0%
     - 0.0%
   * - ``g_sram[*]`` (read register and BIST collar)
     - 50 each
     - 100%
     - 0 to 13.4%
     - 0 to 6.7%
   * - all units
     - 9,447
     - 60.4%
     - 29.0%
     - 12.5%

"Clocked" is the share of cycles in which the flip-flops' clock gate passes
an edge, "new value" the flip-flop-weighted share of cycles in which their
bank changes, and "bits changed" the share of flip-flop cycles with a change.
The ``u_apb`` registers run on ``pclk`` and are sampled on ``clk``. The
banks with the most clocked cycles that bring no new value:

.. list-table:: run ``activity_1_1``, banks by clocked flip-flop cycles without a new value
   :header-rows: 1

   * - bank
     - flip-flops
     - clocked
     - new value
   * - ``u_residual.buffer``
     - 600
     - 28.0%
     - 14.0%
   * - ``u_frame.lc_din``, ``sf_din``, ``cmp_din``
     - 3 x 64
     - 100%
     - 2.0, 3.2, 4.0%
   * - ``u_frame.soft_side``
     - 64
     - 100%
     - 16.2%
   * - ``u_interp.line_re``, ``line_im``
     - 2 x 72
     - 100%
     - 35.0%
   * - ``u_sequencer.corr_re``, ``corr_im``
     - 2 x 41
     - 100%
     - 0.1%
   * - ``g_lane[*].u_lane.gather_out_re``, ``gather_out_im``
     - 8 x 41
     - 84.0 to 98.0%
     - 0.0 to 0.1%
   * - ``u_frame.loc_side``
     - 64
     - 100%
     - 42.0%
   * - ``u_hub.d_sweep``
     - 33
     - 100%
     - 0.2%
   * - ``u_frame.loc_prev_word``, ``loc_next_word``, ``loc_last_word``
     - 3 x 32
     - 100%
     - 0.0%
   * - ``g_sram[*].u_sram.dout``
     - 14 x 32
     - 100%
     - 0 to 21.0%
   * - ``u_apb.write_data``, ``response_data``, ``apb_prdata``
     - 3 x 32
     - 100%
     - 0.0%

In the lanes the operand, partial product, product and accumulator banks
take a new value in 97 to 98% of the cycles in lanes 0 to 2, and in every
clocked cycle of lane 3.

Macro accesses
--------------

.. list-table:: run ``activity_1_1``, accesses in the window
   :header-rows: 1

   * - macros
     - reads
     - repeat reads
     - writes
   * - composite bank 1 (``g_sram[4]`` to ``g_sram[7]``)
     - 6,144 each
     - 0
     - 0
   * - composite bank 0 (``g_sram[2]``, ``g_sram[3]``)
     - 0
     - 0
     - 987, 185
   * - local bank 1 (``g_sram[10]``, ``g_sram[11]``)
     - 12,288 each
     - 6,144 each
     - 0
   * - local bank 0 (``g_sram[8]``, ``g_sram[9]``)
     - 1, 0
     - 0
     - 0, 586
   * - soft bank 1 (``g_sram[13]``)
     - 20,480
     - 15,360
     - 0
   * - soft bank 0 (``g_sram[12]``)
     - 0
     - 0
     - 1,024
   * - all 14
     - 69,633
     - 27,648
     - 2,782

``g_sram[0]`` and ``g_sram[1]`` are not accessed, and the BIST port is not
used. Every local word is read twice in a row and every soft word four times,
so 40% of all reads return a word that the read register already holds.
Reads whose data no unit uses were not counted, because the probe cannot
see which operands the hub's select takes in each sweep. Every read is taken
by the frame controller's centre select, and whether a sample is then used
depends on the hub's operand table for the sweep.

Sign-off does not charge a read or write at its Liberty energy. The macro's
Liberty gives 48.3 pJ for a read and 58.9 pJ for a write, each under a
condition on ``A_MEN``, ``A_REN`` and ``A_WEN``, and the power check takes
the probability of that condition as the product of the pins' own
probabilities. The composite macros, whose ``A_REN`` is shared by a bank,
come to 41 pJ a read, the soft macro with ``A_MEN`` and ``A_REN`` together
to 34 pJ, and a write to 3 to 4 pJ. At Liberty energy the window's accesses
would take 12.0 mW, against sign-off's 9.39 mW. Savings below are given in
sign-off's terms, since that is the figure that is judged.

Idle stretch
------------

Run ``idle_1_1`` measured the window from ``b2b_end_ns`` (855,605 ns), where
frame 0's last pass ends, to 1,060,000 ns, 5.3 us before the composite and
local streams complete frame 1 and the frame swaps (20,439 cycles). No pass
or solve is under way, no residual beat leaves, and the composite and local
streams deliver one beat every 25 cycles.

.. list-table:: run ``idle_1_1``, mW
   :header-rows: 1

   * - group
     - idle
     - workload window
   * - clock network
     - 6.46
     - 15.46
   * - registers
     - 6.91
     - 35.55
   * - combinational
     - 0.10
     - 13.76
   * - macros
     - 0.05
     - 9.39
   * - total
     - 13.53
     - 74.17

Of the idle registers, ``u_frame`` takes 3.49 mW, the 14 read registers and
BIST collars 3.01 mW and ``u_apb`` 0.34 mW. Run ``activity_1_1_idle`` shows
``u_frame_gate`` enabled in every idle cycle while 0.9% of the frame
controller's flip-flop cycles bring a new value, and 17.8% of all flip-flops
clocked.

Where the savings lie
---------------------

The two runs give the cost of a clocked flip-flop cycle. A flip-flop that is
clocked in every cycle and never changes (``g_sram[0].u_sram.dout[0]``,
``sg13g2_sdfrbp_1``) takes 4.31 uW, or 0.043 pJ a cycle, not 0.03 pJ. The
clock tree fell from 15.41 to 6.44 mW as the clocked flip-flops fell from
5,706 to 1,682 a cycle, about 0.022 pJ of tree power for each clocked
flip-flop cycle. A clocked flip-flop cycle that brings nothing therefore
costs about 0.065 pJ, or 6.5 uW for a flip-flop clocked in every cycle. The
estimates below are first estimates in sign-off's terms for the workload
window.

.. list-table:: candidate changes, workload window
   :header-rows: 1

   * - change
     - figure it addresses
     - estimate mW
     - check of the claim
   * - skip repeat reads of local and soft words
     - ``macro_power_mw``
     - 4.8 (local 2.6, soft 2.2)
     - right: 6,144 of 12,288 reads repeat in each local macro, 15,360 of
       20,480 in the soft macro
   * - clock the read registers only after a read, and the BIST collars
       only in BIST
     - ``sequential_power_mw``, ``clock_power_mw``
     - 4.1 (read registers 2.4, collars 1.6)
     - right: all 700 flip-flops clocked in every cycle, read registers take
       a new value in 0 to 21% of cycles
   * - hold the idle lanes' operand and product registers
     - ``sequential_power_mw``
     - 0.4 at most
     - mostly wrong, since lanes 0 to 2 take new operands in 98% of cycles
       and lane 3's gate is already off in 16%. The bound takes lane 3's 201
       operand and product flip-flops over the cancellation sweep.
   * - hold the accumulators in the cancellation sweep
     - ``sequential_power_mw``, ``clock_power_mw``
     - about 0.8
     - not measured by sweep: the accumulators change in 98% of cycles, and
       the cancellation sweep takes about 28% of the window (the residual
       gate is enabled in 8,196 cycles)
   * - the solver
     - ``sequential_power_mw``
     - under 0.3
     - wrong: its 2,805 flip-flops are clocked in 1.8% of cycles and the whole
       unit takes 0.34 mW
   * - clock the gather chain and the sequencer's correlation registers only
       when they load
     - ``sequential_power_mw``, ``clock_power_mw``
     - 2.5 (gather 2.0, correlation 0.5)
     - right: 410 flip-flops clocked in 84 to 100% of cycles change in 0.1%
   * - frame control: clock the write data and edge words only when they load
     - ``sequential_power_mw``, ``clock_power_mw``
     - 1.8 (write data 1.2, edge words 0.6)
     - right: 852 flip-flops clocked in every cycle, in the idle stretch too,
       with 25% new values

Together these come to about 14.7 mW at most, against the 11.2 mW needed, with the
repeat reads, the read registers and collars, and the gather chain as the
three largest. Two further banks are not in the list: ``u_residual.buffer``
(600 flip-flops clocked in 28% of cycles, new in 14%) and the interpolator's
delay lines (144 flip-flops, new in 35%).

Release 2.0
-----------

Release 2.0 takes the changes above, by the rules of *Seixal-PCC
specification*, section *Power*, and is laid out anew. Its power was measured
in the same window by the power check alone on the development build of
commit ``cc4ee06`` (run ``power_2_0``), whose sources are those of the whole
sign-off run ``release_2_0``, and split by ``make power-breakdown``. The
activity figures come from ``make activity`` at commit ``70f3c7a``, whose RTL
differs from ``cc4ee06`` in the APB response gate alone (run
``activity_2_0``), and the idle power from ``signoff/pcc_idle.toml`` on the
layout of commit ``70f3c7a`` (run ``idle_2_0``).

.. list-table:: workload window, mW, sign-off's figures
   :header-rows: 1

   * - group
     - release 1.1 (``release_1_1_repeat``)
     - release 2.0 (``power_2_0``)
   * - clock network
     - 15.46
     - 12.47
   * - registers
     - 35.55
     - 20.84
   * - combinational
     - 13.76
     - 10.18
   * - macros
     - 9.39
     - 1.54
   * - total (``power_mw``)
     - 74.17
     - 45.03

The goal of 63.0 mW is met by 18 mW. Sign-off charges the macros less than
their Liberty energy, as *Macro accesses* explains, and more so for the
scattered reads of release 2.0 (about 12 pJ a read against 34 to 41 pJ). At
48.3 pJ a read and 58.9 pJ a write the window's 25,601 reads and 2,782 writes
take 4.78 mW, against 12.04 mW for release 1.1's 69,633 reads, so the totals
at Liberty energy would be about 48.3 mW and 76.8 mW.

.. list-table:: power by unit, mW
   :header-rows: 1

   * - unit
     - release 1.1
     - release 2.0
   * - (clock tree)
     - 15.41
     - 12.03
   * - ``u_hub``
     - 9.98
     - 5.91
   * - (top level)
     - 6.09
     - 5.00
   * - lanes, four
     - 16.58
     - 12.40
   * - ``u_interp``
     - 3.55
     - 2.42
   * - ``u_rotator``
     - 3.06
     - 2.00
   * - ``u_frame``
     - 4.23
     - 1.82

The share of window cycles in which a flip-flop is clocked fell from 60.4% to
25.3% (``activity_2_0``), and the share in which it takes a new value from
29.0% to 20.7%. The read registers and collars of the macros are clocked in 2
to 13% of the cycles, the solver's registers in 0.5%.

.. list-table:: reads per macro in the window
   :header-rows: 1

   * - macros
     - release 1.1
     - release 2.0
   * - composite bank 1, each of four
     - 6,144
     - 3,072
   * - local bank 1, each of two
     - 12,288
     - 4,096
   * - soft bank 1
     - 20,480
     - 5,120
   * - local bank 0 (edge word)
     - 1
     - 1
   * - all 14
     - 69,633
     - 25,601

The idle stretch between frames, from ``b2b_end_ns`` to 1,060,000 ns, fell
from 13.53 mW (``idle_1_1``) to 7.51 mW (``idle_2_0``).

The layout that was signed off (commit ``165b0bd``, run
``release_2_0_signoff``) differs from that of ``cc4ee06`` in its placement
and antenna repair only. Its window drew 44.63 mW (clock network 12.13,
registers 20.87, combinational 10.10, macros 1.54, leakage 0.04 mW, by
``make power-breakdown``), and the idle stretch 7.08 mW
(``idle_2_0_signoff``).

The 120 spare flip-flops of release 2.0 take 0.53 mW of the window in the
power report of the first layout of the revision (0.044 pJ a cycle each,
clocked in every cycle), and about 0.8 mW with their share of the tree.

Open items
----------

* Reads whose data is never used were not counted. The count needs a rule per
  sweep from the hub's operand select, or a run in which the data of one
  sweep's reads is replaced and the outputs compared.
* The accumulator and idle-lane estimates rest on the shares above, not on
  counts by sweep.
* The tree cost per clocked flip-flop comes from two windows only, and the
  layout of release 2.0 will build its own tree.
* The repair and hold buffers of the top level (5.97 mW) were not attributed
  to units.
* Banks on ``pclk`` are sampled on ``clk`` edges, so their shares are
  approximate.
* The probe finds clock gates nested behind other gates through the pulse
  count of each gate's output, but it does not name the parent gate.
