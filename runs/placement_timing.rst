Placed timing at four lanes
===========================

After the first placement at four lanes (func setup WNS -1.053 ns), the RTL
was changed where the paths ran long, and then synthesis was told to aim
under the period. Each row is a full run from synthesis through detailed
placement with the same flow settings.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - logic cells
     - func setup WNS
     - TNS
     - worst ends
   * - first placement
     - none
     - 57,364
     - -1.053 ns
     - -20.1 ns
     - solver store read, lane accumulator
   * - RTL fixes
     - solver read indices registered a stage earlier; lane and solver
       accumulators split into a low add and a stepped high part; hub pair
       adders cut to 30 bits
     - 57,487
     - -0.217 ns
     - -0.8 ns
     - solver accumulator, lanes, hub pair adder
   * - derate in synthesis
     - synthesis told of the 5% derate
     - 57,719
     - -1.137 ns
     - -16.8 ns
     - lane accumulator (a 40-level carry chain)
   * - aim at 8.5 ns
     - synthesis aims at 85% of the 10 ns period; derate figure removed
     - 58,630
     - +0.060 ns
     - 0.0 ns
     - none failing

The RTL fixes kept every unit's latency and the solver's cycle counts (a joint
solve of four iterations in 503 cycles). With the fixes alone, misses moved
from path to path by up to 0.5 ns between runs, because synthesis fitted each
path to its own estimate, which lacks the 5% derate, and so chose slow adders
wherever the estimate showed spare time. Telling synthesis of the derate made
it worse: it then built the lane accumulator as a long carry chain that the
estimate still accepted. Aiming at 8.5 ns gave every path real margin for 2%
more cells, and was kept.

Hold at the placed stage is -0.52 ns at the macro inputs with ideal clocks,
as expected; the clock tree takes the macro clocks early and hold repair does
the rest.
