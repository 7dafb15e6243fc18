DRC and LVS after the fill's tile-edge fix
==========================================

The layout of ``signoff_second`` was streamed again with the fill of commit
``11fab64``, which keeps fill half its spacing inside every tile edge, and only
DRC and LVS were run on the new GDS (``signoff run signoff/pcc.toml --only
drc,lvs``, 27 minutes). Nothing else in the layout changed, so the other
checks of ``signoff_second`` stand for it; a whole run on this GDS was not
made.

::

    PASS  lvs          10 of 10 items passed, 1129 s
    OPEN  drc          3 of 4 items passed, 1602 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: TopMetal2 belongs to the chip ...]
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff_second``
     - this run
   * - M3Fil.a2
     - 1
     - 0
   * - TM2.c (pending)
     - 1
     - 1
   * - LVS
     - clean
     - clean

The extra rules were not run, so the fill slivers that the first run found
there (``runs/signoff_first.rst``) are neither confirmed nor cleared on this
GDS.
