Synthesis with kept module borders
==================================

Synthesis now keeps the ports of every module and optimizes nothing over
them. It writes the times and loads at those ports to
``build/pcc/reports/borders.txt``, and a later run that is given that file
(``SYNTH_BORDERS``) builds each unchanged module for the same times. A
metal-only change after release 2.0 can then take its reference netlist from
``make synth-reference``, which rebuilds the release's border file from the
release commit and synthesizes the changed RTL with it. Every figure below was
made at commit ``dc2cb36`` with the release 1.1 RTL and the synthesis script
of this change, at the slow corner, with four threads. The script aims at 0.75
of the period, for the reason given in *Setup after placement*; figures marked
as made at an aim of 0.85 come from the first version of the script.

Trial of a one-line change
--------------------------

Run A synthesized the present RTL and wrote its border file. The ID
register's revision was then changed in a copy of ``pcc_regs.sv`` (``ID``
reads 0x50434303), and the copy was synthesized with run A's border file (run
B) and without it (run C). In run B synthesis kept the border times of 21
of the 22 modules that the file lists (``tools/README.rst``).

The netlists were compared with ``scripts/compare_units.py`` unit by unit. A
unit is a top-level instance, or the top module's own cells, 46 in all. Each
unit is the list of its instances with cell and pin connections. Two units
are the same up to net names when every net, named by the unit's own pins on
it and whether it also reaches a port or another unit, connects the same
pins.

.. list-table::
   :header-rows: 1

   * - against run A
     - run B, with A's border times
     - run C, without
   * - units with the same netlist up to net names
     - 44 of 46
     - 39 of 46
   * - units that differ
     - ``u_regs`` (changed), the top's own cells
     - ``u_regs`` (changed), the top's own cells, ``u_apb``, ``u_bist``,
       ``u_frame``, ``u_hub``, ``u_solver``
   * - units the same with every net name
     - 7 of 46
     - 7 of 46

Every unit but the register unit came out the same in run B, among them the
rotator, the four lanes and the interpolator. The border file that run B
wrote has the same bytes as run A's. The top module's own logic, mostly the
enables of the clock gates (44 logic cells in run A and 45 in run B, buffers
aside), was built again, because it is timed against the cells of the units
around it and ``u_regs`` feeds it. Without the border file five other units
were rebuilt. The nets at the borders are named by the top module, whose
numbers move with any change, so only seven small units keep every net name.

The trial is repeated by ``make borders-trial``, which makes runs A to C in
``build/trial`` with the edit ``tests/cases/regs_revision.sed``. The table
gives its counts at the aim of 0.75. At the aim of 0.85 run B gave the same
counts (44 of 46, 6 with every name), and run C 42 of 46, with only the hub
and the solver rebuilt beside the register unit and the top.

Repeat on the release 2.0 RTL
-----------------------------

``make borders-trial`` was run again at commit ``70f3c7a``, on the RTL of
release 2.0 with its clock gates, with four threads (run
``kept_borders_2_0``). Run A has 54,180 logic cells. Synthesis again kept the
border times of 21 modules in run B.

.. list-table::
   :header-rows: 1

   * - compared with run A
     - units the same up to net names
     - units changed that were to stay
   * - run B, with run A's border times
     - 43 of 46
     - the top module's own cells, ``u_interp``
   * - run C, without them
     - 38 of 46
     - the top module's own cells, ``u_bist``, ``u_frame``, ``u_hub``,
       ``u_interp``, ``u_rotator``, ``u_solver``

``u_interp`` has 3,949 cells in run A and 3,947 in run B, although its
border times were kept: the edit in another module drew two of its cells
anew, which the border times do not prevent. The top module's own cells now
hold the enables of the unit gates (``*_open`` in ``pcc_top``), which are
built against the cells of the units that drive them. A metal-only change
after release 2.0 should therefore expect the reference of those two units
to differ from the release's netlist.

Release border file
-------------------

``make release-borders BORDERS_RELEASE=dc2cb36`` took the commit from history
and ran its own ``make synth``. That commit synthesizes flat, so the target
stopped as it must::

    release-borders: the release's synthesis wrote no border times to build/pcc/release_borders/build/pcc/reports/borders.txt

With this change's ``tools/synth.tcl`` copied into the archived tree, the
target wrote a border file and a netlist with the same bytes as run A's.
``make synth-reference`` then synthesized the present RTL with that file, and
its netlist also had run A's bytes. Both steps were repeated at the aim of
0.75, with the same result.

Cost against flat synthesis
---------------------------

Flat synthesis here is the synthesis script of commit ``dc2cb36``, which
optimizes across the module borders. Logic cells and their area are counted by
``scripts/count_cells.py``, buffers and ties aside. Placed timing is ``make
place`` and ``make timing`` at the slow corner with ideal clocks, the same
flow and frozen floorplan for all.

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - kept borders, aim 0.85
     - kept borders, aim 0.75 (run A)
   * - logic cells
     - 58,516
     - 58,736
     - 59,033
   * - logic cell area um2
     - 921,333
     - 917,563
     - 919,694
   * - buffers and ties
     - 3,414
     - 4,284
     - 4,314
   * - registers
     - 9,447
     - 9,449
     - 9,449
   * - clk slack by synthesis's estimate of the layout, ns
     - 1.68
     - 0.67
     - 0.73
   * - worst register slack of the synthesis timing report, clk / pclk, ns
     - 0.176 / 7.463
     - -1.850 / 8.362
     - -1.809 / 7.779
   * - placed setup WNS / TNS, func and bist, ns
     - 0.388 / 0.0
     - -0.848 / -7.8
     - -0.085 / -0.1
   * - placed hold WNS, ideal clocks, ns
     - -0.536
     - -0.542
     - -0.527

By unit, the register unit grows from 946 to 1,494 logic cells and the APB
bridge shrinks from 833 to 380 (run A). Each module has its own tie cells.
The register names are those of the flat netlist (``make compare-names``) but
for two, ``u_apb.address[0]`` and ``u_apb.address[1]``, which the flat run
removed because nothing reads them. The 14 macro instances and 12 clock gates
have the same names in both.

Setup after placement
---------------------

Where the misses are
~~~~~~~~~~~~~~~~~~~~

At the aim of 0.85 the synthesis timing report named ``op_b_re`` to
``pp_common`` through the lane's multiplier as the worst path (-1.850 ns).
After placement the same netlist gives that path +0.677 ns. The report times
the nets that synthesis leaves to layout without their buffers, such as the
multiplier's digit selects (one gate of drive 1 on eight pins, 0.75 ns
slew), so its slack does not rank placed results. The 26 failing lane ends
are the accumulator instead: ``prod_re`` or ``prod_im`` (bits 0 and 1) to
``acc_re`` or ``acc_im`` bits 33 to 40, that is the low 29-bit sum of
accumulator and product and the step of the high bits that its carry drives.
The two hub ends are the 30-bit pair sums of the replica tree
(``tap_prod_im`` to ``pair01_im``).

Cause
~~~~~

The multipliers have the same forms in both builds (radix-4 products of 17 by
12 and 16 by 13 bits), but the kept lanes are built smaller: 38 logic cells of
drive 2 or more per lane against 138 in the flat build, buffers aside, and
222,553 um2 for the four lanes against 227,778. A module that is built once is
timed by an estimate of its own: its wires come from a rough placement of the
module alone, and its port nets end at the port. In the chip a lane's cells
spread over about 500 by 1,000 um of the channel, among the other lanes and
the hub, where the module's own cells at the placement density of 0.6 would
fill a square of about 300 um.

.. list-table::
   :header-rows: 1

   * - aim 0.85
     - flat build
     - kept lane
   * - worst path of the lane by the estimate
     - multiplier, ``op_b_re`` to ``pp_imag``
     - accumulator, ``acc_re[0]`` to ``acc_re[40]``
   * - its mean net load by the estimate / after placement, pF
     - 0.0143 / 0.0138
     - 0.0095 / 0.0127
   * - arrival at its end by the estimate / after placement, ns
     - 7.871 / 7.254
     - 8.483 / 10.176, placed from ``prod_re[0]``
   * - the accumulator's first gate after ``prod_re[0]``, placed, ns
     - 0.671
     - 0.989

The kept lane's estimate gives its nets a quarter less load than placement,
and the gap between the estimate and the placed arrival is 1.7 ns, where the aim
of 0.85 leaves room for the 0.9 ns of a flat build. The product registers
that start the failing paths also drive the lane's ports to the hub, some
hundreds of um away; the layout's slew repair buffers that net in series, so
the accumulator starts 0.3 to 0.7 ns late, which the lane's build can't see
beyond its port. The flat build, timed over the whole die, made the same sum
with a faster carry chain (8.80 ns placed).

Tries
~~~~~

Each try changed the synthesis script as the table says (``tools/README.rst``
gives the commands) and was taken through ``make synth place`` in a folder of
its own. Figures: synthesis's estimate and its timing report at clk, placed
setup at func (bist gave the same), failing ends by unit, logic cells. A
second draw of a build (seed 1) tells how far one result can be trusted: the
flow's setting moved little with it, other settings by up to 1.6 ns.

.. list-table::
   :header-rows: 1

   * - run
     - setting and reason
     - estimate / report, ns
     - placed WNS / TNS, ns
     - failing ends
     - logic cells
   * - A at 0.85
     - aim 0.85, the first script
     - 0.67 / -1.850
     - -0.848 / -7.8
     - lanes 26, hub 2
     - 58,736
   * - T8
     - A at 0.85, seed 1: the spread of one setting
     - 0.58 / -2.098
     - -0.892 / -8.1
     - lanes 18, hub 8, solver 10
     - 58,444
   * - T1
     - 5% derate on paths between registers: every failing end is one
     - 0.83 / -1.475
     - -0.817 / -11.2
     - lanes 26, hub 3, frame to registers 9
     - 58,936
   * - T2 (run A)
     - aim 0.75: the gap of 1.7 ns against the 1.5 ns that 0.85 leaves; the
       earlier try at 0.75 was judged by the report alone
     - 0.73 / -1.809
     - -0.085 / -0.1
     - lanes 3
     - 59,033
   * - T12
     - T2, seed 1
     - 0.77 / -1.537
     - -0.262 / -0.6
     - core reset to tready 3, hub 1
     - 58,600
   * - T3
     - wire loads times 1.3: the estimate's loads were 1.33 times short
     - 0.29 / -1.215
     - -0.160 / -0.2
     - core reset to tready 1
     - 58,677
   * - T7
     - T3, seed 1
     - 0.30 / -1.368
     - -1.756 / -48.7
     - lanes 63, hub 20, core reset 1
     - 58,678
   * - T4
     - wire loads times 1.33, the measured ratio
     - 0.44 / -1.177
     - -0.417 / -2.3
     - lanes 11, core reset 1
     - 58,864
   * - T6
     - aim 0.75 and wire loads times 1.3 together
     - 0.82 / -0.773
     - -0.616 / -2.4
     - lanes 8, hub 4
     - 58,899
   * - T9
     - the goal of speed: the kept modules are built just fast enough
     - 0.68 / -1.846
     - -0.683 / -10.6
     - lanes 14, hub 5, solver 44
     - 58,868
   * - T10
     - a copy of each product register for the lane's own accumulator, the
       source left to the port: the port net's buffers
     - 0.59 / -1.905
     - -0.929 / -0.9
     - core reset to tready 1 (lanes +0.680, hub +0.345)
     - 59,106, 9,681 registers
   * - T11
     - T10, seed 1
     - 0.56 / -1.985
     - -1.420 / -38.0
     - lanes 58, hub 18
     - 58,857
   * - T5
     - modules built in place, with the times of the whole design
     - 1.65 / -0.038
     - 0.437 / 0.0
     - none
     - 58,823
   * - flat
     - the script of ``dc2cb36``
     - 1.68 / 0.176
     - 0.388 / 0.0
     - none
     - 58,516

No setting that keeps border times met placed setup in both of its draws. The
aim of 0.75 is the only one that cut the miss in both, from -0.85 and -0.89
ns to -0.085 and -0.262 ns, for 0.2% more logic area, and the flow uses it.
Larger wire loads and the copies of the product registers act on the causes
above (the lanes and the hub met in T3 and T10) but left the outcome to the
draw. Building in place met setup by 0.437 ns, but it writes no border times:
its trial kept none in run B and rebuilt 36 of the 46 units, and the
placement check found 6 of 9,461 scan enables off ``scan_en``. It is not in
the flow. The higher effort and the aim of 0.75 that were tried before by the
report alone (-2.126 and -1.809 ns) are thus no measure of placed timing.

Ends from the core reset
~~~~~~~~~~~~~~~~~~~~~~~~

In T3, T4, T7, T10 and T12 the ``tready`` output of a stream input missed by
up to 0.929 ns. ``pcc_axis_in`` drives it as ``rst_n & m_ready``, from the
core reset, and the output delay leaves it 4.7 ns. With kept borders the
reset leaves its synchronizer by a port, synthesis leaves that net and its
other readers to layout, and the layout's slew repair builds it as a chain of
10 to 20 buffers across the die. Where the three ``tready`` gates fall on that
chain decides the slack (+1.8 ns at the aim of 0.85, -0.929 ns in T10). The
flat build gives the reset an inverter tree of its own. No synthesis setting
reaches this; a buffer tree for the core reset in layout, with the ``tready``
gates near its root, would.

A change in RTL that would close it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partial product stage has +0.5 to +0.7 ns after placement in every kept
run, so pipelining it gains nothing. The accumulator is the stage to change:
register the carry of the low 29-bit sum with the product's sign (step up,
down or none) and apply that step to ``acc[40:29]`` in the next cycle, while
the low bits go on as now. ``gather_out`` and the ``acc`` outputs then take
the high bits with any pending step applied, from the accumulator's own
prefix masks, and a first product drops the step. Every cycle count stays,
since the bits that the gather loads are complete. In run A at 0.85 the step
from the low sum's carry to ``acc_re[40]`` took 2.3 ns of the 10.18 ns path,
so the accumulate path would end near 7.9 ns, about 1.4 ns of slack, and the
deferred step runs about ten gates from registers. The hub's pair sums, plain
30-bit sums between registers, have no such split; they met in four of the
twelve kept placements (T2, T3, T4, T10) and missed by 0.069 ns in T12.

Equivalence
-----------

``make ci-flow equiv`` ran on run A (the netlist of ``build/pcc``, the same
bytes). The flow checks passed in all four modes, and the stitched netlist was
proved equal to the RTL (``equiv: exit 0``, registers free, ``scan_en`` held
at 0, the 14 macros compared at their pins). The placement checks of ``make
place`` passed too (10 scan chains holding 9,449 flops, the 12 clock gates on
``scan_en``). At the aim of 0.85 both had passed in the same way.

What was not done
-----------------

The kept netlist was not taken through clock tree, routing or sign-off, and
placed setup still misses by 0.085 ns at three lane ends; the repair after the
clock tree was not tried on it. The change to the accumulator was not made,
and no reset tree was tried in layout. The aim of 0.75 was placed in two draws
only. Of the other tries only T5 was run through the border trial, and none
through the equivalence check. The top module's enable logic still changes
with a unit that feeds it. Only the register unit was changed in the trial.
The trial was not run on the release 2.0 RTL.
