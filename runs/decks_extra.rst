DRC with the kit's extra rules
==============================

The release GDS (the build of run ``signoff_third``, commit ``ab19b3d``) was
checked with the kit's extra rules as well as the main decks, by

::

    signoff run signoff/pcc_extra.toml -j 4 --only drc --out build/signoff/extra

started as soon as the GDS was written, beside the whole sign-off. The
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
     - not ended after 110 minutes
     - not known

The metal fill is clean under the kit's extra rules in this run. The Activ
and GatPoly fill rules lie in group 0, which had not ended, and the run had
not given its verdict when this record was written: group 0 is open, and no
DRC check with the extra rules is claimed as passed. On a copy holding only
the fill layers, the same extra rules found no marker on the Activ fill
(``runs/fill_rules.rst``).
