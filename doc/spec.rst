Seixal-PCC specification
========================

Seixal-PCC is the paired-carrier canceller of a satellite terminal modem. The
modem's own carrier and the far station's carrier share one transponder
channel. For each frame of 2,048 symbols at two samples per symbol (4,096
samples), the block subtracts a replica of its own returned carrier from the
composite signal and streams the residual to the LDPC decoder. Each time the
decoder returns soft far-carrier symbols, the block estimates both carriers'
channels jointly by least squares and cancels again.

The block is one flat level, ``pcc``, with top module ``pcc_top``, in IHP
SG13G2 at 100 MHz. It holds fourteen ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
macros and about 31,000 standard cells. What is seen at its ports and
registers is given in *Seixal-PCC interface*; this document defines the
arithmetic, the units and the implementation.

Signal processing
-----------------

Let r[n] be the composite sample, l[n] the local transmit sample, x[n] the
local sample after the frequency-offset rotator and s[n] the soft symbols
interpolated to the sample rate, for n = 0 to 4095. Each carrier has five
half-symbol taps at lags k = -2 to 2.

::

    y[n] = sum over k of h_x[k] x[n-k]         replica
    e[n] = r[n] - y[n]                         residual
    r_ab[d] = sum over n of a[n-d] b*[n]       correlation

Correlations count samples inside the frame only: a[m] and b[m] are taken as 0
for m outside 0 to 4095. The replica uses the own carrier's true neighbours at
the frame edges (section *Frame edges*).

Word formats
~~~~~~~~~~~~

Every quantity is a complex pair of two's complement integers, I and Q.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits, I and Q each
     - note
   * - r[n] at the port
     - 16
     -
   * - l[n] and soft symbols at the port
     - 8
     -
   * - x[n], s[n]
     - 12
     -
   * - taps h_x, h_s
     - 16
     - 10 fractional bits (a tap of 1.0 is 1024)
   * - lane product
     - 29
     -
   * - accumulator
     - 41
     - a full-scale frame sums to 2^39
   * - e[n] at the port
     - 12
     - after a right shift of 0 to 4, rounded and saturated

In the formulas below, ``a >> b`` is an arithmetic shift right (rounding toward
minus infinity), ``rnd(v, b)`` is ``(v + 2^(b-1)) >> b`` for b > 0 and v for
b = 0, and ``sat(v, w)`` clamps v to the range of a w-bit signed number.
Complex operations apply to I and Q separately unless a product is meant.

Rotator
~~~~~~~

The phase of sample n is ``phase(n) = (n * F) mod 2^24``, where F is the active
``FREQ`` value taken as unsigned and n runs from -2 to 4097. The table index is
``p = phase(n) >> 14`` (ten bits) and the table entries are

::

    C(p) = round(2047 * cos(2 * pi * p / 1024))
    S(p) = round(2047 * sin(2 * pi * p / 1024))

rounded half away from zero. Then

::

    x_I[n] = sat(rnd(l_I * C - l_Q * S, 8), 12)
    x_Q[n] = sat(rnd(l_I * S + l_Q * C, 8), 12)

The saturation never acts, but it is part of the definition. A local sample
has a magnitude of at most 128 times the square root of 2 and the pair
(C(p), S(p)) one of at most 2047.54, so no product sum exceeds 370,643 in
magnitude and no output exceeds 1,448. The four extreme local samples reach
exactly 1,448. A fault in either limit of the saturation is therefore
invisible at every output, and the mutant that inverts bit 9 of the negative
limit is equivalent. ``make prove-mutants`` proves it so against the RTL.

Interpolator
~~~~~~~~~~~~

The soft symbols q[m], m = 0 to 2047, are placed at even samples: u[2m] = q[m],
u[odd] = 0, and u is 0 outside the frame. A root-raised-cosine filter of
roll-off 0.25 and 17 taps at two samples per symbol gives

::

    s[n] = sat(rnd(sum for t = -8 to 8 of g[t] * u[n - t], 10), 12)

with the constant coefficients g[t], t = -8 to 8 (g[t] = g[-t]):

.. list-table::
   :header-rows: 1

   * - t
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - g[t]
     - 8192
     - 4768
     - -493
     - -1306
     - 407
     - 501
     - -288
     - -140
     - 163

They are the root-raised-cosine pulse sampled at half-symbol steps, scaled to
8192 at its peak and rounded. An even sample uses the nine even taps and an odd
sample the eight odd taps; the largest output magnitude is 1,676.

Correlations
~~~~~~~~~~~~

The 29 correlations and their index in the correlation store:

.. list-table::
   :header-rows: 1

   * - index
     - quantity
     - definition
     - pass
   * - 0 to 4
     - p_x[k], k = -2 to 2
     - sum of r[n] x*[n-k]
     - 0
   * - 5 to 9
     - r_xx[d], d = 0 to 4
     - sum of x[n-d] x*[n]
     - 0
   * - 10 to 14
     - p_s[k], k = -2 to 2
     - sum of r[n] s*[n-k]
     - 1 to 3
   * - 15 to 19
     - r_ss[d], d = 0 to 4
     - sum of s[n-d] s*[n]
     - 1 to 3
   * - 20 to 28
     - r_xs[d], d = -4 to 4
     - sum of x[n-d] s*[n]
     - 1 to 3

Each is an exact sum of products a * conj(b) in 41-bit accumulators. Those of
x and r alone are computed in pass 0 and kept for the frame.

Normal equations
~~~~~~~~~~~~~~~~

The unknowns are numbered i = 0 to 9: h_x[-2..2], then h_s[-2..2]. Write
k(i) for the lag of unknown i. The matrix R and the vector p are taken from
the store; conj negates Q.

.. list-table::
   :header-rows: 1

   * - block
     - R[i][j]
   * - x row, x column
     - r_xx[k(j) - k(i)], conj where the lag is negative (r_xx[-d] = conj r_xx[d])
   * - x row, s column
     - conj r_xs[k(i) - k(j)]
   * - s row, x column
     - r_xs[k(j) - k(i)]
   * - s row, s column
     - r_ss[k(j) - k(i)], conj where the lag is negative

and p[i] is p_x[k(i)] or p_s[k(i)].

Solver
~~~~~~

The solver works in block floating point. Every step below is exact integer
arithmetic, and the reference model repeats it bit for bit.

1. A carrier is a candidate when its diagonal (r_xx[0] or r_ss[0], I part)
   is at least max(``DIAG_FLOOR``, 1). Pass 0 considers the own carrier only;
   passes 1 to 3 both. With no candidate the solve ends with all taps 0.
2. D is the largest candidate diagonal and L its bit length. The shift is
   S = max(0, L - 21). A candidate whose shifted diagonal (diagonal >> S) is
   below 2^10 is dropped, so a carrier more than about 2^11 times weaker than
   the other never reaches the reciprocal with a zero or coarse divisor. The
   remaining candidates are the active carriers. An inactive carrier's taps are
   0 for this solve and its rows are skipped.
3. Every stored correlation that the solve uses becomes
   ``c~ = sat(c >> S, 22)`` with the symmetric range -(2^21 - 1) to 2^21 - 1,
   I and Q separately; conj is then applied by negating Q of c~. p becomes
   ``p~ = sat(p >> S, 26)``, clamped likewise to -(2^25 - 1) to 2^25 - 1.
4. Start values: pass 0 starts from all taps 0. Pass 1 starts h_x from the
   taps of the frame's previous solve and h_s from 0. Passes 2 and 3 start
   from the previous solve's taps. An inactive carrier's taps start at 0.
5. ``SOLVE_ITER`` iterations follow. Each updates the active unknowns in
   increasing i:

   ::

       acc_i = (p~[i] << 10) - sum over active j != i of R~[i][j] * h[j]
       z     = the left shift that brings d = R~[i][i] (I part) into 2^20 to 2^21 - 1
       q     = floor(2^40 / (d << z))
       h[i]  = sat(rnd(acc_i * q, 40 - z), 16)          I and Q

   R~[i][j] * h[j] is a complex product, exact. h[j] is the newest value
   (Gauss-Seidel).

The taps of the last solve are visible in ``TAP_X0`` to ``TAP_S4``.

The correlation store keeps each part (I or Q) of a correlation as a mantissa
and the right shift that produced it. The shift is the smallest that brings the
value into 22 bits (26 for p), taken from the value's two's complement width:
the width less 22 (or 26), or 0 where the width is at most 22 (or 26). Step 3
shifts the mantissa on by S less the stored shift, which gives exactly c >> S
because arithmetic right shifts compose. Where the stored shift exceeds S,
c >> S lies outside the clamp's range and the clamp's limit is taken directly.
That happens only for p, because no entry of R exceeds the largest candidate
diagonal. The width acts only through its comparison with 22 and 26,
so a change to the width of a value narrower than 22 bits changes no output.
The mutant that forces the width of the I part to at least 4 bits is
equivalent for this reason, which ``make prove-mutants`` proves against the
RTL.

When every candidate diagonal is below 2^21 the solve runs unscaled (S = 0),
and a composite near full scale clamps p~. A small diagonal also gives a large
z, and ``acc_i`` shifted left by z can leave 38 bits. The implementation clamps
it to 38 bits before the multiply by q, which gives the same tap as the
formula: q is at least 2^19, so either product lies beyond the 16-bit range
after the shift by 40 and the tap saturates.

Replica and residual
~~~~~~~~~~~~~~~~~~~~

::

    y[n]    = rnd(sum for k = -2 to 2 of h_x[k] * x[n-k], 10)       complex product, I and Q
    e[n]    = r[n] - y[n]
    out[n]  = sat(rnd(e[n], RES_SHIFT), 12)

Frame edges
~~~~~~~~~~~

The own carrier is continuous, so the replica's x[-2], x[-1], x[4096] and
x[4097] are true neighbours, rotated with the frame's own phase(n):

* l[-2] and l[-1] are the last two local samples of the previous work frame.
  After a reset or a BIST run, until the first swap after it, they are 0.
* l[4096] and l[4097] are the first two samples of the local fill buffer when
  the cancellation sweep starts. Where the fill buffer holds fewer than two
  samples then, the missing ones are 0 and ``CNT_EDGE`` increments once.

Correlations never use samples outside the frame.

Passes and sweeps
-----------------

A sweep reads the work frame once, one sample a cycle, and advances the
rotator, the interpolator and the operand delay lines. Each lane computes one
correlation in a correlation sweep, or one tap product in a cancellation
sweep.

.. list-table::
   :header-rows: 1

   * - pass
     - correlations
     - sweeps at LANES lanes
     - solve
   * - 0
     - 10 (indices 0 to 9)
     - ceil(10 / LANES), then one cancellation sweep
     - own carrier, 5 unknowns
   * - 1 to 3
     - 19 (indices 10 to 28)
     - ceil(19 / LANES), then one cancellation sweep
     - joint, 10 unknowns, warm start

A cancellation sweep needs five tap products a sample, so with four lanes it
takes two cycles a sample. The sequencer gathers the accumulators after each
correlation sweep through a registered chain along the lanes and writes them
into the solver's store.

Throughput
~~~~~~~~~~

A pass is counted from its start to the transfer of its last residual beat,
with ``res_tready`` high. A re-estimation pass takes

::

    P = ceil(19 / LANES) * (4096 + o) + c * 4096 + o + T

cycles, where o is the pipeline fill of a sweep, c = ceil(5 / LANES) and T the
solve, which grows with ``SOLVE_ITER``. Pass 0 takes
``P0 = ceil(10 / LANES) * (4096 + o) + c * 4096 + o + T0``. The
specification's bound is P of at most 30,000 cycles, which this design meets
for every LANES from 4 to 8 with ``SOLVE_ITER`` at most 4.

A frame lasts 102,400 cycles at 2 Mbaud. Three re-estimation passes fit a frame
when

::

    P0 + 3 * (2048 + D + P) <= 102,400

where D is the decoder's turnaround, from the last residual beat of a pass to
the first soft beat of the next soft frame. Even with D = 0 this needs
P0 + 3P of at most 96,256 cycles, so three passes are reachable only with five
or more lanes. A pass must also start while the composite fill buffer still
needs more than ``PASS_GUARD`` samples, so its soft frame's last beat must
transfer before the next frame's (4096 - ``PASS_GUARD``)th composite sample.

.. list-table::
   :header-rows: 1

   * - LANES
     - P0
     - P
     - passes a frame
     - decoder turnaround budget D
   * - 4
     - 20,791
     - 29,285
     - 2
     - 9,113 (second pass before the guard closes, with the swap at the
       frame's last composite sample)
   * - 5
     - 12,590
     - 21,084
     - 3
     - 3,832 (third pass before the guard closes)

The figures are cycle counts of the RTL with ``res_tready`` high,
``SOLVE_ITER`` at 4 and both carriers active; a solve with a carrier inactive
is shorter. The block is built with LANES = 4 (section *Size*), so a frame gets
two re-estimation passes and the pass bound of 30,000 cycles holds with 715
cycles to spare. A frame gets at most three re-estimation passes.

``PASS_GUARD`` resets to 1,200 samples, which at the 2 Mbaud rate (one sample
every 25 cycles) is 30,000 cycles, the longest pass. A pass that starts with
more than that still to arrive ends before the fill buffer completes, so the
swap does not wait.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - stream inputs
     - ``pcc_axis_in``
     - input register on ``comp_``, ``loc_`` and ``soft_``, with ``tready``
       from the registered frame state
   * - frame buffers
     - ``pcc_frame_ctrl``, ``pcc_sram``
     - bank roles, write packing, read addressing, frame tags, frame numbers
   * - rotator
     - ``pcc_rotator``, ``pcc_sincos``
     - phase accumulator, sine and cosine table, complex multiply
   * - interpolator
     - ``pcc_interp``
     - two polyphase branches with constant coefficients
   * - operand hub
     - ``pcc_operand_hub``
     - delay lines of x, s and r, operand select for each lane, replica adder
       tree
   * - lanes
     - ``pcc_lane``, LANES copies
     - complex multiply in two stages, accumulate in one cycle
   * - sequencer
     - ``pcc_sequencer``
     - pass and sweep schedule, gather, swap, pass guard
   * - solver
     - ``pcc_solver``, ``pcc_recip``
     - correlation store, block floating point, Gauss-Seidel, reciprocal
   * - residual
     - ``pcc_residual``
     - align, subtract, shift, round, saturate, output buffer, ``res_`` stream
   * - registers
     - ``pcc_apb_bridge``, ``pcc_regs``
     - APB slave in ``pclk``, four-phase handshake to ``clk``, registers
   * - memory test
     - ``pcc_bist_ctrl``, ``pcc_bist_collar``
     - March C- on all macros in parallel, compare and fail flag at each macro
   * - wrappers
     - ``pcc_sram``, ``pcc_clock_gate``, ``pcc_sync``, ``pcc_reset_sync``
     - macro, ``sg13g2_slgcp_1``, two-flop synchronizer, reset synchronizer

LANES is a parameter of ``pcc_top`` from 4 to 8, set from the first synthesis
to bring the cell count nearest 31,000.

Size
~~~~

The first synthesis counted logic cells (buffers and ties aside) by unit. The
plan's estimate of about 31,000 cells at five lanes was too low by about half,
mainly in the solver, whose correlation store, four multipliers and tap
registers need about 18,000 cells, and in the operand hub, interpolator and
residual buffer. The count at each LANES tried:

.. list-table::
   :header-rows: 1

   * - LANES
     - logic cells
     - lanes
     - solver
   * - 5
     - 61,726
     - 21,023
     - 18,448
   * - 4
     - 57,364
     - 16,686
     - 18,653

Four lanes, the smallest count allowed, is nearest 31,000, so LANES = 4. The
solver is kept at one complex multiply-accumulate a cycle, because a slower
solver would push the four-lane pass past 30,000 cycles.
Release 2.0, synthesized with every module's borders kept and with the bank
gates of *Power*, counts 54,180 logic cells at four lanes.

Unit boundaries
~~~~~~~~~~~~~~~

The ports below are the contracts between units. Every unit clocked by a gated
clock receives it from its own ``pcc_clock_gate`` in ``pcc_top``. A unit with
bank gates (*Power*) also receives the free ``clk`` as ``root_clk``, its unit
gate's enable as ``unit_en`` and ``scan_en``; these three are left out of the
tables below.

``pcc_lane``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated lane clock, synchronized reset
   * - ``in_valid``
     - in
     - 1
     - an operand beat
   * - ``in_first``
     - in
     - 1
     - the beat starts a new sum: the accumulator loads its product
   * - ``in_conj``
     - in
     - 1
     - 1: product a * conj(b); 0: a * b
   * - ``in_a_re``, ``in_a_im``
     - in
     - 16
     - operand a (r, or x or s sign-extended, or a tap)
   * - ``in_b_re``, ``in_b_im``
     - in
     - 12
     - operand b (x or s)
   * - ``prod_valid``, ``prod_re``, ``prod_im``
     - out
     - 1, 29
     - the product register
   * - ``acc_re``, ``acc_im``
     - out
     - 41
     - the accumulator
   * - ``gather_load``, ``gather_shift``
     - in
     - 1
     - load the gather register from the accumulator, or from the previous
       lane
   * - ``gather_in_re``, ``gather_in_im``
     - in
     - 41
     - previous lane's gather register
   * - ``gather_out_re``, ``gather_out_im``
     - out
     - 41
     - this lane's gather register

A beat on the inputs at edge k is in the lane's input register after edge k,
in the partial-product registers after k+1, in the product register after k+2
and in the accumulator after k+3. The accumulate, from the product register
through the adder and the load select, is one cycle.

``pcc_solver``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated solver clock, synchronized reset
   * - ``corr_wr``, ``corr_index``
     - in
     - 1, 5
     - write one correlation into the store (index as in *Correlations*)
   * - ``corr_re``, ``corr_im``
     - in
     - 41
     - the correlation
   * - ``start``
     - in
     - 1
     - one-cycle pulse that starts a solve
   * - ``pass``
     - in
     - 2
     - 0: own carrier alone from 0; 1: joint, h_s from 0; 2 and 3: joint, warm
   * - ``iterations``
     - in
     - 4
     - 1 to 15
   * - ``floor``
     - in
     - 32
     - ``DIAG_FLOOR``
   * - ``busy``, ``done``
     - out
     - 1
     - busy from start to done; done is a one-cycle pulse
   * - ``taps_re``, ``taps_im``
     - out
     - 160
     - tap i in bits [16i+15:16i], i as in *Solver*; they change only while
       busy and are 0 after reset

``pcc_sram``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - free-running ``clk``, synchronized reset
   * - ``men``, ``wen``, ``ren``, ``addr``, ``din``
     - in
     - 1, 1, 1, 10, 32
     - functional access, sampled by the macro at the edge
   * - ``dout``
     - out
     - 32
     - read data, registered at the macro's pin edge: a read at edge k gives
       its word on ``dout`` after edge k+1
   * - ``bist_cmd``
     - in
     - 16
     - broadcast from ``pcc_bist_ctrl``; its fields are private to the memory
       test
   * - ``bist_inject``
     - in
     - 1
     - invert bit 0 of every BIST write into this macro
   * - ``bist_fail``
     - out
     - 1
     - sticky fail flag of this macro's collar

``pcc_sram`` holds the macro, its read register and its ``pcc_bist_collar``.
``A_DLY`` is tied to 1 and the byte masks to all ones.

``pcc_bist_ctrl``: ``clk``, ``rst_n``, ``start`` (pulse, ignored while busy),
``inject``, ``inject_macro[3:0]``, outputs ``busy``, ``done`` (held until the
next start), ``fail[13:0]``, ``bist_cmd[15:0]`` and ``bist_inject[13:0]``, and
input ``sram_fail[13:0]``.

``pcc_regs`` faces the core with the active frame parameters (``freq[23:0]``,
``res_shift[2:0]``, ``diag_floor[31:0]``, ``pass_guard[12:0]``,
``solve_iter[3:0]``), the BIST controls (``bist_start`` pulse, ``bist_inject``,
``bist_inject_macro[3:0]``), and takes ``frame_swap`` (pulse), the status
fields of ``STATUS``, the counter events (``ev_stall``, ``ev_soft_drop[1:0]``
as a count of 0 to 2, ``ev_tlast_comp``, ``ev_tlast_loc``, ``ev_tlast_soft``,
``ev_edge``, ``ev_frame_drop``, ``ev_swap``), ``last_pass_cycles[15:0]``, the
solver's taps and the BIST status. On the APB side it takes one access a cycle
from ``pcc_apb_bridge`` (``reg_req``, ``reg_write``, ``reg_addr[11:0]``,
``reg_wdata[31:0]``) and answers in the same cycle (``reg_rdata[31:0]``,
``reg_err``).

``pcc_clock_gate``: ``clk``, ``en``, ``test_en`` (``scan_en``), ``gclk``.
``pcc_sync``: ``clk``, ``rst_n``, ``d``, ``q``, one bit, two flip-flops.
``pcc_reset_sync``: ``clk``, ``rst_n`` (asynchronous in), ``test_mode``,
``rst_n_out``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - layout
   * - composite
     - 2 banks of 4
     - one sample a word, sample n in macro n[11:10] at address n[9:0]
   * - local transmit
     - 2 banks of 2
     - two samples a word: word m holds l[2m] in [15:0] and l[2m+1] in
       [31:16]; word m in macro m[10] at address m[9:0]
   * - soft symbols
     - 2 banks of 1
     - word m holds q[2m] in [15:0] and q[2m+1] in [31:16]

Read data is registered at the macro's pin edge with no logic ahead of the
register. The slow-corner clock-to-output of the macro is 7.25 to 7.55 ns (kit
Liberty), so after 5% derate and 0.3 ns uncertainty about 1.5 ns remain for the
wire, the skew and the setup. ``A_DLY`` is tied to 1. ``A_BIST_EN`` changes
only with no access in the cycle before and after it.

Residual path
~~~~~~~~~~~~~

The replica path (local read, rotator, hub, lane multiply, adder tree) is
longer than the composite path (read to subtractor). A cancellation sweep
therefore decides issue once for each sample, at its local read, and only when
the residual output buffer has a free entry reserved for it. The composite
read of the same sample follows a fixed number of cycles later, and the
rotator and delay lines advance once for each issued sample. Backpressure stops
issue and never stalls the pipeline. From the composite read to ``res_tdata``
is at most ten cycles with ``res_tready`` high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 10 ns, 40 ns in shift
     - everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 20 ns, 40 ns in shift
     - APB slave, asynchronous to ``clk``

Uncertainty is 300 ps for setup and 50 ps for hold on every clock in every
mode. The slow corner is slow_1p08V_125C with 5% OCV, and hold is also met at
fast_1p32V_m40C.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``test_mode``
     - ``scan_en``
     - macros on BIST port
   * - func
     - 10 ns
     - 20 ns
     - 0
     - 0
     - 0
   * - bist
     - 10 ns
     - 20 ns
     - 0
     - 0
     - 1
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - timed input
     - free

In shift mode ``scan_en`` is an ordinary input timed against the 40 ns clocks,
so that its tree gets setup and hold repair.

APB crossing
~~~~~~~~~~~~

The APB slave in ``pclk`` passes each access to the ``clk`` side by a
four-phase handshake of two levels, request and acknowledge, each through a
``pcc_sync``. The crossing needs ``clk`` to be at least 1.5 times as fast as ``pclk``
(three ``clk`` periods within two ``pclk`` periods), so that after a ``presetn``
the ``clk`` side finishes a request already in its synchronizer before the
``pclk`` side samples the acknowledge again. At 10 and 20 ns this holds with
about 10 ns to spare. The address, data and direction registers of the request are not
reset by ``presetn`` and load only when a new request starts, so they are
stable whenever the request level is high on the ``clk`` side.

The ``clk`` domain's reset reaches the ``pclk`` side through a synchronizer that
``rst_n`` sets asynchronously, followed by two more ``pclk`` flip-flops that
``rst_n`` does not reset. Only their output is used, so every ``pclk`` register
sees the ``clk`` reset change at one edge. The ``pclk`` side starts a request
only when the synchronized acknowledge is low and the ``clk`` domain is out of
reset, and drops a pending request with an error response when it sees the
``clk`` domain in reset. After its own reset the ``clk`` side serves no request
until it has seen the request low. The response data register is reset by
``presetn`` only.

Event counters
--------------

The event counters changed after RTL freeze, in release 1.1. In release 1.0 a
counter was cleared only by a write, and a write won over an event in its own
cycle, so software that read a counter and then wrote it to clear it lost
every event that came between the read and the write. In release 1.1 a read
restarts the counter, so no event is lost between normally answered reads
(*Seixal-PCC interface*, section *Event counters*). ``ID`` reads 0x50434302,
revision 2.

``pcc_regs`` gives each counter a restart term, ``reg_req`` with the decode of
the counter's address, which is high for a read or a write in the one ``clk``
cycle where the bridge serves the access. In that cycle ``reg_rdata`` still
shows the count before the cycle, and the bridge's response register takes it,
while the counter loads the cycle's increment (``ev_*``) in place of its sum.
In every other cycle the counter adds the increment and saturates, as before.
A write restarts the counter in the same way, so the events of its cycle are
kept; its data is ignored.

Release 1.1 was made in metal and vias only, on the routed and filled
database of release 1.0, with the spare groups that *Seixal-PCC integration
notes*, section *Metal-only changes*, describes. In the release 1.0 netlist
each counter's clear was the write strobe (``reg_req`` and ``reg_write``)
gated by the counter's decode, so the change moved those gates from the write
strobe to the request strobe, put a multiplexer from a spare group ahead of
each counter's low bits to load the increment, and changed two bits of the
``ID`` read term. Release 2.0 builds the same RTL anew, and its spare groups
also hold flip-flops.

Test
----

Every flip-flop, the spare flip-flops of *Seixal-PCC integration notes*,
section *Metal-only changes*, included, is a scan flip-flop
(``sg13g2_sdfrbp_1``, or ``sg13g2_sdfrbp_2`` where repair sizes it up) on one
of ten chains,
nine on ``clk`` and one on ``pclk``, with ports ``scan_in[9:0]`` and
``scan_out[9:0]``. The scan ports are declared in the RTL, with ``scan_out``
tied low there; scan is inserted after the floorplan and stitched by location
after global placement. No chain ends on the first stage of a synchronizer.
Clock gates are ``sg13g2_slgcp_1`` behind ``pcc_clock_gate``, with the test
enable driven by ``scan_en``.

BIST runs March C- on all fourteen macros at once, through their BIST ports.
The controller broadcasts the address, operation and background along the
channel, and each macro's collar drives its BIST port and compares the read
data.

The hand-over from the frame control to the memory test takes a fixed number of
cycles, counted from the edge that takes the start (edge 0 in *Seixal-PCC
interface*, section *Memory test*). At edge 0 the frame control holds every
input. A beat that transferred at a port at the edge before is written into its
macro at edge 1, and one that transferred at edge 0 stays in its input
register. No read is outstanding, because the start waits for the end of any
pass, so the functional ports are idle from edge 2. The drain that follows is
four cycles long and waits on no condition. At edge 4 it starts
``pcc_bist_ctrl``, which takes the start at edge 5 and spends one cycle each on
clearing the fail flags and entering the test. The broadcast register and each
collar's command register delay every command by two cycles, so ``A_BIST_EN``
rises after edge 8 and the first access, a write of 0 at address 0, is sampled
at edge 10. After the last access at edge 10,249 the controller waits for the
check of the last read and sets done at edge 10,252. The frame control leaves
its pending state and releases the inputs at the next edge.

Power
-----

The block's power is set by the workload window of *Throughput*: one
re-estimation pass with the next frame arriving. Three rules keep it low.
Each SRAM word is read once for the samples that it holds. A register bank is
clocked only at the edges where its next value can differ from its present
one. An idle datapath holds its operands rather than taking zeros.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``pcc_clock_gate`` around ``sg13g2_slgcp_1``, and every
gate takes ``clk`` or ``pclk`` straight from the clock tree, so the path from
a clock port to any register passes at most one gate. A unit in ``pcc_top``
has its unit gate, open while the unit has work and while the core is in
reset. A register bank inside a unit that is idle for much of the window has
a bank gate of its own, fed by the free ``clk`` (``root_clk`` at the unit's
ports), whose enable is the bank's enable and the unit gate's enable
(``unit_en``). A bank gate replaces the bank's hold select. Where a bank
loads from more than one source, the data select stays.

The cell latches its enable while its clock is low, so every enable is formed
from registers, or from input ports for the stream inputs, in the cycle
before the edge that it lets through. The test enable of every gate is
``scan_en``, which opens it in shift. Every bank gate is open while the
core's reset is asserted, as the unit gates are. A bank with an asynchronous
reset then also sees a clock edge, and a bank without one loads from its
reset sources, so no enable that reads it is unknown when the reset ends. The
one exception is the APB response register, whose gate opens only on a served
access: it has no reset, so that ``pclk`` can still take a response after a
``clk`` reset that follows the acknowledge. ``pclk`` has no gate: its
88 registers draw about 0.07 mW at the workload, and a gate on them would move
the bus clock's insertion delay by about 0.26 ns.

Memory reads
~~~~~~~~~~~~

A local word holds two samples and is read at its even sample; the odd sample
comes from the side register, which still holds the word. A soft word holds
two symbols and serves four steps, so it is read at the first of them. A
composite word holds one sample and is read once for it. A macro is selected
(``A_MEN`` high) only for a write or for the read of a word that no register
holds. A side register loads only in the cycle after its read, when the
macro's read register holds the new word.

A sweep reads only the stores whose samples it uses. With its correlations
taken LANES at a time in the order of *Correlations*, the composite store is
read in cancellation sweeps and in correlation sweeps that hold a p_x or p_s
correlation, the local store in every sweep but the soft correlation sweeps
made only of p_s and r_ss, and the soft store only in soft correlation
sweeps. With four lanes this leaves out the composite reads of sweep 2 of
pass 0 and of sweeps 2 to 4 of a re-estimation pass, and the local reads of
sweeps 0 and 1 of a re-estimation pass. The rotator and the interpolator
receive valid samples only in the sweeps that use them, and hold their state
in the others. The edge words keep their own registers: the first local word
of the next frame is read once from the fill bank at the start of the
cancellation sweep, and the last word of the work frame is copied from the
side register when its samples pass.

``A_DOUT`` holds the last word read until the next read, on either port. The
read register in ``pcc_sram`` therefore loads only in the cycle after a read,
through ``u_read_gate``. A flip-flop on the free clock records a read sampled
by the macro at an edge, on the port that ``A_BIST_EN`` selects, and opens the
gate for the next edge. After the first read the register holds the same word
at every edge as one that loads every cycle. Before it the register holds its
reset value, and every consumer (the side registers, the composite select and
the collar's compare) samples it only in the cycle after a read. The 18
registers of each ``pcc_bist_collar`` sit behind ``u_collar_gate``, open while
``pcc_bist_ctrl`` is busy, from the edge after it takes the start to the edge
at which it sets done. That covers the clear of the fail flags, the march and
the check of the last read, and the fail flag holds its value while the gate
is closed.

Held operands
~~~~~~~~~~~~~

A lane's operand register loads only on a beat (``in_valid``), and the hub's
operand register for that lane only on the lane's beat, so an idle lane and
the long wires to it hold their last operands and its three multipliers stay
still. In a cancellation sweep with four lanes, lanes 1 to 3 carry a beat on
every other cycle. The partial-product and product registers follow the beat
on ``op_valid`` and ``pp_valid``.

The accumulator loads only correlation products (``prod_valid`` with
``prod_conj``), because the cancellation sweep's products are never gathered.
Its enable is registered, and the accumulate loop from the product register
through the adder and the load select into the accumulator keeps its single
cycle. No isolation gate is placed in that loop. The replica adder tree takes
the lane products only for cancellation beats, so correlation products never
toggle its adders.

The hub's x delay line shifts only in sweeps that read x and its s line only
in re-estimation correlation sweeps; the ten fill steps of a sweep replace
every entry of a line before its first beat. The step information line shifts
only while its input differs from its first stage and for eleven cycles after.
The hub tells the rotator and the interpolator from stage 5 of that line
whether a step uses x (``x_use``) or s (``s_use``), which meets the frame
control's local and soft samples five cycles after the step's issue. Each
rotator stage is clocked by a valid bit that follows the sample and starts
only with ``x_use``, so a sweep that does not read x leaves the phase
accumulator, the table and the multipliers still; every sweep restarts the
phase from ``phase_start``, which loads only when ``FREQ`` has changed it. The
interpolator's window shifts only with ``s_use``, its pre-add registers load
at the edge after the window moved and its product registers at the edge after
that.

Bank gates
~~~~~~~~~~

Every bank gate below also takes its unit's enable. ``b`` is a bank of the
frame buffers, ``i`` a lane and ``k`` an entry of the residual buffer.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
     - flip-flops
   * - ``u_frame.u_input_gate``
     - a stream beat, a swap, a frame dropped for its number, the end of a
       memory test, reset
     - input counters, frame numbers, discard and complete flags, soft target
     - 51
   * - ``u_frame.u_loc_even_gate``, ``u_soft_even_gate``
     - a beat of an even sample or symbol
     - the held even sample or symbol
     - 16 each
   * - ``u_frame.u_last_pass_gate``
     - the end of a re-estimation pass, reset
     - ``last_pass_cycles``
     - 16
   * - ``u_frame.u_loc_pipe_gate``, ``u_soft_pipe_gate``
     - a step of a sweep that uses x or s, or one still in the read pipeline
     - local and soft read pipelines and centre registers
     - 40, 44
   * - ``u_frame.u_comp_pipe_gate``
     - a composite read, or one still in the pipeline
     - composite bank select and transport
     - 102
   * - ``u_frame.u_edge_gate``
     - the last word at the side register, a swap, an edge word read or
       zeroed, the end of a memory test, reset
     - ``loc_last_word``, ``loc_prev_word``, ``loc_next_word``
     - 96
   * - ``u_frame.g_bank[b]`` address and data gates (six)
     - a write into the bank, or a read of it
     - address and write data of each store
     - 10 or 32 each
   * - ``u_frame.g_bank[b].u_loc_side_gate``, ``u_soft_side_gate``
     - a new word at the read register
     - ``loc_side``, ``soft_side``
     - 32 each
   * - ``g_sram[m].u_sram.u_read_gate``
     - a read at the previous edge, reset
     - read register
     - 32 each
   * - ``g_sram[m].u_sram.u_collar.u_collar_gate``
     - memory test busy, reset
     - collar
     - 18 each
   * - ``g_lane[i].u_lane.u_operand_gate``
     - ``in_valid``
     - operands
     - 58 each
   * - ``g_lane[i].u_lane.u_partial_gate``, ``u_product_gate``
     - ``op_valid``, ``pp_valid``
     - partial products, products
     - 89, 60 each
   * - ``g_lane[i].u_lane.u_acc_gate``
     - ``prod_valid`` and ``prod_conj``
     - accumulators
     - 82 each
   * - ``g_lane[i].u_lane.u_gather_gate``
     - ``gather_load`` or ``gather_shift``
     - gather register
     - 82 each
   * - ``u_hub.g_select[i].u_operand_gate``
     - the lane's beat
     - the lane's operands
     - 58 each
   * - ``u_hub.u_info_gate``
     - step information changed, or settling
     - step information line
     - 95
   * - ``u_hub.u_x_line_gate``, ``u_s_line_gate``
     - a step of a sweep that reads x, or s
     - x and s delay lines
     - 216, 168
   * - ``u_hub.u_tap_first_gate``, ``u_tap_second_gate``, ``u_pair_gate``,
       ``u_single_gate``, ``u_replica_gate``
     - the cancellation beats as they pass down the replica tree
     - tap products, pair and single sums, replica
     - 232, 58, 120, 64, 44
   * - ``u_rotator.u_phase_start_gate``
     - ``phase_start`` would change
     - ``phase_start``
     - 24
   * - ``u_rotator`` stage gates (six, ``u_input_gate`` to ``u_output_gate``)
     - the sample's valid bit with ``x_use``, then its delays
     - rotator stages
     - 31, 26, 60, 84, 42, 24
   * - ``u_interp.u_line_gate``, ``u_pre_gate``, ``u_product_gate``
     - a window shift with ``s_use``, then one and two edges later
     - window, pre-adds, products
     - 144, 162, 200
   * - ``u_interp.u_sum_gate``, ``u_round_gate``, ``u_output_gate``
     - the sample's valid bit with ``s_use``, delayed
     - sum, rounding, output
     - 52, 32, 24
   * - ``u_sequencer.u_step_gate``, ``u_first_gate``, ``u_index_gate``,
       ``u_gather_gate``
     - issue, a first-read marker in the line, a composite read, gathering
     - step, marker line, read index, gather control
     - 18, 14, 12, 87
   * - ``u_solver.u_store_gate``
     - ``corr_wr``
     - correlation store
     - 1,600
   * - ``u_solver.u_taps_gate``, ``u_acc_gate``, ``u_acc_hold_gate``,
       ``u_p_hold_gate``, ``u_quotient_gate``, ``u_recip.u_divide_gate``
     - a tap write, a term, a right-hand side, a quotient, divider busy
     - taps, accumulator and holds, quotient, divider
     - 320, 84, 84, 52, 52, 69
   * - ``u_residual.g_entry[k].u_entry_gate``
     - a write of entry k
     - output buffer entry
     - 25 each
   * - ``u_residual.u_diff_gate``, ``u_data_gate``
     - ``y_valid``, an output load
     - difference, output data
     - 48, 24
   * - ``u_comp_in``, ``u_loc_in``, ``u_soft_in`` ``u_data_gate``
     - an accepted beat
     - input data
     - 37, 21, 18
   * - ``u_regs.u_shadow_gate``, ``u_active_gate``
     - a write, a swap
     - shadow and active frame parameters
     - 76 each
   * - ``u_apb.u_response_gate``
     - an access served
     - response
     - 33

The gates' clock-pin toggles in the workload window, the reads per macro
before and after, and the power by unit are recorded with the runs, in *Where
the power goes*.

Floorplan
---------

The outline is a rectangle of about 4 to 1. Utilization is the standard-cell
area of the placed netlist, spares included and fill, decap and antenna cells
excluded, over the core area less the macros and their halos. It starts at
52%.

The RTL is frozen, and the outline with it. The macro rows set the width: the
north row holds eight macros of 416.64 um with 10 um halos around a port gap,
which with the aspect ratio of 4 gives a core 4,262.40 um wide. The height
follows from the measured area. At detailed placement the standard cells take
1,217,990 um2 and the 1,500 spare cells 13,281 um2, so 52% needs 2,368,000
um2 of core outside the macros and halos, which block 2,104,038 um2. The
nearest whole number of rows gives

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - core
     - 4,262.40 x 1,050.84 um (278 rows)
   * - die
     - 4,282.56 x 1,073.52 um, 4.597 mm2
   * - core less macros and halos
     - 2,375,174 um2
   * - starting utilization
     - 51.8% with spares
   * - channel between the macro rows
     - 358 um inside the halos

The eight composite macros sit on the north edge in R0 with their pins facing
south, bank 0 west of a centre port gap and bank 1 east of it. The local macros
sit at the two ends of the south edge, bank 0 west and bank 1 east, with the
soft macros next to them, all in MX with their pins facing north. The centre of
the south edge holds the operand hub, rotator, interpolator, residual and soft
input, with the ``soft_`` and ``res_`` pins on its edge. The lanes run along the
central channel, half on each side of the centre, with the solver and
sequencer beside the hub. The APB slave, the BIST controller and the clock and
reset entry sit at the west end of the channel.

Power and clock
---------------

VDD and VSS enter from the chip's TopMetal2 straps through five taps each,
spread along the length. The block's TopMetal1 carries them as vertical straps
10 um wide, alternating VDD and VSS, at the tap positions of *Seixal-PCC
integration notes*. Metal5 straps 4 um wide at a 40 um pitch run the full
length, over the macros too, and carry the current along it. Metal4 straps
1.6 um wide at a 60 um pitch join them to the Metal1 rails of the rows, and
each macro's Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join the Metal5
straps above it. The static drop is at most 1.6% at the workload's power,
which is 2% at 1.25 times that power, and the drop with BIST activity is
reported beside it.

``clk`` enters at the west edge and runs as a spine of ``sg13g2_buf_16`` along
the middle of the channel, buffered at most every 450 um, that halves four
times to sixteen taps about 266 um apart. Each register and clock gate joins
the tap above it. Below each tap, and below each clock gate, a tree of
clusters of at most eight registers is built, with ``sg13g2_buf_4`` at the
leaves because the kit's fanout limit of 8 binds clocks too. The taps are then
padded with buffers towards the latest of them, but only so far as holds the
mean insertion of all registers at release 1.0's, since the chip balances its
own clock against that mean. A tap whose gated trees are deeper than the
target stays later than the others, and hold repair covers the spread that
this leaves. Each macro's clock comes from its
own buffer at its pin edge, fed from the third level of the spine and padded
so that it arrives about 0.7 ns ahead of the macro's read and write registers.
``pclk`` serves only the west end and gets an ordinary tree. Its registers are
placed within 400 um of the west edge, beside their port, so that the tree
stays as short as release 1.0's. Each clock gate is placed at the centre of
the registers behind it before the trees are built.
