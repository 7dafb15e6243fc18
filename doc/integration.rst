Seixal-PCC integration notes
============================

Seixal-PCC is delivered as a hard block, ``pcc``, for the modem chip's top
level. These notes give what chip integration needs beyond the port and
register behaviour of *Seixal-PCC interface*.

Placement and pins
------------------

The block is a rectangle of about 4:1. Its long north edge faces the
demodulator front end and carries the ``comp_`` and ``loc_`` pins in a gap at
its centre; its long south edge faces the decoder and carries the ``soft_`` and
``res_`` pins at its centre. The APB, clock, reset and test pins are on the
west edge, within the band between the two macro rows. Signals use Metal1 to
TopMetal1; TopMetal2 over the block belongs to the chip.

The outline was fixed at RTL freeze from the placed standard-cell area at 52%
utilization: the die is 4,282.56 x 1,073.52 um. The macros' halos and the
block's edge keep 10 um clear.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - note
   * - ``clk``
     - 100 MHz, 25 MHz in scan shift
     - core clock; all stream ports are timed against it
   * - ``pclk``
     - 50 MHz, 25 MHz in scan shift
     - APB clock, asynchronous to ``clk``; ``clk`` must be at least 1.5 times
       as fast

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree should deliver ``clk`` and ``pclk`` to the block's clock
pins with the latency the chip's other registers see, less the block's own
insertion delay (reported with the timing model).

``rst_n`` and ``presetn`` may be asserted at any time, asynchronously, and must
be held low for at least four cycles of both ``clk`` and ``pclk``. Each is
released inside the block through a synchronizer. Either reset alone leaves the
other domain running (see *Seixal-PCC interface*, section *Resets*).

Input and output budgets
------------------------

Inputs are assumed driven by ``sg13g2_buf_4`` and outputs loaded with 20 fF.
Each budget applies to both directions of its interface.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay outside the block
   * - ``comp_``
     - north
     - ``clk``
     - 4.0 ns
   * - ``loc_``
     - north
     - ``clk``
     - 5.0 ns
   * - ``soft_``
     - south
     - ``clk``
     - 4.5 ns
   * - ``res_``
     - south
     - ``clk``
     - 4.0 ns
   * - ``apb_``
     - west
     - ``pclk``
     - 9.0 ns of the 20 ns period
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - west
     - ``clk``, ``pclk``
     - 4.0 ns of the 40 ns shift period

Decoder timing
--------------

The block is built with four lanes. A frame at 2 Mbaud then gets two
re-estimation passes if the decoder returns each soft frame within 9,114
cycles of the last residual beat of the pass before it. A re-estimation pass
takes 29,285 cycles and pass 0 20,791 cycles (specification, section
*Throughput*). The decoder aligns its frame to the residual stream; with
``res_tready`` high a residual beat leaves the block seven cycles after the
composite read of its sample.

Power
-----

VDD and VSS enter through five TopMetal1 straps a rail, spread along the
length; the chip's TopMetal2 straps are to land on them with vias. The block's
static IR drop is held within 2% of the supply from those straps at 1.25 times
the power of back-to-back re-estimation passes. The chip's own drop down to
the straps adds to it, so the chip's share must be budgeted separately.

Test
----

In scan mode ``test_mode`` is 1, which bypasses the reset synchronizers, and
``scan_en`` selects shift. Every flip-flop is an ``sg13g2_sdfrbp_1`` on one of
ten chains: chains 0 to 8 on ``clk`` and chain 9 on ``pclk``, with ``scan_in``
and ``scan_out`` bit n for chain n. The clock gates are transparent while
``scan_en`` is 1. Shift runs at up to 25 MHz on both clocks.

Memory test is run from APB: write ``BIST_CTRL`` bit 0, poll ``BIST_STATUS``
until done (bit 17), and read the fail flags in bits 13 to 0. A run takes
about 10,250 cycles of ``clk`` after any pass under way has ended, and tests
all fourteen macros in parallel. A test pattern can inject a fault into one
macro through ``BIST_CTRL`` bits 8 and 15 to 12 to check the path to the
tester.

Hand-off views
--------------

``make handoff`` builds the GDS, the LEF abstract, Liberty timing models for
the slow, typical and fast corners (each written in a session of its own from
an SDC without driving-cell lines), the final netlist, SPEF and the SDC of
each mode. Figures that rest on the SRAM's Liberty alone are estimates: the
macros have no extracted view.
