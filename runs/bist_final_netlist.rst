Memory test on the final netlist
================================

The memory test was run by gate-level simulation of the final routed netlist,
written from ``6_1_fill.odb`` of the release build of commit ``ab19b3d``, the
layout of run ``signoff_third`` (sha256 ``d314355e...``, the same file as the
hand-off view ``pcc_top.v``). The simulator ran it with the kit's cell and
SRAM models, from X, without annotated delays. The testbench is
``scripts/bist_gate_tb.sv`` and the run is ``make bist-sim``, as part of
``make handoff``. Its run time is not logged, and its log was last written
about 11 s after the netlist.

The testbench holds both resets for eight ``pclk`` cycles, reads ``ID`` and
``BIST_STATUS`` over APB, then starts BIST by writing 1 to ``BIST_CTRL`` and
polls ``BIST_STATUS`` until done (bit 17). It checks that busy (bit 16) was
seen and has cleared, and compares each macro's fail flag with the expected
one. Each macro's row is taken from the final DEF. Six runs follow one
another in one simulation:

* clean: no fault, every flag must be 0;
* stuck2, stuck9, stuck12: bit 0 of one macro's read data (``A_DOUT[0]``)
  forced to 1 by the testbench for the whole run and released after it, so
  that only that macro's flag may be 1;
* inject5, inject13: the block's own injection through ``BIST_CTRL`` bits 8
  and 15 to 12, so that only the named macro's flag may be 1.

Every run took 10,256 ``clk`` cycles from the start write to the end of the
read that returned done. A read of ``BIST_STATUS`` takes 16 cycles and the
read before it returned not done, so done was set between 10,224 and 10,256
cycles after the start write, about 102.5 us at 100 MHz.
The simulation ended with ``BIST PASS 6 runs, every flag as expected``.

.. list-table:: fail flag read back over APB
   :header-rows: 1

   * - macro
     - instance
     - row
     - role
     - clean
     - stuck2
     - stuck9
     - stuck12
     - inject5
     - inject13
   * - 0
     - ``g_sram[0].u_sram.u_macro``
     - north
     - composite bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - ``g_sram[1].u_sram.u_macro``
     - north
     - composite bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 2
     - ``g_sram[2].u_sram.u_macro``
     - north
     - composite bank 0
     - 0
     - **1**
     - 0
     - 0
     - 0
     - 0
   * - 3
     - ``g_sram[3].u_sram.u_macro``
     - north
     - composite bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 4
     - ``g_sram[4].u_sram.u_macro``
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 5
     - ``g_sram[5].u_sram.u_macro``
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - **1**
     - 0
   * - 6
     - ``g_sram[6].u_sram.u_macro``
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 7
     - ``g_sram[7].u_sram.u_macro``
     - north
     - composite bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 8
     - ``g_sram[8].u_sram.u_macro``
     - south
     - local bank 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 9
     - ``g_sram[9].u_sram.u_macro``
     - south
     - local bank 0
     - 0
     - 0
     - **1**
     - 0
     - 0
     - 0
   * - 10
     - ``g_sram[10].u_sram.u_macro``
     - south
     - local bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 11
     - ``g_sram[11].u_sram.u_macro``
     - south
     - local bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 12
     - ``g_sram[12].u_sram.u_macro``
     - south
     - soft bank 0
     - 0
     - 0
     - 0
     - **1**
     - 0
     - 0
   * - 13
     - ``g_sram[13].u_sram.u_macro``
     - south
     - soft bank 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - **1**

``BIST_STATUS`` read ``0x00020000`` after the clean run, and ``0x00020004``,
``0x00020200``, ``0x00021000``, ``0x00020020`` and ``0x00022000`` after the
others. After the last run every stream input had ``tready`` high and
``res_tvalid`` was low.

The testbench was also run on a netlist in which bit 0 of macro 5's BIST
write data is wired to its BIST address bit 0 (``tests/cases/bist_data_cut.tcl``,
applied before the netlist is written; ``make bist-sim-bad``). The clean run
then flagged macro 5 alone (``BIST_STATUS`` ``0x00020020``) and the testbench
failed, as it must. This was run on the layout before the clock-tree change
and was not repeated on the release build.

Not covered: the runs are untimed, so they show the logic and the
connections of the BIST path, not its timing, which the bist mode of sign-off
judges. The forced faults are single stuck-at-1 bits on the read data; other
fault types of March C- were not injected.
