Density fill against the kit's fill rules
=========================================

The density fill was remade so that every fill shape meets the kit's fill
rules while each layer keeps its global density. All runs below started from
the GDS before fill of the current build (``merged.gds``, die 4,282.56 x
1,073.52 um, fourteen SRAM macros) and worked on copies of it. The old fill is
that build's ``final.gds``, made by the previous script. The densities
are those of ``scripts/check_density.py``: drawn and fill over the die, as the
kit's density rules count them.

The kit's fill generator
------------------------

The kit's generator was run first, in place from the PDK, on a copy of the GDS:

::

    PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
    klayout -n sg13g2 -zz -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
        -rd output_file=metal.gds -rd no_activ prepped.gds

The generator fills only inside a seal ring, so the copy held a temporary one
(EdgeSeal, a 2 um band inside the die edge). It also held the block's own
exclusions as nofill shapes: the macros on Metal1 to Metal4, the logic cells on
Metal1, every cell on Activ and GatPoly, and the whole die on TopMetal2, so
that nothing was drawn there. These shapes were removed from the result.

.. list-table::
   :header-rows: 1

   * - generator part
     - run time
     - result
   * - Metal1 to Metal5, TopMetal1 (``-rd no_activ``)
     - 19 min 18 s on one core, 4.8 GB
     - clean under every fill rule of the extra deck; Metal2 to Metal4 stay
       far under 35% (table below)
   * - Activ and GatPoly (``-rd no_metal -rd no_topmetal``)
     - stopped after 59 min 52 s on one core
     - none
   * - Metal5 and TopMetal1, on a copy with only the layers they read
     - 15 s
     - the same fill on these two layers as the whole run

Its metal pattern is a 3.5 um square (4 um from Metal3 on) with a 1 um square
in the room that is left, 1.5 to 2 um apart. Between the routes of Metal2 to
Metal4 the room is mostly narrow channels, where only the small square fits,
and it covers 16% of the room at its pitch. The project's fill does better on
Activ and Metal1 to Metal4, and the kit's generator on Metal5 and TopMetal1.
``scripts/density_fill.py`` now fills Activ and Metal1 to Metal4 itself and
runs the kit's generator for Metal5 and TopMetal1, as above, on a copy that
holds only Metal5, TopMetal1, TRANS and NoMetFiller with their nofill and slit
shapes, a temporary seal ring, and nofill over the die on Metal1 to Metal4 and
TopMetal2. It stops if the generator draws on any blocked layer or draws
nothing. GatPoly is not filled, as before: its drawn density is 21.07%
against a minimum of 15%.

Slivers of the old second pass
------------------------------

A tile under its aim got a second pass that took the room left by the grid
fill (the free area, less the grid boxes grown by their spacing) as it was,
cut it on a 6.2 um grid and removed parts narrower than 1 um by sizing down and
up by 0.5 um. The room's outline follows the keep-out around every wire and
via, so the pieces kept its steps: two parts that meet at a corner leave a neck
that the sizing does not remove, one piece can hold a notch under 0.42 um, and
corners of neighbouring pieces can come closer than 0.42 um across a diagonal.
These are the width (``Fil.a1``) and space (``Fil.b``) markers of the extra
deck. On Metal2 every one of the 2,303 width markers lies on a fill piece that
is not a rectangle. Of the 1,376 space markers, 56 lie within one such piece,
1,178 between two pieces of which one at least is not a rectangle, and 142
between two rectangles.

The second pass now places whole boxes, so no fill shape is narrower than 1 um
or wider than 5 um. Each box size (5 x 2, 2 x 5, 1 x 5, 5 x 1, 2 x 2, 1 x 3,
3 x 1 and 1 x 1 um for metal; 3.4 x 3.4 down to 1.2 x 1.2 um for Activ) is
placed where it fits whole in the room (KLayout's ``fill_region``), twice, with
the room shrinking by 0.5 um around each placed box. The grid origin is fitted
to each polygon of the room, which fills narrow channels that a fixed grid
misses. Boxes of one call can then come closer than 0.5 um where the placement
steps within one polygon, so a last filter drops every box closer than 0.5 um
to another, merging with one, or off the 5 nm grid (73 of 15,024 boxes in a
logic tile of Metal2). The grid pass uses the same placement call with a fixed
origin, which took a third of the time of testing each candidate box.

Results
-------

The fill rules were judged with the kit's extra deck, run directly on a copy
that holds only the fill layers (datatype 22) of the filled GDS, because its
fill rules read nothing else that the block draws (TRANS and PWell:block are
absent):

::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
        -rd input=fill.gds -rd topcell=pcc_top -rd threads=1 -rd run_mode=deep \
        -rd report=max.lyrdb -rd log=max.log

Markers of the fill rules (every other fill rule of the deck, 30 in all, had
none in each run):

.. list-table::
   :header-rows: 1

   * - rule
     - old fill
     - kit's generator
     - new fill
   * - AFil.a1
     - 26
     - not run
     - 0
   * - AFil.b
     - 15
     - not run
     - 0
   * - M1Fil.a1
     - 178
     - 0
     - 0
   * - M1Fil.b
     - 57
     - 0
     - 0
   * - M2Fil.a1
     - 2,303
     - 0
     - 0
   * - M2Fil.b
     - 1,376
     - 0
     - 0
   * - M3Fil.a1
     - 542
     - 0
     - 0
   * - M3Fil.b
     - 397
     - 0
     - 0
   * - M4Fil.a1
     - 186
     - 0
     - 0
   * - M4Fil.b
     - 110
     - 0
     - 0

Global density in percent:

.. list-table::
   :header-rows: 1

   * - layer
     - window
     - drawn
     - old fill
     - kit's generator
     - new fill
   * - Activ
     - 35 to 55
     - 34.63
     - 36.41
     - not run
     - 36.96
   * - GatPoly
     - 15 or more
     - 21.07
     - 21.07
     - not run
     - 21.07
   * - Metal1
     - 35 to 60
     - 33.48
     - 39.71
     - 35.09
     - 40.21
   * - Metal2
     - 35 to 60
     - 20.75
     - 36.89
     - 22.90
     - 36.52
   * - Metal3
     - 35 to 60
     - 24.79
     - 37.36
     - 25.95
     - 38.48
   * - Metal4
     - 35 to 60
     - 26.97
     - 44.53
     - 29.85
     - 46.07
   * - Metal5
     - 35 to 60
     - 25.56
     - 36.69
     - 37.35
     - 37.35
   * - TopMetal1
     - 25 to 70
     - 2.96
     - 41.71
     - 43.82
     - 43.82

The main deck's fill rules were run on the whole filled GDS with the kit's
runner, restricted to its fill tables:

::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path final.gds \
        --topcell pcc_top --table activfiller --table gatpolyfiller --table metalnfiller \
        --table topmetal1filler --mp 1 --density_thr 3

It ran 20 rules (``AFil.c``, ``AFil.c1``, ``AFil.d``, ``AFil.e``, ``AFil.j``,
``GFil.d``, ``GFil.e``, ``GFil.i``, ``MFil.a2`` and ``MFil.c`` on Metal1 to
Metal5, ``TM1Fil.a1`` and ``TM1Fil.c``) in 740 s and found no marker.

A separate KLayout script, kept outside the repository, found no fill shape
on Metal1 to TopMetal1 that overlaps drawn metal of its layer or comes closer
than 0.42 um to it (3 um on TopMetal1), and no fill corner off the 5 nm grid.

The kit's density deck (``run_drc.py --density_only --mp 1 --density_thr 3``,
1,036 s) marked only ``TM2.c``, the global TopMetal2 minimum. TopMetal2
belongs to the chip, and sign-off no longer runs this deck. Its global rules
and the 800 x 800 um windows of ``AFil.g2``, ``AFil.g3`` and ``MFil.h``,
``MFil.k`` on Metal1 to Metal5 had no marker.

The new fill (``scripts/density_fill.py``, four processes) took 7 min 20 s on
the whole die, the kit's part included.

Not checked
-----------

* The sign-off's own DRC run with the extra rules
  (``signoff run signoff/pcc_extra.toml --only drc --out build/signoff/extra``)
  was not made, nor was LVS on the new fill. The main deck ran on its fill
  tables only.
* The GDS was filled from the build's ``merged.gds`` by calling the script
  directly; ``make final`` itself was not run with the new fill.
* The kit's Activ and GatPoly fill gave no result within an hour, so it could
  not be compared.
* The kit's metal figures are for the same fill areas as the project's, with
  the macros and logic cells excluded; its fill without those exclusions was
  not run.
