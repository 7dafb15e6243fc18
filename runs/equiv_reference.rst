Reference netlist for sign-off's equivalence of release 1.1
===========================================================

Sign-off's equivalence check pairs the registers of the final netlist with
those of a reference netlist and proves their next states equal. For release
1.1 the final netlist is the release 1.0 layout changed in metal, and the
reference is synthesized from the release 1.1 RTL. In run ``release_1_1`` the
check left 17 registers undecided, ``u_rotator.prod_is`` bits 8 to 15 and
``prod_rs`` bits 8 to 16, the products of the rotator's two sine
multipliers. Three references had been tried before this record
(``runs/eco_counters.rst``). This record adds a fourth, the cause as far as
the synthesis records show it, and the change that a base-layer revision
needs so that the check can serve a later metal-only change.

Fourth reference
----------------

The reference was synthesized from the release 1.1 RTL for provability and
with the operator choices recorded from a synthesis of the release 1.0 RTL.
That synthesis, made with the present synthesis script and a report of the
choices added, gave a netlist byte-identical to the release 1.0 build's, so
the choices are those of the release layout. Synthesis followed them for 135
of the 145 operators. The check ran alone on the final netlist of run
``release_1_1`` (the same final DEF, by checksum)::

    ERROR equiv        5 of 6 items passed, 1338 s
            error registers: 17 of 9447 registers' next states are undecided:
            u_interp.even_a_im[10], u_interp.even_a_im[11], ...

It ends as the reference for provability alone did: the rotator is decided
and 17 interpolator registers are not.

.. list-table::
   :header-rows: 1

   * - reference from the release 1.1 RTL
     - undecided registers
   * - the release flow's synthesis (run ``release_1_1``)
     - 17, rotator
   * - the same, patience 16
     - 17, rotator
   * - with release 1.0's operator choices
     - the same netlist as the release flow's
   * - for provability
     - 17, interpolator
   * - for provability, with release 1.0's operator choices
     - 17, interpolator

Cause
-----

Synthesis builds the whole block at once, so a change anywhere gives other
gates everywhere. Every unit of the release 1.1 reference has other gates
than the same unit in release 1.0, although only the register unit's RTL
changed. The check still proves every register but the products of the two
sine multipliers, whose gates differ too far for its proof budget of 50,000
conflicts.

Synthesis's record of the operators shows where the difference enters. For
both sine multipliers the record of a release 1.1 synthesis holds the same
entries as release 1.0's, apart from the operators' identity and one figure
that follows the whole design. With those identities changed, the release 1.0
choices no longer apply to them, and synthesis maps them to other gates. Two
further syntheses of the release 1.0 RTL separate the two parts of the
change. With only the new ``ID`` value, every operator keeps its identity.
With only the new counters, the two sine multipliers and two 39-bit
operators take new identities, as in release 1.1.

Kept module borders
-------------------

A trial synthesis kept every module's borders, built the release 1.0 RTL,
and then built the release 1.1 RTL with the border times of the first build.
Every unit but the register unit came out with the same cells by type and
count, and the rotator, the lanes and the interpolator with the same netlist.
The trial was not placed or routed.

.. list-table::
   :header-rows: 1

   * - synthesis of the release 1.0 RTL
     - flat (release)
     - kept borders
   * - logic cells
     - 58,423
     - 58,636
   * - cell area um2
     - 921,565
     - 917,319
   * - register unit, cells
     - 921
     - 1,474
   * - estimated setup slack ns
     - 1.59
     - 0.64

The estimated slack falls because no logic is optimized across a border. A
base-layer revision synthesized so would let a later metal-only change
resynthesize its reference with every unchanged unit as laid out, which the
release 1.0 base can't offer. The integration notes list this with the
revision's other additions.

Check repeated
--------------

The check was run again alone (run ``equiv_retry``, commit ``4bb2181``) with
the same sign-off version, 1.6d, on the reference and final netlist of run
``release_1_1`` (the same files, by checksum). It ended as before::

    OPEN  equiv        5 of 6 items passed, 1204 s
            error registers: 17 of 9447 registers' next states are undecided:
            u_rotator.prod_is[10], u_rotator.prod_is[11], ...

What was not done
-----------------

The sign-off item stays open in ``signoff/pending`` as a limit of the command,
and release 1.1 is not signed off. The trial's settings and the syntheses of
the two partial changes are not part of the repository's make targets, so
their figures are not rebuilt by make; the synthesis tool's settings for them
are noted in ``tools/README.rst``. The check's undecided points were not
proved by any means of the project's own, since the equivalence checker's
proof of the final netlist against the release 1.1 RTL (``make
equiv-final``) already covers the same registers.
