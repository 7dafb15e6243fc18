Seixal-PCC interface
====================

Seixal-PCC (level ``pcc``, top module ``pcc_top``) is seen from outside through
four AXI4-Stream ports on the core clock ``clk``, an APB slave on ``pclk``, two
resets and the test pins. This document gives everything that is visible at the
ports and registers. Internal arithmetic and units are in the specification
(*Seixal-PCC specification*).

Ports
-----

All stream ports follow AXI4-Stream: a beat transfers on a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. Data words are two's
complement, with I in the low half and Q in the high half.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``comp_tdata``
     - in
     - 32
     - north
     - composite sample r[n]: I in [15:0], Q in [31:16]
   * - ``comp_tuser``
     - in
     - 4
     - north
     - frame number, constant within a frame, read at its first beat
   * - ``comp_tvalid``, ``comp_tlast``, ``comp_tready``
     - in, in, out
     - 1
     - north
     - handshake; tlast on sample 4095
   * - ``loc_tdata``
     - in
     - 16
     - north
     - local transmit sample l[n]: I in [7:0], Q in [15:8]
   * - ``loc_tuser``
     - in
     - 4
     - north
     - frame number, as ``comp_tuser``
   * - ``loc_tvalid``, ``loc_tlast``, ``loc_tready``
     - in, in, out
     - 1
     - north
     - handshake; tlast on sample 4095
   * - ``soft_tdata``
     - in
     - 16
     - south
     - soft far-carrier symbol: I in [7:0], Q in [15:8]
   * - ``soft_tuser``
     - in
     - 1
     - south
     - tag of the frame that the soft frame belongs to, read at its last beat
   * - ``soft_tvalid``, ``soft_tlast``, ``soft_tready``
     - in, in, out
     - 1
     - south
     - handshake; tlast on symbol 2047
   * - ``res_tdata``
     - out
     - 24
     - south
     - residual e[n]: I in [11:0], Q in [23:12]
   * - ``res_tuser``
     - out
     - 3
     - south
     - [0] frame tag, [2:1] pass number 0 to 3
   * - ``res_tvalid``, ``res_tlast``, ``res_tready``
     - out, out, in
     - 1
     - south
     - handshake; tlast on sample 4095
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - west
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - west
     - APB completion and error
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 100 MHz
   * - ``pclk``
     - in
     - 1
     - west
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - west
     - reset of the ``clk`` domain, asserted low, asynchronous
   * - ``presetn``
     - in
     - 1
     - west
     - reset of the ``pclk`` domain, asserted low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - west
     - 0 in operation; 1 bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - west
     - scan chains 0 to 8 on ``clk``, chain 9 on ``pclk``

Frames and passes
-----------------

A frame is 4,096 composite samples r[0..4095] with 4,096 local samples
l[0..4095] of the same frame number, and later up to three soft frames of 2,048
symbols. The block holds two composite and two local frame buffers. The *fill*
buffers take the incoming frame while the *work* buffers hold the frame being
processed.

Normal operation of one frame:

1. Composite and local beats are written into the fill buffers. Each input
   takes a beat whenever its fill buffer has room.
2. When both fill buffers hold a complete frame with equal frame numbers and
   no pass is under way, the buffers swap. The new work frame gets the next
   frame tag (0 for the first frame after a reset or a BIST run, then toggling),
   the frame parameters are copied from their shadow registers, and pass 0
   starts at once.
3. Pass 0 estimates the own-carrier channel alone and sends a residual frame
   of 4,096 beats on ``res_`` with ``res_tuser`` = {pass 0, tag}.
4. The decoder returns a soft frame of 2,048 symbols on ``soft_`` with the
   frame's tag in ``soft_tuser``. When its last symbol is stored, no pass is
   under way, the tag equals the work frame's tag, fewer than three
   re-estimation passes have run for this frame, and the composite fill buffer
   still needs more than ``PASS_GUARD`` samples, a re-estimation pass starts.
   It sends another residual frame with the next pass number.

A pass is under way from its start until its last residual beat (``res_tlast``)
has transferred.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

* With ``res_tready`` held high, the residual beats of a pass follow at one a
  cycle (two cycles a beat when LANES is four).
* A re-estimation pass, from its start to the transfer of its last residual
  beat, takes at most 30,000 cycles with ``res_tready`` high and
  ``SOLVE_ITER`` at most 4. A pass starts in the cycle after the last beat of
  its soft frame when no pass is under way. The measured figure is reported by
  the workload run as ``FIGURE pass_cycles`` and is also readable in
  ``LAST_PASS_CYCLES``.
* The block is built with four lanes, which give two re-estimation passes in a
  2 Mbaud frame (102,400 cycles) when the first beat of each soft frame
  follows the last residual beat by at most 9,113 cycles (specification,
  section *Throughput*). A third soft frame of the same frame waits for the
  pass guard and is dropped at the swap.

Input rules
~~~~~~~~~~~

* ``comp_tlast`` and ``loc_tlast`` must be on beat 4095 of a frame and
  ``soft_tlast`` on beat 2047. A tlast on another beat ends the frame early:
  the partial frame is dropped, the error counter of that input increments and
  the next beat starts a new frame. A beat 4095 (2047) without tlast drops the
  frame, increments the error counter, and the input then discards beats up to
  and including the next tlast.
* After ``rst_n`` is released and after a BIST run, each input discards beats
  up to and including its next tlast. Discarded beats are accepted
  (``tready`` high) and have no effect.
* Composite and local frames are paired by frame number. When both fill
  buffers are complete and their numbers differ, the older frame is dropped
  and ``CNT_FRAME_DROP`` increments; the other buffer stays complete and its
  input is held (``tready`` low) until the partner arrives. The older number
  is the one that the other exceeds by 1 to 7 modulo 16; a difference of 8
  drops the composite frame.
* Each input holds one beat in a register ahead of its buffer, and ``tready``
  follows the buffer one cycle late. After the beat that completes a fill
  buffer, or fills the second soft buffer, the input therefore takes one more
  beat and keeps it there, with ``tready`` low, until the buffer has room.
* When both composite and local fill buffers are complete with equal frame
  numbers while a pass is under way, ``CNT_STALL`` increments once for that
  pair; no sample is dropped.
* The soft input has two buffers. A buffer is busy from the first beat of a
  soft frame until the frame is dropped or its pass has ended. A complete soft
  frame that cannot start a pass waits in its buffer. With both buffers busy
  and no frame under way, ``soft_tready`` is low.
* Waiting soft frames start in the order in which they completed. A waiting
  frame is checked only while no pass is under way, no memory test is pending
  and a work frame is present: it is then dropped, and ``CNT_SOFT_DROP``
  increments, if its tag differs from the work frame's tag or three
  re-estimation passes have run for the frame. It is also dropped when the
  buffers swap.

Residual output
~~~~~~~~~~~~~~~

* ``res_tdata`` carries e[n] for n = 0 to 4095 in order. ``res_tvalid`` never
  falls while a beat waits, and ``res_tdata``, ``res_tuser`` and
  ``res_tlast`` hold until it transfers.
* ``res_tready`` low only delays beats. The samples, their order and values do
  not depend on backpressure.
* With ``res_tready`` high, a residual beat leaves the block at most ten
  cycles after the composite read of its sample.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
synchronizer of their own domain (bypassed when ``test_mode`` is 1). ``rst_n``
must be held low for at least four ``pclk`` cycles and four ``clk`` cycles.

While the ``clk`` domain is in reset:

* ``comp_tready``, ``loc_tready`` and ``soft_tready`` are low, and
  ``res_tvalid`` is low.
* An APB access completes at once with ``apb_pslverr`` high and has no effect.
  A read returns 0.
* All registers of the ``clk`` domain return to their reset values. The frame
  buffers become empty and the frame tag restarts.

After ``rst_n`` rises, the inputs accept beats from the third ``clk`` edge (the
fourth where the synchronizer resolves late) and discard them up to their next
tlast. The ``pclk`` side learns of the release after at most four ``pclk``
edges. An APB access that starts before then is answered with
``apb_pslverr`` and has no effect; one that starts later is served normally.
An access that was under way when ``rst_n`` fell may be answered either way.
Whatever its answer, the reset leaves every register at its reset value, so no
write made before or during the reset is visible after it. No access is
applied twice.

While the ``pclk`` domain is in reset, ``apb_pready`` and ``apb_pslverr`` are
low and the stream ports run on. An access that the ``clk`` side has already
taken completes there as issued (the write is applied once, with the address
and data of the access); its response is lost. No other access is applied.
After ``presetn`` is released, the next access is served normally, including
one that starts in the first ``pclk`` cycle.

APB accesses
------------

Every access uses wait states: ``apb_pready`` rises a few ``pclk`` cycles after
the access phase begins, while the request crosses to ``clk`` and back. The
master must keep ``apb_psel`` high until ``apb_pready``. Accesses are applied in
the order the master issues them, one at a time.

* An address that no register occupies, or a write to a read-only register
  other than a counter, completes with ``apb_pslverr`` high and no effect. A
  read returns 0 there.
* An access to a counter restarts it (section *Event counters*).
* ``apb_paddr[1:0]`` is ignored. All of ``apb_paddr[11:2]`` is decoded, so only
  the addresses of the table respond.

Registers
---------

All registers are 32 bits and live in the ``clk`` domain. Unused bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50434302
     - block identifier; [7:0] is the revision, 2 for release 1.1 (1 for
       release 1.0)
   * - 0x004
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] start (write 1; reads 0), [8] inject, [15:12] inject macro (0 to 13;
       14 and 15 inject nowhere)
   * - 0x008
     - ``BIST_STATUS``
     - RO
     - 0
     - [13:0] fail flag of each macro, [16] busy (from the start write,
       pending or running, until done), [17] done
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] pass under way, [2:1] pass number of the current or last pass,
       [3] work frame tag, [4] work frame present, [5] BIST pending or busy,
       [28:16] composite fill count
   * - 0x010
     - ``FREQ``
     - RW, frame
     - 0
     - [23:0] frequency offset F, phase step per sample in units of 2^-24
       turns
   * - 0x014
     - ``RES_SHIFT``
     - RW, frame
     - 0
     - [2:0] residual right shift, 0 to 4; a write above 4 stores 4
   * - 0x018
     - ``DIAG_FLOOR``
     - RW, frame
     - 0x00000400
     - [31:0] smallest diagonal entry, unsigned, that a carrier's solve
       accepts
   * - 0x01C
     - ``PASS_GUARD``
     - RW, frame
     - 0x000004B0
     - [12:0] samples that the composite fill buffer must still need for a
       re-estimation pass to start
   * - 0x020
     - ``SOLVE_ITER``
     - RW, frame
     - 4
     - [3:0] Gauss-Seidel iterations per solve; a write of 0 stores 1
   * - 0x030
     - ``CNT_STALL``
     - RC
     - 0
     - [15:0] frames whose swap waited for a pass
   * - 0x034
     - ``CNT_SOFT_DROP``
     - RC
     - 0
     - [15:0] soft frames dropped
   * - 0x038
     - ``CNT_TLAST``
     - RC
     - 0
     - [7:0] composite, [15:8] local, [23:16] soft framing errors
   * - 0x03C
     - ``CNT_EDGE``
     - RC
     - 0
     - [15:0] cancellation sweeps that found the next frame's first two local
       samples missing
   * - 0x040
     - ``CNT_FRAME_DROP``
     - RC
     - 0
     - [15:0] composite or local frames dropped for a frame number mismatch
   * - 0x044
     - ``CNT_FRAMES``
     - RC
     - 0
     - [15:0] swaps
   * - 0x048
     - ``LAST_PASS_CYCLES``
     - RO
     - 0
     - [15:0] cycles of the last re-estimation pass from its start to its last
       residual beat, saturating
   * - 0x080 to 0x090
     - ``TAP_X0`` to ``TAP_X4``
     - RO
     - 0
     - own-carrier taps h_x[-2] to h_x[2] of the last solve: I in [15:0],
       Q in [31:16]
   * - 0x094 to 0x0A4
     - ``TAP_S0`` to ``TAP_S4``
     - RO
     - 0
     - far-carrier taps h_s[-2] to h_s[2] of the last solve

RC registers are the event counters of the next section. ``TAP_X0`` to
``TAP_S4`` hold the last solve's taps while ``STATUS[0]`` is 0; during a pass
they can show its solve's working values.

Event counters
~~~~~~~~~~~~~~

``CNT_STALL``, ``CNT_SOFT_DROP``, ``CNT_TLAST`` (three fields), ``CNT_EDGE``,
``CNT_FRAME_DROP`` and ``CNT_FRAMES`` count events and saturate at their
largest value. Each access to a counter's address is served by the ``clk`` side
in one ``clk`` cycle, the serving cycle, and restarts the counter there:

* A read returns the count as it stood before the serving cycle, and the
  counter then holds the events of the serving cycle alone (0 or 1, or 0 to 2
  for ``CNT_SOFT_DROP``). A read of ``CNT_TLAST`` restarts its three fields.
* A write discards the count, as in release 1.0, and the counter then holds the
  events of the serving cycle. The write data is ignored.

Across any sequence of normally answered reads of a counter, every event is
returned exactly once, until the counter saturates. Software that polls a
counter reads what accumulated since its previous access. Release 1.0 returned
running totals and was cleared only by a write, which won over an event in its
cycle; ``ID`` tells the two apart by its revision.

A read whose response is lost to ``presetn`` (section *Resets*) has
restarted the counter if its request had already reached the ``clk`` side's
synchronizer when ``presetn`` was asserted, so the ``clk`` side may serve it up
to two ``clk`` cycles later and its count is lost. A read that completes with
``apb_pslverr`` high, because the ``clk`` domain is in reset, reaches no
counter and restarts nothing.

Counter timing
~~~~~~~~~~~~~~

The request of an access reaches the ``clk`` side through a two-flop
synchronizer. When both flops resolve at once, as they do in simulation, the
serving cycle ends at the third rising edge of ``clk`` after the rising edge of
``pclk`` that ends the access's setup phase (the first ``pclk`` edge at which
``apb_psel`` is high). In silicon it can end one edge later. These figures hold
at any ratio and phase of the two clocks. They hold for an access whose setup
phase ends at least four ``pclk`` edges after the edge at which the previous
access completed, and at least five after ``presetn`` rises. An access that
starts sooner is served up to two ``pclk`` cycles later, or four after
``presetn``.

Each event belongs to the ``clk`` cycle that ends a fixed number of rising
edges after its cause. A read served in that cycle leaves the event in the
counter; a read served one cycle later returns it.

.. list-table::
   :header-rows: 1

   * - counter
     - cause
     - edges from the cause
   * - ``CNT_TLAST``
     - the edge that transfers a beat with a misplaced tlast, or a last beat
       without tlast
     - 2
   * - ``CNT_FRAMES``
     - the edge that transfers the beat completing a pair for a swap
     - 2
   * - ``CNT_SOFT_DROP`` (at a swap), ``CNT_FRAME_DROP``, ``CNT_STALL``
     - the edge that transfers the beat that completes the fill buffer
     - 3
   * - ``CNT_EDGE`` (pass 0, frame parameters at reset)
     - the end of the cycle to which the swap's ``CNT_FRAMES`` event belongs
     - 12,569

Frame parameters
~~~~~~~~~~~~~~~~

``FREQ``, ``RES_SHIFT``, ``DIAG_FLOOR``, ``PASS_GUARD`` and ``SOLVE_ITER`` are
frame parameters. A write goes to a shadow register, which a read returns. The
block uses an active copy, which takes the shadow value at each swap, so every
pass of a frame uses the values that stood at its swap. After a reset the
active copies hold the reset values.

Where requests meet
~~~~~~~~~~~~~~~~~~~

In the table, edges are rising edges of ``clk``. Ec is the edge that transfers
the beat completing a pair of fill buffers for a swap, and an access is served
at the edge that ends its serving cycle (section *Counter timing*).

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write to a frame parameter near a swap
     - served at Ec + 1 or earlier, the swap copies the new value; served at
       Ec + 2 or later, the swap copies the value before the write and the new
       value waits for the next swap
   * - a read of a counter in a cycle where it counts
     - the read returns the count before that cycle; the counter then holds
       that cycle's events
   * - a write to a counter in a cycle where it counts
     - the count before that cycle is discarded; the counter then holds that
       cycle's events
   * - ``presetn`` while a counter read is under way, after its request has
       reached the ``clk`` side's synchronizer
     - the ``clk`` side still serves the read, so the counter restarts and the
       read's count is lost
   * - a counter read completed with ``apb_pslverr`` while ``rst_n`` is asserted
     - no counter restarts
   * - a ``BIST_CTRL`` start while BIST is pending or busy
     - ignored
   * - a BIST start while a pass is under way or a residual frame is being sent
     - BIST waits until the pass has ended; meanwhile no pass starts and no
       swap happens
   * - a ``BIST_CTRL`` start near a swap
     - served at Ec + 1 or later, the swap goes first and BIST waits for
       pass 0 to end; served at Ec or earlier, BIST goes first
   * - a ``BIST_CTRL`` start near the last beat of a soft frame whose pass
       can start
     - served at the edge after that beat or later, the frame's pass goes
       first and BIST waits for it to end; served at the edge of that beat or
       earlier, BIST goes first
   * - BIST starting with complete fill buffers or waiting soft frames
     - they are cleared with the rest of the frame state; waiting soft frames
       are counted in ``CNT_SOFT_DROP``
   * - a soft frame whose last beat transfers at Ec + 1 or earlier
     - it belongs to the old frame, and is dropped at the swap if it is still
       waiting
   * - a soft frame whose pass would start while the fill buffer needs no more
       than ``PASS_GUARD`` samples
     - it waits; if the swap comes first it is dropped
   * - ``rst_n`` during an APB access
     - see *Resets*
   * - ``presetn`` during an APB access
     - see *Resets*
   * - backpressure on ``res_`` during a cancellation sweep
     - the sweep slows; no sample is lost, repeated or misaligned

Memory test
-----------

Writing ``BIST_CTRL`` with bit 0 set starts a memory test of all fourteen
macros in parallel, after any pass under way has ended. While it runs,
``STATUS[5]`` and ``BIST_STATUS[16]`` are 1, every stream input has ``tready``
low and ``res_tvalid`` is low. The test is March C- with solid backgrounds,
10 operations per word and one access a cycle, so 10,240 cycles at 100 MHz.
At the end ``BIST_STATUS[17]`` (done) is 1 and bits [13:0] show a failing
macro each. The start write clears done and the fail flags and sets busy.
Afterwards the frame buffers are empty, the frame tag restarts and every input
discards beats up to its next tlast, starting with a beat that waited in its
register. The test leaves ``TAP_*``, ``LAST_PASS_CYCLES`` and ``STATUS[2:1]``
as they were; ``STATUS[28:16]`` holds during the test and is 0 after it.

The block takes the start at the second ``clk`` edge after the write is
applied or, when a pass is under way, at the second edge after the transfer of
the pass's last residual beat. From that edge (edge 0) the test runs to a fixed
count of ``clk`` edges that depends neither on the data nor on the inputs:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - the start is taken; ``tready`` is low on every input after this edge; a
       beat taken at this edge, or one held in an input register, waits there
       until the end of the test
   * - 1
     - a beat taken from an input at the edge before edge 0 reaches its macro;
       no functional access follows
   * - 10
     - first access of the test, after ten cycles of set-up that include a
       drain of four cycles, which waits on no condition
   * - 10,249
     - last of the 10,240 accesses
   * - 10,253
     - done is set, busy clears and every input is released

An input that was ready before the start therefore holds ``tready`` low for
exactly 10,253 cycles.

The test uses the inject fields that ``BIST_CTRL`` holds after edge 4: with
[8] set, bit 0 of every word written into the macro numbered in [15:12] is
inverted, so that exactly that macro's fail flag is set. Macros 0 to 3 are
composite bank 0, 4 to 7 composite bank 1, 8 and 9 local bank 0, 10 and 11
local bank 1, 12 soft bank 0 and 13 soft bank 1.
