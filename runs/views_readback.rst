Hand-off views and their read-back
==================================

The hand-off views were written from the filled layout of the release build
of commit ``ab19b3d`` (``6_1_fill.odb`` and ``final.def``, die 4,282.56 x
1,073.52 um), the layout of run ``signoff_third``. They were made by
``make handoff`` in a fresh clone with an empty build folder, which writes
them with ``make views`` in six layout-tool sessions of one corner each and
reads them back once with ``make read-views``. Going by the times of the
files, the views took about 55 s and the read-back about 9 s. The thread
count is not in the build's logs. A second ``make views`` on the same build,
at eight threads, wrote all twelve files again byte for byte (compared with
``cmp``), and ``make read-views`` on them gave the figures below again.

Each corner's timing model was written in a session that loaded that corner
alone, from the mode's view constraints (``constraints/func_view.sdc`` or
``shift_view.sdc``), which hold no driving cell and no output load. The kit
ships one set of OpenRCX rules (``IHP_rcx_patterns.rules``, a single nominal
model) and no others, so the first session extracts the SPEF (80,718 nets)
and every later session reads it.

Constraint files
----------------

``constraints/boundary.sdc`` holds the two lines of drive and load. Each
sign-off mode (``func.sdc``, ``bist.sdc``, ``shift.sdc``) now sources it and
then the mode's view file, which holds everything else in the order it had.
The constraints as read are unchanged. ``write_sdc`` of each mode on the
routed database, with the tree built, gave the same file before and after the
split (md5 ``c2fc3e65`` func, ``2aca3dce`` bist, ``5dcd2a26`` shift), and so
did ``report_checks`` from and to eleven ports in each mode. The view file of
func differs from func only by the 143 ``set_driving_cell`` and 76
``set_load`` lines, with the same reference pins. Synthesis from the new
``func.sdc`` wrote a netlist identical to the one from the old. These
comparisons were made on the layout of the time of the split and were not
repeated on the release build. The constraint files have not changed since.

Layout views
------------

.. list-table::
   :header-rows: 1

   * - view
     - read into
     - result
   * - ``pcc_top.lef``
     - the layout tool, after the kit's LEFs
     - BLOCK of 4,282.56 x 1,073.52 um, 219 signal pins and VDD, VSS; each
       signal pin is one shape on its edge, equal in layer and position to
       the DEF's; five TopMetal1 straps of 10.00 um for each rail; whole-die
       obstructions on Metal1 to TopMetal1; nothing on TopVia2 or TopMetal2
   * - ``pcc_top.v``
     - the layout tool, linked to the kit's cells and the SRAM
     - 219 ports, equal to the abstract's signal pins; 193,587 instances
       (fill and decap included), 14 macros
   * - ``pcc_top_power.v``
     - the same
     - 219 signal ports and VDD, VSS; 193,587 instances, 14 macros
   * - ``pcc_top.spef`` with ``pcc_top_func.sdc``
     - the layout tool, on ``pcc_top.v``, slow corner
     - clocks clk and pclk; setup WNS +1.862 ns, hold WNS +0.186 ns
   * - ``pcc_top.spef`` with ``pcc_top_bist.sdc``
     - the same
     - setup WNS +1.862 ns, hold WNS +0.186 ns
   * - ``pcc_top.spef`` with ``pcc_top_shift.sdc``
     - the same
     - setup WNS +26.868 ns, hold WNS +0.186 ns

Timing models
-------------

Every model loads in OpenSTA as one cell ``pcc_top`` with 219 pins and the
pg pins VDD and VSS. The read-back instantiates it in a wrapper, with the
mode's periods and clock uncertainty (0.3 ns setup, 0.05 ns hold), propagated
clocks, and each port delayed by its budget plus the mean clock arrival at the
block's registers. That arrival is measured in the same session that wrote
the model (clk 3.061, 1.975 and 1.366 ns, pclk 0.441, 0.284 and 0.196 ns at
slow, typical and fast), so a chip register clocked at that time sees exactly
the budget. Inputs show the model's setup and hold constraint at the clock
pin, outputs its latest and earliest clock to output delay, each with the
slack that is left against the budget.

.. list-table:: func mode, clk period 10 ns, pclk period 20 ns (value, slack in ns)
   :header-rows: 1

   * - port
     - budget
     - check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``comp_tdata[0]``
     - 4.0, clk
     - setup / hold
     - -1.667 (4.306) / 2.320 (0.691)
     - -1.085 (4.810) / 1.510 (0.415)
     - -0.777 (5.111) / 1.049 (0.267)
   * - ``comp_tready``
     - 4.0, clk
     - output late / early
     - 5.331 (3.430) / 4.674 (1.563)
     - 3.379 (4.296) / 2.975 (0.950)
     - 2.279 (4.787) / 2.011 (0.595)
   * - ``loc_tdata[0]``
     - 5.0, clk
     - setup / hold
     - -1.796 (3.435) / 2.412 (0.599)
     - -1.165 (3.890) / 1.560 (0.365)
     - -0.830 (4.164) / 1.093 (0.223)
   * - ``loc_tready``
     - 5.0, clk
     - output late / early
     - 5.127 (2.634) / 4.372 (1.261)
     - 3.256 (3.419) / 2.790 (0.765)
     - 2.199 (3.867) / 1.895 (0.479)
   * - ``soft_tdata[0]``
     - 4.5, clk
     - setup / hold
     - -1.927 (4.067) / 2.557 (0.454)
     - -1.239 (4.464) / 1.656 (0.269)
     - -0.878 (4.712) / 1.147 (0.169)
   * - ``soft_tready``
     - 4.5, clk
     - output late / early
     - 5.523 (2.738) / 4.197 (1.086)
     - 3.509 (3.666) / 2.684 (0.659)
     - 2.361 (4.205) / 1.822 (0.406)
   * - ``res_tdata[0]``
     - 4.0, clk
     - output late / early
     - 3.944 (4.817) / 3.858 (0.747)
     - 2.546 (5.129) / 2.473 (0.448)
     - 1.753 (5.313) / 1.697 (0.281)
   * - ``res_tready``
     - 4.0, clk
     - setup / hold
     - 0.428 (2.211) / 2.338 (0.673)
     - 0.243 (3.482) / 1.523 (0.402)
     - 0.112 (4.222) / 1.067 (0.249)
   * - ``apb_paddr[2]``
     - 9.0, pclk
     - setup / hold
     - 0.535 (9.724) / -0.249 (0.640)
     - 0.332 (10.084) / -0.153 (0.387)
     - 0.203 (10.301) / -0.090 (0.236)
   * - ``apb_prdata[0]``
     - 9.0, pclk
     - output late / early
     - 1.358 (9.783) / 1.238 (0.747)
     - 0.866 (10.118) / 0.780 (0.446)
     - 0.573 (10.323) / 0.522 (0.276)

.. list-table:: shift mode, both clocks 40 ns (value, slack in ns)
   :header-rows: 1

   * - port
     - budget
     - check
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``scan_in[0]``
     - 4.0, clk
     - setup / hold
     - -1.954 (34.593) / 2.510 (0.501)
     - -0.878 (35.212) / 1.111 (0.205)
   * - ``scan_out[0]``
     - 4.0, clk
     - output late / early
     - 5.046 (33.715) / 4.700 (1.589)
     - 2.168 (34.898) / 2.013 (0.597)
   * - ``scan_in[9]``
     - 4.0, pclk
     - setup / hold
     - 0.263 (34.996) / -0.047 (0.438)
     - 0.084 (35.420) / 0.002 (0.144)
   * - ``scan_out[9]``
     - 4.0, pclk
     - output late / early
     - 1.130 (35.011) / 1.051 (0.560)
     - 0.481 (35.415) / 0.447 (0.201)

Every port meets its budget at every corner. The tightest figures are the
setup of ``res_tready`` at the slow corner (2.211 ns left) and the hold of
``scan_in[9]`` at the fast corner in shift mode (0.144 ns), and in func mode
the hold of ``soft_tdata[0]`` at the fast corner (0.169 ns). The input
constraints are negative at the clock pin because the clock reaches the
registers 1.4 to 3.1 ns after it.

The models' clock pins carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (clk 2.375 to 3.216 ns at slow, 1.516 to 2.076 ns at
typical, 1.051 to 1.436 ns at fast, for a rising clock edge of zero slew).
OpenSTA takes these as the clock's latency only with propagated clocks; with
ideal clocks it subtracts them from the port arcs, and a first read-back with
ideal clocks, on an earlier layout, showed hold misses of up to 2 ns that
were not there. The wrapper propagates its clocks for that reason.

Checks of the checks
--------------------

``make read-views-bad`` runs both checks on broken copies, made by the sed
scripts ``tests/cases/abstract_bad.sed`` and ``model_wrong_clock.sed``. The
abstract with ``comp_tdata[0]`` moved 72 um inside the north edge and a
TopMetal2 obstruction failed three ways (position against the DEF, no edge,
TopMetal2 in use). The model whose clk arcs name pclk failed with 16 missing
arcs on clk. Both ended as failures, as they must, first on the layout before the
clock-tree change and again on the release build's views, with the same
failing lines.

Routing trial of the abstract
-----------------------------

The abstract covers the whole block on every layer from Metal1 to
TopMetal1, pins included, so a chip's router can reach a pin only along its
own layer from outside the edge. ``make route-abstract`` runs
``scripts/route_abstract.tcl`` in the layout tool. It reads the kit's LEFs and
the abstract, links a stand-in chip netlist with one port for each signal pin,
places the block at 60 um inside a die of its own, puts each chip port on the
die edge nearest its pin, on the pin's layer and with the pin's size, and
routes every net with the global and detailed router on Metal2 to Metal5. A
net passes when one of its wire shapes or vias overlaps the block pin on the
pin's layer.

::

    abstract route: pins by edge west 107 north 62 south 50
    abstract route: 219 nets, 0 routing violations
    check abstract route: 0 failures

All 219 nets reached their pins with no routing violation, about 60 um of
wire each. On the broken abstract of ``tests/cases/abstract_bad.sed``, with
``comp_tdata[0]`` drawn 72 um inside the north edge, global routing stopped
(GRT-0116, no track into the obstruction) and the trial failed, as it must
(``make route-abstract-bad``). Both were run on the release build's views.

Not checked
-----------

* The routing trial reaches each pin straight from the edge. A chip's
  placement, its own blockages beside the block and its power straps on
  TopMetal2 were not modelled.
* The models drop exceptions with ``-to`` (the layout tool warns of it as
  it writes each model): the bounds on the crossings between clk and pclk
  are not in them, and the APB inputs carry setup and hold arcs to clk as
  well as to pclk. The read-back times each port against its own clock
  only.
* No model was written for the bist mode, whose port constraints equal those
  of func; its SDC was written and read back.
* The GDS was not read back by ``make read-views``. The release build's
  ``final.gds`` holds no shape on TopVia2 or TopMetal2 (counted with
  KLayout, which finds neither layer in it).
