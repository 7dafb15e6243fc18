Proofs of the two surviving mutants
===================================

Sign-off's mutant check of the release build (run ``signoff_third``) leaves
two survivors, whose own proofs were undecided within its time limit:

.. list-table::
   :header-rows: 1

   * - number
     - change, as sign-off reports it
     - argument in the specification
   * - 9
     - ``rtl/pcc_rotator.sv:129``: bit 9 of the constant in
       ``return -12'sd2048;`` inverted, in the logic of ``u_rotator.out_im``
     - *Rotator*: the saturation never acts, since no output exceeds 1,448
   * - 22
     - ``rtl/pcc_solver.sv:188``: ``value[b] != value[40]`` stuck at 1, in
       the logic of ``u_solver.write_exp_re``
     - *Correlation store*: the width acts only through its comparison with
       22 and 26

``make prove-mutants`` proves both equivalent to the RTL. For each it copies
the RTL, applies a sed script from ``tests/cases`` to one file, and compares
the two with Yosys's equivalence passes (``scripts/prove_mutant.tcl``). The
scripts give the mutated function an extra input, so that the change applies
exactly where sign-off put it: ``mutant_exponent.sed`` forces the test of
bit 2 against the sign in the normalization of the real part alone (which
sign-off's netlist of mutants shows as ``_1653_[2] != _1653_[40]``), and
``mutant_rotator.sed`` returns -1536 for the negative limit of the imaginary
part alone. Both copies keep every register of the RTL under its own name, so
the registers pair one to one, and each pair's next state and every output
are proved equal. A proof may look back a given number of cycles from a state
in which every register is free.

The equivalence checker of the flow could not serve here (see the tools'
notes): it takes only a netlist as the candidate, and through a synthesized
mutant its registers did not pair one to one, while with free registers it
could not tell the non-equivalent case below from the RTL within its budget.

Run on the RTL of release 1.0, unchanged since commit ``ab19b3d``, with one
thread each::

    mutant_exponent: Of those cells 12896 are proven and 0 are unproven.
    mutant_exponent: 54 s, looking back 1 cycles
    prove-mutant: mutant_exponent is equivalent to the RTL
    mutant_rotator: Of those cells 12896 are proven and 0 are unproven.
    mutant_rotator: 66 s, looking back 4 cycles
    prove-mutant: mutant_rotator is equivalent to the RTL

Mutant 22 is proved looking back one cycle, so it holds from every state: the
exponent and mantissa written to the store equal the RTL's for every value.
Mutant 9 needs four cycles, from the table lookup and the local sample
through the sign, product and sum registers to ``out_im``. With three the
proof failed on ``out_im`` bit 9, because a register of the pipeline then
starts free and can lead to a sum that saturates. The proof therefore holds from the
fourth cycle after any start, and from the first after a start with zeros in
the pipeline.

``make prove-mutants-bad`` applies ``mutant_exponent_bad.sed``, the same
test forced on bit 21, which makes the width at least 23 and so shifts every
narrow real part by one. The proof failed, as it must, on the changed signal::

    mutant_exponent_bad: Of those cells 12895 are proven and 1 are unproven.
    mutant_exponent_bad: Unproven $equiv ...: \u_solver.write_exp_re_gold [0] \u_solver.write_exp_re_gate [0]
    prove-mutants-bad: the proof failed, as it must

Sign-off still counts both mutants as survivors, within its bars (28 of 30
and 20 of 20 caught). ``make signoff`` now runs ``prove-mutants`` among the
project's own checks. The proofs compare RTL with RTL, so they say nothing
of the netlists, which the equivalence proofs cover.
