DRC with the kit's extra rules
==============================

The release GDS (the build of run ``signoff_third``, commit ``ab19b3d``) was
checked with the kit's extra rules as well as the main decks, by

::

    signoff run signoff/pcc_extra.toml -j 4 --only drc --out build/signoff/extra

started as soon as the GDS was written, beside the whole sign-off and the
release run. The
configuration equals ``signoff/pcc.toml`` in what it reads, with
``[decks] extra_rules = true``. Sign-off splits the extra rules into six
groups, each a KLayout run on one core.

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - run time
     - markers
   * - main deck
     - front end, wells and back end
     - 17, 10 and 18 minutes
     - 0
   * - extra rules, groups 1 to 4
     - latch-up (``LU``)
     - 17, 38, 35 and 53 minutes
     - 0
   * - extra rules, group 5
     - Metal1 to Metal5 and vias, with the metal fill rules (``M1Fil`` to
       ``M5Fil``, ``TM1Fil``, ``TM2Fil``)
     - 23 minutes
     - 0
   * - extra rules, group 0
     - front end and devices, with the Activ and GatPoly fill rules
       (``AFil``, ``GFil``)
     - 114 minutes
     - 0

Verdict of the DRC check (the run took 126 minutes)::

    PASS  drc          3 of 3 items passed, 7563 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

The release GDS is clean under every rule of the kit's main and extra decks,
the fill rules among them. The macros are black boxes, as in every DRC run
of the kit's SRAM. Density is given by ``make check-density``
(``runs/signoff_third.rst``). The first run with the extra rules, before the
fill was remade, had found thousands of fill slivers
(``runs/signoff_first.rst``); this run found none.
