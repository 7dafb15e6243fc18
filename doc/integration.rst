Seixal-PCC integration notes
============================

Seixal-PCC is delivered as a hard block, ``pcc``, for the modem chip's top
level. These notes give what chip integration needs beyond the port and
register behaviour of *Seixal-PCC interface*. This is release 2.0, built from
commit ``165b0bd`` and signed off in run ``release_2_0_signoff``: a new
synthesis and layout of the release 1.1 RTL changed for lower power, which
replaces release 1.0 (commit ``ab19b3d``) and release 1.1 in the chip with the
same outline, pins, pin order and ports and the same mean clock insertion
delay. Its timing models differ from release 1.0's, so the chip must time with
release 2.0's views.

Placement and pins
------------------

The block is a rectangle of about 4:1. Its long north edge faces the
demodulator front end and carries the ``comp_`` and ``loc_`` pins in a gap at
its centre; its long south edge faces the decoder and carries the ``soft_`` and
``res_`` pins at its centre. The APB, clock, reset and test pins are on the
west edge, within the band between the two macro rows. Signals use Metal1 to
TopMetal1. TopMetal2 over the block belongs to the chip, with its straps and
its density fill: the block's GDS holds no shape on TopVia2 or TopMetal2.

The outline was fixed at RTL freeze from the placed standard-cell area at 52%
utilization: the die is 4,282.56 x 1,073.52 um. The macros' halos and the
block's edge keep 10 um clear.

Each signal pin is one rectangle that touches its edge, 0.20 um wide and
0.72 um deep, on Metal2 on the north and south edges and on Metal3 on the west
edge. The table gives the centres along the edge, in um from the die's lower
left corner, as placed in the final layout of the release build and read
back from its abstract.
No pin lies on the east edge.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
     - pins
     - x or y (um)
   * - north, Metal2
     - ``comp_tdata[31:0]``
     - 32
     - 1,890.72 to 1,921.44
   * - 
     - ``comp_tuser[3:0]``, ``comp_tvalid``, ``comp_tlast``, ``comp_tready``
     - 7
     - 1,913.76 to 1,976.16
   * - 
     - ``loc_tdata[15:0]``
     - 16
     - 1,984.80 to 2,000.16
   * - 
     - ``loc_tuser[3:0]``, ``loc_tvalid``, ``loc_tlast``, ``loc_tready``
     - 7
     - 1,979.04 to 2,002.08
   * - south, Metal2
     - ``res_tuser[2:0]``
     - 3
     - 1,793.76 to 1,828.32
   * - 
     - ``soft_tvalid``, ``soft_tready``, ``soft_tuser``, ``soft_tlast``
     - 4
     - 2,010.72 to 2,023.20
   * - 
     - ``soft_tdata[15:0]``
     - 16
     - 2,119.20 to 2,142.24
   * - 
     - ``res_tready``, ``res_tvalid``, ``res_tlast``
     - 3
     - 2,266.08 to 2,391.84
   * - 
     - ``res_tdata[23:0]``
     - 24
     - 2,613.60 to 2,712.48
   * - west, Metal3
     - ``scan_in[9:0]``, ``scan_en``
     - 11
     - 358.26 to 712.74
   * - 
     - ``clk``
     - 1
     - 565.74
   * - 
     - ``scan_out[9:0]``
     - 10
     - 584.22 to 595.14
   * - 
     - ``apb_pwdata[31:0]``, ``apb_pwrite``
     - 33
     - 606.90 to 648.06
   * - 
     - ``pclk``
     - 1
     - 618.66
   * - 
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 34
     - 620.34 to 683.34
   * - 
     - ``rst_n``, ``test_mode``, ``presetn``
     - 3
     - 653.10 to 658.14
   * - 
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``
     - 14
     - 637.98 to 715.26

Groups on the same edge interleave where their ranges overlap. The position
of every pin is in the DEF and the abstract, and ``make read-views`` lists
them by bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - note
   * - ``clk``
     - 100 MHz, 25 MHz in scan shift
     - core clock; all stream ports are timed against it
   * - ``pclk``
     - 50 MHz, 25 MHz in scan shift
     - APB clock, asynchronous to ``clk``; ``clk`` must be at least 1.5 times
       as fast

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree should deliver ``clk`` and ``pclk`` to the block's clock
pins with the latency the chip's other registers see, less the block's own
insertion delay. Release 2.0 holds the mean of that delay within 0.07 ns of
release 1.0's at every corner, so a chip balanced for release 1.0 takes it
unchanged. The table gives the delay in the final layout, from an ideal edge
at the clock pin (no driver, zero slew, as the timing models see the pin) to
the registers' clock pins with extracted wires (``make clock-report``, which
reports release 1.0's rebuilt database beside it). The macros' clock arrives
0.71 to 0.87 ns ahead of their earliest address or write register at the slow
corner, by design.

.. list-table:: insertion delay in ns, release 2.0 (release 1.0's mean)
   :header-rows: 1

   * - corner
     - ``clk`` registers, range and mean
     - ``pclk`` registers, range and mean
   * - slow_1p08V_125C
     - 2.846 to 3.311, 3.070 (3.062)
     - 0.398 to 0.406, 0.404 (0.441)
   * - typ_1p20V_25C
     - 1.821 to 2.120, 1.976 (1.976)
     - 0.253 to 0.258, 0.256 (0.284)
   * - fast_1p32V_m40C
     - 1.242 to 1.448, 1.355 (1.367)
     - 0.173 to 0.177, 0.175 (0.196)

The spread of ``clk`` is wider than release 1.0's (2.915 to 3.186 ns at the
slow corner), because taps whose gated trees are deeper than the padding
target stay late (*Seixal-PCC specification*, section *Power and clock*). The
chip sees it in the ``min_clock_tree_path`` arc of ``clk``, which moved by
-0.35 ns at the slow corner, while ``max_clock_tree_path`` moved by +0.12 ns
(*Hand-off views*). ``clk`` reaches 9,522 registers, the 120 spare flip-flops
among them, and ``pclk`` 88.

``rst_n`` and ``presetn`` may be asserted at any time, asynchronously, and must
be held low for at least four cycles of both ``clk`` and ``pclk``, which is
80 ns with ``pclk`` at 50 MHz and 160 ns with both clocks at 25 MHz. Each is
released inside the block through a synchronizer, which ``test_mode``
bypasses. Either reset alone leaves the other domain running (see *Seixal-PCC
interface*, section *Resets*).

Input and output budgets
------------------------

The block's sign-off assumes inputs driven by ``sg13g2_buf_4`` and outputs
loaded with 20 fF; the hand-off views leave both to the chip. Each budget
applies to both directions of its interface.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay outside the block
   * - ``comp_``
     - north
     - ``clk``
     - 4.0 ns
   * - ``loc_``
     - north
     - ``clk``
     - 5.0 ns
   * - ``soft_``
     - south
     - ``clk``
     - 4.5 ns
   * - ``res_``
     - south
     - ``clk``
     - 4.0 ns
   * - ``apb_``
     - west
     - ``pclk``
     - 9.0 ns of the 20 ns period
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - west
     - ``clk``, ``pclk``
     - 4.0 ns of the 40 ns shift period

Decoder timing
--------------

The block is built with four lanes. A frame at 2 Mbaud then gets two
re-estimation passes when the first beat of each soft frame follows the last
residual beat by at most 9,113 cycles. A re-estimation pass takes 29,285 cycles
and pass 0 20,791 cycles with ``res_tready`` high, ``SOLVE_ITER`` at 4 and both
carriers active; a solve with a carrier inactive is shorter (specification,
section *Throughput*). The decoder aligns its frame to the residual stream;
with ``res_tready`` high a residual beat leaves the block seven cycles after
the composite read of its sample.

Power
-----

VDD and VSS enter through five TopMetal1 straps a rail, spread along the
length. Each strap is 10.00 um wide and runs from y = 11.12 um to
1,062.40 um (VDD) or 1,063.34 um (VSS); the straps are the abstract's supply
pins. The chip's TopMetal2 straps are to land on them with TopVia2 arrays
centred at y = 536.76 um and the x of the table, the points from which the
block's drop is analysed.

.. list-table:: supply taps, strap centres in um
   :header-rows: 1

   * - rail
     - x of the five taps
   * - VDD
     - 647.22, 1,496.74, 2,346.26, 3,195.78, 4,045.30
   * - VSS
     - 222.46, 1,071.98, 1,921.50, 2,771.02, 3,620.54

The specification limits the static drop to 1.6% of the supply at the
workload's power (2% at 1.25 times that power). At the whole sign-off of run
``release_2_0_signoff`` the block's own drop, from the taps to the cells, was
0.350% (4.2 mV) at 44.6 mW over back-to-back passes at the typical corner
(release 1.0 and 1.1: 0.502% at 74.2 mW), and 0.537% (6.5 mV) at 75.2 mW with
BIST running. The block thus takes under a third of the budget. The chip's
drop down to the taps adds to it, so a chip that holds the whole path to the
same 1.6% leaves its own grid 1.0% of the supply (12 mV at 1.20 V).

Test
----

In scan mode ``test_mode`` is 1, which bypasses the reset synchronizers, and
``scan_en`` selects shift. Every flip-flop is a scan flip-flop on one of ten
chains, with ``scan_in[n]`` and ``scan_out[n]`` for chain n. In the release
build 8,311 of the 9,610 are ``sg13g2_sdfrbp_1`` and 1,299 were upsized to
``sg13g2_sdfrbp_2`` by the repairs after clock-tree synthesis; 120 of them are
the spare flip-flops. The clock gates are transparent while ``scan_en`` is 1.
Shift runs at up to 25 MHz on both clocks. The chains of the release build's
final layout are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - ports
   * - 0 to 8
     - ``clk``
     - 1,058
     - ``scan_in[8:0]``, ``scan_out[8:0]``
   * - 9
     - ``pclk``
     - 88
     - ``scan_in[9]``, ``scan_out[9]``

The stitch rebalances the chains when the layout is rebuilt; the lengths of a
build are in its ``reports/scan_chains.txt``.

Memory test is run from APB. Write 1 to ``BIST_CTRL`` (bit 0), poll
``BIST_STATUS`` until done (bit 17), and read the fail flags in bits 13 to 0,
one a macro. All fourteen macros are tested in parallel, after any pass under
way has ended. On the final netlist of release 2.0 a run took 10,266 cycles
of ``clk`` from the start write to the read that returned done, about 103 us
at 100 MHz, both without delays and with the layout's delays at the slow and
fast corners (``make bist-sim-timed``). A test pattern can inject a fault into one macro through
``BIST_CTRL`` bits 8 and 15 to 12 to check the path to the tester. The macros
are numbered as in *Seixal-PCC interface*, section *Memory test*: 0 to 7
(composite) on the north row, 8 to 13 (local and soft) on the south row.

Metal-only changes
------------------

The block holds 60 spare groups of 20 gates and two flip-flops. The gates are
three ``sg13g2_inv_1``, one ``sg13g2_inv_4``, two ``sg13g2_buf_2``, one
``sg13g2_buf_4``, three ``sg13g2_nand2_1``, one ``sg13g2_nand3_1``, three
``sg13g2_nor2_1``, two ``sg13g2_a21oi_1``, two ``sg13g2_o21ai_1`` and two
``sg13g2_mux2_1``. Their inputs are tied low by ``sg13g2_tielo`` cells, at
most eight inputs to a tie, and every standard cell lies within 200 um of a
group. At least 1% of the cells must stay spare.

Each spare group also holds two ``sg13g2_sdfrbp_1`` scan flip-flops, with
data tied low by an ``sg13g2_tielo`` and reset tied high by an
``sg13g2_tiehi`` of the group's own. They are made after global placement and
before the scan stitch, so they lie on the scan chains, and their clock pins
hang directly on the ``clk`` tree like any other register. A fix that needs
new state therefore takes a spare flop by reconnecting its data, reset and
output in metal, with no change to the clock. A spare clock gate with a tied
enable in each group was not chosen: it would add 60 gates and 60 gated
clocks of two registers each, which the tree builder leaves without a tree,
and a fix would have to reconnect the gate's enable as well.

The cost is that the 120 spare clock pins toggle in every cycle. In the
workload window they take 0.53 mW (0.044 pJ a cycle each), about 0.8 mW with
their share of the clock tree, or under 2% of the block's power there
(``runs/power_breakdown.rst``). The flops and their ties take about
9,100 um2 (120 flops of 68.9 um2 and 120 ties of 7.3 um2), about 0.4% of the
core outside the macros and halos, and at eight registers a leaf the tree
needs at most 15 more leaf buffers for them. The flops are not dont_touch,
because the tree builder and hold repair must reconnect their clock and scan
pins; their tie cells and tie nets are.

A metal-only change is made on the routed and filled database of the release
that it changes, rebuilt by make from that release's commit, as release 1.1
was made on release 1.0 (its commit holds the script and records). Release
2.0 is synthesized with every module's borders kept and writes the times at
those borders. The reference of a later change must be synthesized from its
RTL with the release's border times by the same synthesis version (``make
synth-reference BORDERS_RELEASE=commit``), so that the units that the change
leaves alone come out with the gates of the release and sign-off's
equivalence can pair them. On the release 2.0 RTL a one-line change to the
register unit left 43 of the 46 units unchanged with the border times (38
without them). The top level's own gates, which hold the unit gates' enables,
were rebuilt, and two cells of the interpolator were drawn anew, so a later
change should expect those two units to differ (``runs/kept_borders.rst``).

Release 1.1 differed from release 1.0 in Metal1 to Metal5 and Via1 to Via4
alone (its ``make mask-list``). Release 2.0 is a new mask set from the wells
up.

Hand-off views
--------------

Chip integration takes the filled GDS, the abstract, the timing models, the
final netlists, the SPEF and the SDC of each mode. ``make handoff`` builds
them from the routed layout and reads each back (``make read-views``), and
routes a stand-in chip to the abstract's pins (``make route-abstract``), and
runs the memory test on the final netlist without and with the layout's
delays (``make bist-sim``, ``make bist-sim-timed``). The views are
written to ``views/`` in the results folder, each corner in a layout-tool
session of its own with only that corner loaded.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
     - corner and mode
     - leaves out
   * - layout
     - ``final.gds``
     - the final DEF, streamed with the cells' and macro's GDS, then density
       fill on Activ and Metal1 to TopMetal1
     - 
     - TopVia2 and TopMetal2
   * - abstract
     - ``pcc_top.lef``
     - the routed layout, every layer in use blocked over the whole die
     - 
     - all shapes inside the block, which are obstructions on Metal1 to
       TopMetal1; nothing on TopMetal2
   * - timing models
     - ``pcc_top_func_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``; ``pcc_top_shift_slow_1p08V_125C.lib``,
       ``_fast_1p32V_m40C.lib``
     - the routed netlist, the SPEF and the mode's constraints without drive
       and load
     - func at the three corners, shift at slow and fast
     - the ports' drivers and loads; exceptions that end on a clock, so the
       crossings between ``clk`` and ``pclk`` are not bounded in the model
   * - netlists
     - ``pcc_top.v``, ``pcc_top_power.v``
     - the routed layout; the second with VDD and VSS
     - 
     - 
   * - parasitics
     - ``pcc_top.spef``
     - extraction of the routed layout with the kit's rules
     - nominal wires
     - 
   * - constraints
     - ``pcc_top_func.sdc``, ``pcc_top_bist.sdc``, ``pcc_top_shift.sdc``
     - each mode's constraints without drive and load, as read at the slow
       corner with the tree built
     - func, bist, shift
     - the ports' drivers and loads

Release 2.0's abstract has release 1.0's outline, pins, pin shapes and
obstructions; only the antenna figures of 202 pins differ, since their wires
inside the block are new (``make compare-views``, run
``release_2_0_signoff``). Its timing models differ from release 1.0's in most
port arcs, because every path to and from a port was laid out anew. In the
func models the setup and hold constraints of the inputs move by up to 1.23 ns
(``soft_tvalid`` setup) and 0.61 ns (``scan_in[2]`` hold, 0.48 ns for
``comp_tlast`` among the functional inputs) at the slow corner and by up to
0.50 and 0.30 ns at the fast corner, with medians of 0.21 and 0.20 ns at slow;
the outputs' clock-to-output arcs move by up to 0.62 ns (``res_tuser[1]``).
The clock-tree arcs move as the table gives. The block's own sign-off holds
every port budget of the specification with these paths. The chip must time
with release 2.0's models; the full list of differences, arc by arc, is the
report of ``make compare-views``.

.. list-table:: clock-tree arcs of the func models, first table entry, ns (release 1.0)
   :header-rows: 1

   * - corner
     - ``clk`` min, max
     - ``pclk`` min, max
   * - slow
     - 2.021 (2.375), 3.340 (3.216)
     - 0.394 (0.417), 0.410 (0.455)
   * - typ
     - 1.296 (1.516), 2.142 (2.076)
     - 0.250 (0.269), 0.261 (0.293)
   * - fast
     - 0.901 (1.051), 1.464 (1.436)
     - 0.170 (0.187), 0.179 (0.202)

The kit has one RC corner: its OpenRCX rules hold a single, nominal model.
The SPEF and every timing model therefore use nominal wires, and the slow and
fast models differ from each other in the cells and the macro alone.

The models' constraints and delays are referred to the clock pin, while the
port budgets count from the mean register arrival. With the chip's registers
clocked at that arrival (the "ideal edge" columns of *Clocks and resets*),
the ports read back, an input and an output of each interface, meet their
budgets at every corner with at least 1.59 ns of setup and 0.10 ns of hold
to spare in the release build. Because the models drop the crossing bounds,
the APB inputs carry setup and hold arcs to ``clk`` as well as to ``pclk``;
the chip must treat ``clk`` and ``pclk`` as asynchronous at these ports, as
the block's own constraints do. No model is written for the bist mode, whose
port constraints equal those of func.

Because the abstract blocks every layer over the whole block, the chip's
router reaches each pin along the pin's own layer from outside the edge. A
routing trial of the abstract in a die of its own (``make route-abstract``)
connected all 219 signal pins with no routing violation.

Figures that rest on the SRAM's Liberty alone are estimates: the macros have
no extracted view.
