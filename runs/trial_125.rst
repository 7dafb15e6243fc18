Trial of the 125 MHz grade
==========================

Run ``trial_125`` laid out the RTL and flow of commit ``3d35f91`` with the
core clock at 8 ns, as *Seixal-PCC architecture*, section *Speed grade: 125
MHz (release 3.0)*, plans it, and took it through the clock tree and global
route. Nothing in the RTL or the flow changed. The grade's constraint files
in ``constraints/grade`` set ``clk`` to 8 ns in func and bist, and source the
shared constraint files for everything else, so ``pclk`` (20 ns), shift mode
(40 ns), the uncertainty of 0.3 and 0.05 ns, the corners, the 5% OCV and the
outside delays in ns are those of release 2.0. Synthesis aimed at the 8 ns
period with the flow's own aim of 0.75 of it, and the tree gave the macros
the clock lead that the flow builds, 0.7 ns ahead of each macro's earliest
address or write register.

At global route, with the route's own parasitic estimate, the trial met
8 ns in func and bist with a setup WNS of +0.211 ns at the slow corner and a
hold WNS of +0.100 ns at the fast corner, and no endpoint failed. The worst
class is the SRAM read, which no repair can shorten. Detailed route,
extraction and sign-off were not run, so the figures are the flow's estimate
and not a sign-off result.

Run
---

``make trial-125 GRADE_BASE_COPY=folder`` runs synthesis through global
route in ``build/trial125/pcc`` on eight threads, pinned in the make
include, and then writes the reports of every class. The flow takes release
1.0's floorplan for the frozen pins and its clock insertion as the tree's
reference from ``build/trial125/pcc/release_1_0``. This run copied that
folder from a built release 1.0 (commit ``ab19b3d``) instead of rebuilding
it, and the target checks the copy's commit. Without ``GRADE_BASE_COPY`` the
flow rebuilds release 1.0 from its commit, as it does for release 2.0.
Synthesis reads an SDC only below its own folder and the design's, so the
grade's make names the project's root as the design's folder for the
synthesis that sources the shared files.

The whole target took 2 minutes 44 seconds. A second run from an empty
folder gave the same DEF at every stage.

.. list-table:: run times, eight threads
   :header-rows: 1

   * - step
     - time
   * - copy of release 1.0
     - 8 s
   * - synthesis
     - 13 s
   * - floorplan, scan swap, supplies, global and detailed placement, repair
     - 18 s
   * - spares
     - 2 s
   * - clock tree
     - 17 s
   * - repair after the tree
     - 59 s
   * - global route, its repair and antennas
     - 26 s
   * - reports of both modes
     - 21 s

Synthesis reported 58,584 cells (55,262 logic cells) against 57,547
(54,180) in release 2.0's signed-off build, and an estimated miss of 0.13 ns
at the SRAM read, where it sees no clock tree. The repair after the tree
found 6,627 endpoints under its 0.3 ns margin, removed 3,169 buffers,
inserted 9,334 and resized 18,036 cells, and then inserted 1,674 hold
buffers. The global-routed layout holds
81,251 core cells against 78,251 in release 2.0's at the same stage (29,878
buffers and inverters against 27,533), and 2.2% more cell area. Global
route left 2 edges over their adjusted capacity and no slew, load or fanout
miss.

The flow's own reports, in the flow SDC, which leaves ``scan_en`` and
``test_mode`` free::

    cts_repair: slow setup WNS -4.502 ns, hold WNS -0.191 ns
    cts_repair: slow setup WNS -0.330 ns, hold WNS 0.148 ns
    global_route: slow setup WNS -0.062 ns, hold WNS 0.159 ns
    global_route: fast setup WNS 1.707 ns, hold WNS 0.100 ns

The miss of -0.062 ns lies in no judged mode. It runs from ``scan_en``, with
its input delay of 4.0 ns, to scan enables of the bus clock's registers,
under the bound of one ``clk`` period that the crossings get, and the repair
could not close it. Func and bist hold ``scan_en`` at 0, and shift mode
bounds the path at 40 ns.

Classes
-------

``scripts/grade_timing.tcl`` opens each mode in a session of its own with
the slow and fast corners and the clock tree propagated, estimates
parasitics from the global route's guides in the database
(``estimate_parasitics -global_routing``, the estimate of the flow's global
route report), and takes the worst path to every endpoint, for setup at the
slow corner and for hold at the fast one. The first class whose rule holds
takes the endpoint, in the order of the table. An endpoint that no class
takes stops the report with an error. ``make trial-125-bad`` leaves the
class of other datapath and control out, and the report then fails on 5,461
endpoints without a class, as it must.

.. list-table:: classes, first match wins
   :header-rows: 1

   * - class
     - rule
   * - reset recovery and removal
     - a recovery or removal check
   * - clock-gating checks
     - ends at a clock gate
   * - stream ports
     - starts or ends at a ``comp_``, ``loc_``, ``soft_`` or ``res_`` port
   * - APB, bus clock and crossings
     - ``pclk`` at either end, a bounded crossing, the APB bridge or an APB
       port
   * - scan
     - a scan port, or ends at a scan data or scan enable pin
   * - SRAM read
     - starts at a macro output
   * - broadcasts along the strip
     - starts in the frame control or the sequencer and spans more than
       1,000 um
   * - macro inputs
     - ends at a macro input, functional or BIST
   * - BIST broadcast and compare
     - starts or ends in the BIST controller or a collar
   * - lane accumulate loop
     - product or accumulator register to the accumulator of the same lane
   * - other lane, hub and solver arithmetic
     - starts or ends in a lane, the hub or the solver
   * - other datapath and control
     - rotator, interpolator, residual, frame, sequencer, registers, stream
       buffers, resets, top-level gates and spares at both ends

The macro's Liberty conditions no arc on ``A_BIST_EN``, so func and bist
time the same paths, and the two modes gave the same figures to the last
digit. The table holds them once. Each cell gives WNS, TNS and failing ends
of all ends, in ns.

.. list-table:: run ``trial_125``, func and bist, global route estimate
   :header-rows: 1

   * - class
     - setup, slow
     - hold, fast
   * - reset recovery and removal
     - +1.185, 0.0, 0 of 2,129
     - +0.307, 0.0, 0 of 2,123
   * - clock-gating checks
     - +0.379, 0.0, 0 of 153
     - +0.179, 0.0, 0 of 152
   * - stream ports
     - +0.341, 0.0, 0 of 126
     - +0.118, 0.0, 0 of 115
   * - APB, bus clock and crossings
     - +1.522, 0.0, 0 of 574
     - +0.107, 0.0, 0 of 306
   * - scan
     - +1.685, 0.0, 0 of 9,483
     - +0.100, 0.0, 0 of 9,483
   * - SRAM read
     - +0.211, 0.0, 0 of 448
     - +2.027, 0.0, 0 of 448
   * - broadcasts along the strip
     - +0.622, 0.0, 0 of 986
     - +0.240, 0.0, 0 of 355
   * - macro inputs
     - +4.729, 0.0, 0 of 908
     - +0.100, 0.0, 0 of 908
   * - BIST broadcast and compare
     - +3.163, 0.0, 0 of 337
     - +0.148, 0.0, 0 of 334
   * - lane accumulate loop
     - +0.780, 0.0, 0 of 328
     - +0.114, 0.0, 0 of 328
   * - other lane, hub and solver arithmetic
     - +0.392, 0.0, 0 of 4,802
     - +0.104, 0.0, 0 of 5,375
   * - other datapath and control
     - +0.718, 0.0, 0 of 2,689
     - +0.103, 0.0, 0 of 2,772
   * - all
     - +0.211, 0.0, 0 of 22,963
     - +0.100, 0.0, 0 of 22,699

The same script on release 2.0's own global-routed layout (run
``release_2_0_signoff``, built for 10 ns), timed at 8 ns by ``make
trial-125-timing GRADE_DB=layout GRADE_OUT=folder``, shows what the
synthesis and repair at 8 ns bought. Its hold stays at +0.099 ns.

.. list-table:: setup at slow, func and bist, WNS and failing ends
   :header-rows: 1

   * - class
     - release 2.0's layout at 8 ns
     - ``trial_125``
   * - reset recovery and removal
     - -0.652, 42
     - +1.185, 0
   * - clock-gating checks
     - -0.657, 24
     - +0.379, 0
   * - stream ports
     - -0.608, 2
     - +0.341, 0
   * - SRAM read
     - +0.237, 0
     - +0.211, 0
   * - broadcasts along the strip
     - -0.676, 246
     - +0.622, 0
   * - lane accumulate loop
     - -0.726, 58
     - +0.780, 0
   * - other lane, hub and solver arithmetic
     - -0.843, 659
     - +0.392, 0
   * - other datapath and control
     - -0.735, 6
     - +0.718, 0
   * - all (TNS)
     - -0.843, 1,037 (-289.5 ns)
     - +0.211, 0 (0.0 ns)

Shift mode on the trial's layout, timed once by hand with the same script
and the shared shift constraints, had a setup WNS of +28.236 ns and a hold
WNS of +0.100 ns.

The reports ``grade_timing_func.txt`` and ``grade_timing_bist.txt`` in the
trial's report folder hold the worst setup and hold path of every class, the
worst path at every stream port, the worst slack at each kind of macro
input, and the paths behind both readies. The worst hold path of the whole
is a scan data path in the hub at +0.100 ns.

Worst paths
-----------

Times are at the slow corner for setup. The clock is the launch register's
arrival, the launch its clock-to-output, and the shares are of the data path
after the launch.

.. list-table:: worst setup path of each class, ``trial_125``
   :header-rows: 1

   * - class
     - start, end
     - slack
     - cells (buffers)
     - after launch, wire, buffers
     - clocks at launch and capture
   * - reset
     - ``u_core_reset.held`` to ``g_sram[7]`` read register ``RESET_B``,
       3.9 mm
     - +1.185
     - 36 (35)
     - 5.64 ns, 2%, 96%
     - 3.026, 2.782
   * - clock gating
     - ``loc_tvalid`` to the gate of ``u_comp_in``'s data
     - +0.379
     - 7 (5)
     - 0.89 ns, 7%, 74%
     - port, 2.079
   * - stream ports
     - ``u_core_reset.held`` to ``comp_tready``, 2.2 mm
     - +0.341
     - 19 (17)
     - 2.92 ns, 2%, 86%
     - 3.026, 2.892
   * - APB and crossings
     - ``u_apb.address[3]`` to ``u_apb.response_data[8]``
     - +1.522
     - 29 (18)
     - 5.66 ns, 1%, 62%
     - bounded crossing
   * - scan
     - ``scan_in[8]`` to a scan data pin in the hub
     - +1.685
     - 5 (5)
     - 0.99 ns, 6%, 94%
     - port, 2.645
   * - SRAM read
     - ``g_sram[10]`` ``A_DOUT[7]`` to its read register
     - +0.211
     - 0
     - 7.657 ns from the macro clock, all of it in the macro
     - 2.441, 2.746
   * - broadcasts
     - ``u_frame.comp_out[17]`` to ``u_residual.diff_im[21]``, 1.4 mm
     - +0.622
     - 34 (5)
     - 6.10 ns, 1%, 16%
     - 3.243, 2.963
   * - macro inputs
     - ``g_sram[4]`` collar command to ``A_BIST_DIN[0]``
     - +4.729
     - 9 (8)
     - 2.58 ns, 1%, 94%
     - 2.879, 1.961
   * - BIST
     - ``u_bist.busy`` to ``u_frame.loc_number[3]``
     - +3.163
     - 17 (10)
     - 3.53 ns, 1%, 60%
     - 3.302, 2.875
   * - lane loop
     - ``g_lane[1]`` ``prod_re[0]`` to ``acc_re[40]``
     - +0.780
     - 38 (6)
     - 5.93 ns, 0%, 15%
     - 3.265, 2.838
   * - arithmetic
     - ``g_lane[1]`` ``op_b_re[4]`` to ``pp_imag[27]``
     - +0.392
     - 35 (4)
     - 6.00 ns, 0%, 11%
     - 3.441, 2.794
   * - datapath and control
     - ``u_interp.odd3`` to ``u_interp.sum_re[24]``
     - +0.718
     - 34 (7)
     - 5.78 ns, 0%, 20%
     - 3.323, 2.759

The bank select of release 1.1, ``u_frame.work_bank``, now reaches its worst
end at +1.273 ns through 26 cells, 23 of them buffers, over 935 um. The
functional macro inputs, most of which start in the frame control and so
count as broadcasts, keep at least 3.848 ns of setup (``A_MEN``) and 0.100
ns of hold (``A_ADDR``).

The read register sits behind its clock gate, so the macro's clock leads it
by 0.305 ns only, though the tree gave the macros 0.643 to 0.736 ns of lead
over their earliest address or write register at the slow corner. The read
passes on that lead and 0.184 ns of common clock path.

The worst arithmetic and lane loop paths lose 0.65 and 0.43 ns to clock
skew, since their launch registers are clocked late and their capture
registers early. The registers' clock insertion at the slow corner spreads
from 2.618 to 3.289 ns on the estimated tree, against 0.465 ns in release
2.0's routed tree.

Ports and the core reset
------------------------

Every stream port passes. The worst setup of each group at the slow corner,
and its hold at the fast corner:

.. list-table:: stream ports, ``trial_125``, func and bist
   :header-rows: 1

   * - group
     - worst setup
     - from
     - worst hold
   * - ``comp_``
     - +0.341 at ``comp_tready``
     - the core reset
     - +0.119 at ``comp_tdata[7]``
   * - ``loc_``
     - +0.379 at ``loc_tvalid``
     - the port, to a clock gate
     - +0.160 at ``loc_tdata[12]``
   * - ``soft_``
     - +0.595 at ``soft_tready``
     - the core reset
     - +0.186 at ``soft_tvalid``
   * - ``res_``
     - +0.490 at ``res_tready``
     - the port
     - +0.118 at ``res_tdata[14]``

``comp_tready`` and ``loc_tready`` are the core reset AND the buffer's
ready. The core reset leaves ``u_core_reset.held`` at the west end and
reaches ``comp_tready`` at +0.341 ns through 19 cells (17 buffers, 86% of
the delay) over 2.2 mm, and ``loc_tready`` at +0.452 ns through 15 cells
over 2.3 mm. Their ready paths from the frame control have +1.850 and
+1.091 ns. On release 2.0's layout at 8 ns the same reset path missed at
``loc_tready`` by 0.608 ns and at ``soft_tready`` by 0.174 ns, and repair at
8 ns closed it with larger buffers, not a shorter path.

Power
-----

Power was estimated, not measured. The grade keeps every cycle figure, so
the workload window holds the same cycles and the same activity in each
cycle, and its dynamic power is release 2.0's times 10/8. Leakage, 0.04 mW
of release 2.0's 44.63 mW, is left in its groups. The trial's own buffers,
upsizing and tree come in as the ratio, group by group, of a power report
with one activity on every net (0.1 a cycle, slow corner) on the trial's and
release 2.0's global-routed layouts, both at 8 ns. That ratio changes the
clock network by -5.4% (2,483 tree cells against 2,594), the registers by
0.0% and the combinational logic by +2.8%, and leaves the macros as they
are.

.. list-table:: workload window, mW
   :header-rows: 1

   * - group
     - release 2.0 at 10 ns (``release_2_0_signoff``)
     - times 10/8
     - ratio of the trial's layout
     - ``trial_125`` estimate
   * - clock network
     - 12.13
     - 15.16
     - 0.946
     - 14.35
   * - registers
     - 20.87
     - 26.09
     - 1.000
     - 26.09
   * - combinational
     - 10.10
     - 12.63
     - 1.028
     - 12.97
   * - macros
     - 1.54
     - 1.93
     - 1.000
     - 1.93
   * - total
     - 44.63
     - 55.80
     -
     - 55.33

The estimate is about 55.3 mW against the goal of 63.0 mW, 7.7 mW under it.
At the drop of release 2.0 per mW, the static IR drop would be about 0.43%
against 1.6%. Neither power nor drop was run on the trial's layout.

Changes for the grade
---------------------

The trial needs no change to meet 8 ns at global route. The changes below
give margin to the classes that end nearest zero. None of them adds a stage.

.. list-table:: changes, in order of need
   :header-rows: 1

   * - change
     - paths it fixes
     - estimated gain
     - cycle figures
   * - flow: each macro's lead set against its read register as well as its
       address and write registers, for example 0.6 ns where it is 0.305 ns
       now
     - SRAM read, +0.211 ns, the only class that repair cannot touch
     - about +0.3 ns on every read register, taken from functional macro
       input setup (at least 3.848 ns now), and easier hold at the macro
       inputs (+0.100 ns now)
     - none, layout only
   * - flow: the leaf buffers behind the clock gates balanced to their taps
       (insertion spreads 2.618 to 3.289 ns at slow)
     - other arithmetic (+0.392 ns, 0.65 ns lost to skew), lane loop
       (+0.780 ns, 0.43 ns lost), broadcasts (+0.622 ns, 0.28 ns lost)
     - 0.2 to 0.4 ns on these classes, with the mean insertion held as now
     - none, layout only
   * - RTL: a reset register beside each stream interface, asserted by
       ``rst_n`` and released from the core reset
     - ``comp_tready`` (+0.341 ns), ``loc_tready`` (+0.452 ns),
       ``soft_tready`` (+0.595 ns) behind 2.2 mm of buffers
     - about 2.5 ns on those paths, so the ready paths from the frame
       control (+1.091 ns at ``loc_tready``) bind instead
     - a register behind the synchronizer releases tready one cycle later,
       and the bench's reset runs must show that no figure moves. A copy of
       the synchronizer's last stage, fed from its first, keeps the edge
   * - flow SDC: ``scan_en`` into the bus clock's registers bounded as in
       shift mode
     - the flow's -0.062 ns miss and the 266 ends that repair chased in no
       judged mode
     - repair effort only
     - none
   * - RTL: the accumulator's low carry registered and stepped into the high
       part in the next cycle
     - lane loop, +0.780 ns now, 38 cells from product to ``acc_re[40]``
     - up to about 2 ns on the loop, which then ends at bit 29
     - keeps every figure only if the gather applies the pending step as it
       loads. A gather one cycle later would move the swap-to-edge figure
       (12,569 cycles) and the pass cycles (29,285)
   * - RTL: a copy of the frame control's bank select beside each macro
       group
     - ``u_frame.work_bank`` (+1.273 ns, 86% buffers)
     - about 4 ns on the bank select, none on its class, which the residual's
       arithmetic binds
     - none, if each copy loads from the same next state

The first two changes are layout only and move nothing that the bench
observes. The reset register and the stepped carry are the two whose cycle
behaviour must be checked, by the reset runs and by the counters, solver and
workload runs. Neither is needed at 8 ns on the trial's figures. No change
here touches the decoder's budget of 9,114 cycles, the BIST length or the
``ID`` of 0x50434302.

Verdict
-------

125 MHz is reachable with changes that keep every cycle figure. The trial
met it at global route with none, with 0.211 ns left on the SRAM read and
0.34 to 0.39 ns on the ports, the clock gates and the arithmetic. The SRAM
read limits the period. At the present lead it allows no less than about
7.8 ns, and a designed lead per macro moves that limit by what the macro
inputs give up.

Not run and unchecked
---------------------

* Detailed route, extraction, fill and GDS were not run. In release 2.0
  the flow's global route report read 1.167 ns and sign-off 1.197 ns, but
  that agreement has not been shown for margins as small as the grade's.
* Sign-off was not run on the trial, so its slack, clocks, electrical,
  power, drop, DRC, LVS, frozen, equivalence and antenna checks are not
  known. The grade's sign-off configuration is ``signoff/pcc_125.toml``.
* The clock report at the tree's stage read the ``clk`` mean 0.102, 0.083
  and 0.078 ns under release 1.0's at the slow, typical and fast corners on
  estimated wires, and its symmetric bound of 0.07 ns failed. The flow aims
  0.08 ns under on estimated wires, and the grade allows an earlier mean,
  but the routed mean against release 2.0's was not measured.
* The testbench was not run in this trial. At ``3d35f91`` its counters run
  failed at 8 ns, since its APB aims assumed a ratio of two between the
  clocks; from commit ``e74a9d8`` the testbench passes at 8 ns on the same
  RTL (``runs/bench_ratio.rst``).
* Hold was judged at the fast corner only. Every class but the SRAM read
  has a hold WNS between 0.100 and 0.307 ns, close to the repair's margin
  of 0.1 ns.
* The power figures are an estimate from release 2.0's measured groups.
* The broadcast class is drawn by distance and start unit. Its worst path
  is the frame control's data to the residual's arithmetic, not a control
  broadcast.
* The lead, skew, reset and stepped-carry gains are estimates from the
  paths above, not runs.
