First synthesis and the choice of LANES
=======================================

The whole block was synthesized at the slow corner (slow_1p08V_125C cells,
the macro's slow view, 10 ns ``clk``, 20 ns ``pclk``) with every register kept
under its RTL name, first at the planned five lanes, then at four. Logic cells
are counted by ``scripts/count_cells.py`` from the synthesized netlist, buffers
and ties aside.

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 5
     - LANES = 4
   * - lanes
     - 21,023
     - 16,686
   * - solver and reciprocal
     - 18,448
     - 18,653
   * - operand hub
     - 4,750
     - 4,555
   * - interpolator
     - 4,016
     - 3,999
   * - residual
     - 3,124
     - 3,141
   * - rotator
     - 2,982
     - 2,945
   * - frame control
     - 2,804
     - 2,823
   * - registers and APB bridge
     - 1,761
     - 1,746
   * - fourteen macro wrappers with collars
     - 1,328
     - 1,320
   * - everything else
     - 1,490
     - 1,496
   * - total
     - 61,726
     - 57,364

The plan expected about 31,000 cells at five lanes. The solver alone holds
2,700 registers (a store of 29 complex correlations, the taps and a four-stage
multiply pipeline) and three 22-by-16 multipliers, against 5,000 cells
planned. Four lanes, the smallest count that the specification allows, come
nearest 31,000, so LANES is 4. The outline follows from the placed area at 52%
utilization and grows with the count.

The locked size limit is 62,000 cells with a synthesis allowance of 1.5 times
that, so the count passes sign-off's size check. A solver that shares one
multiplier over four cycles would save about 2,400 cells but make a joint
solve about 1,700 cycles, which would push the four-lane pass over 30,000
cycles; it was not adopted.
