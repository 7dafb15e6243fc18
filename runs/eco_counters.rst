Event counter change in metal (release 1.1)
===========================================

Release 1.1 restarts the event counters on a read and sets ``ID`` to revision
2 (*Seixal-PCC specification*, section *Event counters*). It is made by the
ECO stage, ``eco/counters.tcl``, on the routed and filled database of release
1.0, which ``make base`` rebuilds from the files of commit ``ab19b3d`` taken
from the repository's history into the build folder. The rebuilt base is the
release build itself: its synthesized netlist and final DEF have the same
bytes as those of run ``signoff_third``. The figures below are those of the
build of run ``release_1_1`` (commit ``c00b75d``); the stage gave the same
DEF in every run, at eight threads.

The patch
---------

In the release 1.0 netlist each counter has a clear net of its own, equal to
``reg_req`` and ``reg_write`` with the counter's address decode. They were
found by evaluating every net of the register unit over the ten address bits,
the request and the write, and each is built from the write strobe
(``u_regs._0388_``, inverted, and ``u_regs._0389_``), which also writes the
frame parameters and ``BIST_CTRL``, so the strobe itself could not change.

.. list-table::
   :header-rows: 1

   * - counter
     - clear net of release 1.0
     - gates where the write strobe enters
   * - ``CNT_STALL``
     - ``u_regs._0536_``, ``_0537_``, and bit 0's own gate
     - ``u_regs._1239_``, ``_1240_`` (inverted), ``_1241_``
   * - ``CNT_SOFT_DROP``
     - ``u_regs._0465_`` (``_0464_`` inverted)
     - ``u_regs._1167_``
   * - ``CNT_TLAST``
     - ``u_regs._0414_`` (``_0413_`` inverted)
     - ``u_regs._1116_``
   * - ``CNT_EDGE``
     - ``u_regs._0447_`` (``_0446_`` inverted)
     - ``u_regs._1149_``
   * - ``CNT_FRAME_DROP``
     - ``u_regs._0554_``, ``_0555_``
     - ``u_regs._1257_`` (inverted), ``_1258_``
   * - ``CNT_FRAMES``
     - ``u_regs._0618_``
     - ``u_regs._1321_`` (inverted)

The patch moves those nine gate inputs from the write strobe to the request
strobe, so each clear becomes the restart, and puts a multiplexer ahead of
each counter's low bits, selected by the clear net, that loads the cycle's
increment in place of the old next state (0 under a clear). Bit 0 of ``ID``
loses its term in the read data by tying the decode's pin low, and bit 1
gains it through a NAND of the bit's inverted read value and the inverted
decode. Every net and pin that the stage names is checked against its driver
or net in the base before the first edit, so the stage stops on any other
database. ``make eco-bad`` runs the stage on the flow's own placement of the
present sources, and it stops there before any edit
(``eco: no pin u_regs._1240_/B in the base``); that target and the wording of
the message came after the release run, and the stage still gives the same
DEF.

.. list-table::
   :header-rows: 1

   * - spare gate
     - group, distance
     - function
   * - ``spare_28_3`` inv_4
     - 28, 67 um from the strobe gate
     - request strobe inverted, to the four inverted clear gates
   * - ``spare_28_0`` inv_1
     - 28, 57 um
     - request strobe again, to the five true clear gates
   * - ``spare_44_18``, ``spare_16_18``, ``spare_16_19``
     - 44 and 16, 124 to 159 um from their flip-flops
     - ``CNT_STALL`` bit 0, ``CNT_SOFT_DROP`` bits 0 and 1
   * - ``spare_44_19``, ``spare_29_18``, ``spare_29_19``
     - 44 and 29, 152 to 167 um
     - bit 0 of each ``CNT_TLAST`` field
   * - ``spare_28_19``, ``spare_27_19``, ``spare_28_18``
     - 28 and 27, 42 to 147 um
     - ``CNT_EDGE``, ``CNT_FRAME_DROP`` and ``CNT_FRAMES`` bit 0
   * - ``spare_28_8`` nand2_1
     - 28, 75 um from the inverter it drives
     - ``ID`` bit 1
   * - tie ``spare_28_low_4``
     - 28, 72 um
     - ``ID`` bit 0's decode pin

The multiplexers are matched to the spares so that the farthest pair is as
near as it can be (167 um). Twelve gates were used, against the resynthesized
cones of 104 flip-flops that would not fit. The inverter that fed bit 1's last
inverter (``rebuffer16111``) now drives nothing; it stays, since no cell may be
removed.

Routing
-------

The 39 nets whose pins changed and the 12 new ones lost their wires and were
routed again, incremental global route and then detailed route with antenna
bridges only, in 14 s. The other 80,386 signal nets were held by
``dont_touch`` through the route. Sign-off's frozen check counts 51 nets
rerouted and 0 cells added, removed, resized or moved, and a comparison of
the two DEFs finds no other net changed.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    eco: 12 spare gates used, 51 nets to route
    eco: 80386 nets held

Timing
------

``make eco-timing`` times both databases in func mode, a corner a session,
with the project's extraction (which reads hold 0.04 ns lower than
sign-off's). The changed registers are the 104 counter bits and the two
response bits that carry ``ID``.

.. list-table::
   :header-rows: 1

   * - corner, paths
     - release 1.0 setup / hold, ns
     - release 1.1 setup / hold, ns
   * - slow, whole block
     - +1.862 / +0.186
     - +1.862 / +0.185
   * - slow, changed registers
     - +2.666 / +0.600
     - +2.259 / +0.626
   * - fast, whole block
     - +3.582 / +0.044
     - +3.582 / +0.044
   * - fast, changed registers
     - +6.745 / +0.199
     - +6.582 / +0.229

The request strobe now runs through two more inverters and a multiplexer, so
the changed registers lose 0.41 ns of setup at the slow corner and gain hold.
The whole block is unchanged at both corners. Sign-off's timing of the same
build is in ``runs/release_1_1.rst``.

Spares and masks
----------------

``make check-spares`` counts the used gates as used: 1,188 unused gates are
1.46% of the 81,327 cells, and every cell still lies within 169 um of a
group. ``make mask-list`` compares the top cell of both GDS files layer by
layer; the cells themselves are sign-off's frozen check.

::

    compare_gds: Metal1.drawing    8/0   metal    9 removed    20 added
    compare_gds: Metal2.drawing   10/0   metal  210 removed   299 added
    compare_gds: Metal3.drawing   30/0   metal  212 removed   422 added
    compare_gds: Metal4.drawing   50/0   metal   85 removed   267 added
    compare_gds: Metal5.drawing   67/0   metal   31 removed    80 added
    compare_gds: masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    compare_gds: pass, no layer below Metal1 differs

Vias count on each layer of their via cell. Metal fill changed on Metal1 to
Metal5 in the tiles around the new wires, since the fill is made again from
the new GDS; TopMetal1, Activ and GatPoly fill are unchanged. ``make
mask-list-bad`` fails, as it must, on a copy with one Activ fill shape moved
and one GatPoly box added.

Equivalence
-----------

``make equiv-final`` proves the final netlist equal to the release 1.1 RTL
(EQUIVALENT, about a minute of search, guided by the base's synthesis
stages). Sign-off's equivalence with the reference that
synthesis makes from the release 1.1 RTL leaves 17 registers undecided,
``u_rotator.prod_is`` and ``prod_rs`` bits 8 to 16: synthesis built the
rotator's two sine multipliers differently from release 1.0, whose layout
the change keeps, and the check's proof stops at 50,000 conflicts.

::

    ERROR equiv        5 of 6 items passed, 1245 s
            error registers: 17 of 9447 registers' next states are undecided:
            u_rotator.prod_is[10], u_rotator.prod_is[11], ...

Three attempts did not close it. With patience 16 the same 17 stayed open.
Synthesis of the new RTL with its operators built as release 1.0's (the
choices of that run) gave the same netlist as without. A reference
synthesized for provability decided the rotator but left 17 interpolator
registers open. The item stands in ``signoff/pending`` as a limit of the
sign-off command, and the equivalence checker's proof stands in for it. A
fourth reference and the cause are recorded in ``runs/equiv_reference.rst``.
