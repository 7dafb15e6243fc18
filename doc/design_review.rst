Seixal-PCC design review
========================

Each review read the plan, or a change together with the sources that it
changes, against the requirements alone. It worked concrete cases through it
step by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only the faults that a failing case
showed. The plan was read three times before and during implementation, the
metal-only change of release 1.1 before it was made and again once it was
written, the base-layer revision of release 2.0 before it was made, and the
125 MHz grade before its RTL changes.

Each row is a fault with its failing case, its severity, the fix that was made
and the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench, and ``signoff_third`` is the whole sign-off of the
release 1.0 build (``runs/signoff_third.rst``), which passed.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - res_tready low for three cycles in a cancellation sweep shifts the rest
       of the residual frame, because local reads run ahead of composite reads
     - serious
     - issue decided once per sample at the local read, with an output buffer
       entry reserved; the composite read follows at a fixed delay
     - test=backpressure
   * - a soft frame held back by the pass guard runs against the next frame
       after the swap
     - serious
     - tag compared when the pass starts; a soft frame waiting at the swap is
       dropped and counted
     - test=soft
   * - a frequency offset or shift written mid-frame mixes two signals in the
       normal equations or gives one residual frame two scalings
     - serious
     - frame parameters are written to shadow registers and copied at the swap
     - test=params
   * - rst_n pulsing during an APB write lets the write take effect while the
       master sees PSLVERR
     - serious
     - the clk reset reaches the pclk side through an asynchronously set
       synchronizer; the clk side serves no request after its reset until it
       has seen the request low
     - test=reset_clk
   * - a reset or BIST in mid-frame leaves composite and local samples paired
       wrongly for good, and BIST can cut a residual transfer
     - serious
     - inputs discard up to their next tlast after a reset, a BIST run or a
       framing error; BIST waits for the pass and the residual frame to end
     - test=reset_clk, test=reset_apb, test=bist
   * - a pass of 29,000 cycles meets the 30,000-cycle bound and still gives
       only two passes a frame
     - serious
     - the decoder turnaround budget is stated and the workload run models it
       and prints passes_per_frame
     - test=workload
   * - 1,260 macro inputs miss hold by about 0.5 ns with balanced clocks
     - serious
     - macro clock pins taken about 0.7 ns ahead of the surrounding registers,
       hold repair for the rest
     - signoff_third, clock report and hold slack at every corner
   * - the central channel would hold most of the logic at about 69%
     - serious
     - south row keeps macros at the ends only; per-region density budgets
       of at most 60% at the start
     - signoff_third, per-region utilization report at placement and
       clock_tree_leaves after the tree and repair
   * - scan_en held by case analysis is never timed along 3.7 mm
     - serious
     - scan_en is a timed input in shift mode
     - signoff_third, setup and hold in shift mode
   * - the cell budget left out the cost of adders without a full-adder cell
     - serious
     - budget revised; LANES set from the first synthesis
     - first_synthesis; signoff_third, cell count of the synthesized netlist
   * - a full-scale frame overflows a 40-bit accumulator
     - minor
     - 41-bit accumulators
     - test=edges (full-scale frames)
   * - a fourth re-estimation pass would be numbered like pass 0
     - minor
     - at most three re-estimation passes; later soft frames dropped and
       counted
     - test=soft
   * - the replica loses the taps that reach the neighbouring frames at the
       frame edges
     - minor
     - previous frame's last two and next frame's first two local samples are
       used
     - test=edges
   * - BIST draws about twice the workload's power
     - minor
     - grid sized for it; drop in a BIST run reported by the project's own
       analysis
     - signoff_third, drop with BIST activity from the BIST configuration's
       power and IR drop run
   * - a standard cell in a south end region lies 346 um from a spare group
     - minor
     - spare groups in every region
     - signoff_third, spare distance check on the final layout

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - local samples a whole frame ahead of the composite across a BIST run, a
       reset or one bad tlast pair composite frame 9 with local frame 10 for
       good
     - serious
     - a frame number on comp_tuser and loc_tuser; buffers swap only on equal
       numbers and the older frame is dropped
     - test=reset_clk, test=bist, test=framing
   * - IR drop taken at the workload's average power, which includes decoder
       turnaround gaps, understates back-to-back passes by about 19%
     - serious
     - power activity taken from a window of back-to-back re-estimation
       passes with the next frame arriving
     - test=workload, window b2b_start_ns to b2b_end_ns; signoff_third, power
       and IR drop
   * - presetn clears the request's address and data while the clk side still
       sees the request, so a write of address 0 and data 0 is applied
     - serious
     - request address, data and direction registers are not reset by presetn
       and load only when a request starts
     - test=reset_apb
   * - the asynchronously set clk-reset flag reaches the PREADY and PSLVERR
       registers at different pclk edges
     - serious
     - two further pclk flip-flops not reset by rst_n follow the flag's
       synchronizer; minimum rst_n width stated
     - test=reset_clk

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - a soft frame with one symbol of 4 against a strong own carrier passes
       the floor, but its diagonal shifts to 0 and the reciprocal divides by 0
     - serious
     - a carrier whose shifted diagonal is below 2^10 is inactive for that
       solve
     - test=floor
   * - a 30,000-cycle pass cannot give three passes: 12,288 + 3 x (2,048 +
       30,000) exceeds 102,400
     - serious
     - the bound and the turnaround budget are stated per LANES; three passes
       need five or more lanes
     - test=workload
   * - a third soft frame arriving while a pass reads buffer A and B waits
       overwrites A
     - serious
     - a soft buffer stays busy until its frame is dropped or its pass has
       ended; soft_tready is low with both busy and no frame under way
     - test=soft
   * - an APB access in the first pclk cycle after rst_n is released cannot
       be served as the interface said
     - serious
     - the response window of four pclk edges is stated; either answer is
       allowed there, and PSLVERR means no effect
     - test=reset_clk
   * - a PASS_GUARD of 512 samples lets a 29,000-cycle pass start 12,800
       cycles before the frame completes
     - minor
     - PASS_GUARD resets to 1,200 samples (30,000 cycles at 2 Mbaud)
     - test=framing, test=workload
   * - BIST pending when a matching frame pair completes has three possible
       outcomes
     - minor
     - while BIST is pending no swap and no pass starts; BIST clears the
       frame state
     - test=bist
   * - apb_paddr[1:0] ignored in one place and decoded in another
     - minor
     - ignored
     - test=framing
   * - a soft frame that waits for a pass counts its wait in the pass time
     - minor
     - pass time counted from the pass start
     - test=workload
   * - BIST inject macro 14 and 15, and status while pending, undefined
     - minor
     - 14 and 15 inject nowhere; busy from the start write until done
     - test=bist
   * - CNT_STALL counts twice for one swap when a dropped frame is replaced
       during a pass
     - minor
     - counted once per matching pair
     - test=reset_clk, test=bist, test=framing

Review of the metal-only change (release 1.1)
---------------------------------------------

The change restarts the event counters on a read and sets ``ID`` to revision
2, in metal and vias on the release 1.0 database (*Seixal-PCC
specification*, section *Event counters*). Its runs are ``eco_counters`` and
``release_1_1``. The first five rows come from the review of the change's
plan, the others from the review of the change as written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - a clean checkout of the new commit synthesizes the new RTL, so the
       "release 1.0 base" is a fresh layout and frozen, the patch and the
       mask list are measured against it
     - serious
     - the base is built by make from the release commit's own files, taken
       from the repository's history into the build folder; nothing built is
       committed
     - frozen in the release 1.1 sign-off, against the rebuilt base
   * - copying the resynthesized cones of the counters' 104 flip-flops needs
       far more gates than the groups near the register unit hold, and only
       386 of the 1,200 spare gates can be used before the spares fall
       under 1% of the cells
     - serious
     - a patch derived by hand on the release 1.0 netlist, whose counters
       each have a clear net of their own: the clear gates take the request
       strobe in place of the write strobe, a multiplexer per low bit loads
       the cycle's increment, and two ``ID`` bits change; 12 gates in all
     - the ECO record's gate list, and check-spares after the change
   * - the reset and soft-frame runs read ``CNT_TLAST`` and
       ``CNT_SOFT_DROP`` repeatedly and expect running totals, as polling
       software would, so every run fails on release 1.1
     - serious
     - every counter check expects the count since the previous access; the
       interface document says what polling software now reads and that
       ``ID`` tells the revisions apart
     - the rewritten checks in every run
   * - a write returns no count, and a read whose response ``presetn`` cuts
       off after the ``clk`` side served it has restarted the counter, so
       its count is lost
     - minor
     - the no-loss rule covers normally answered reads; both cases are
       listed where requests meet
     - test=counters: events in the cycle of each restarting access, the
       random sum check, and the cut-off read
   * - incremental routing on the routed base moves neighbours and clock
       trunks, against 0.085 ns of hold at the fast corner
     - serious
     - only the patch nets lose their wires and are routed; every other net
       is held by dont_touch through the route, and the whole block is timed
       at each corner against release 1.0
     - frozen's nets_rerouted, and the ECO record's timing table
   * - the requirements keep a frozen design's RTL and scripts in place and
       give an ECO's RTL and test change as a patch in ``eco/`` that make
       applies to a copy, with a configuration of its own; here the tree's
       RTL, bench and sign-off configuration are release 1.1's, so the tree
       no longer signs off release 1.0
     - serious
     - none: the tree holds release 1.1, so that its RTL, bench, documents and
       sign-off configuration are the release's, and release 1.0's RTL and
       scripts stay unchanged at commit ``ab19b3d``, from which make rebuilds
       the base byte for byte; a checkout of that commit still builds and
       signs off release 1.0. The ECO is the script ``eco/counters.tcl`` on
       that database, and ``[frozen]`` in the configuration holds it to the
       base under the same limits
     - frozen against the rebuilt base; its synthesized netlist and DEF equal
       those of ``signoff_third``
   * - a base folder left from another commit, or an older release commit,
       is patched without a rebuild, and frozen then passes against it
     - minor
     - the base's stamp holds the commit and is rewritten, with the base
       rebuilt, whenever it differs, whatever the dates; the stage also
       depends on the flow files it sources
     - ``make base``
   * - the patch looks up its clear, increment and next-state nets by name
       only, so a renumbered netlist would be patched wrongly without an
       error, and the fanout limit of 8 is checked only for the tie
     - minor
     - every named net's driver and every named pin's net are checked before
       the first edit; after the edits a touched net over 8 loads, and after
       the route a patch net without a wire, stops the stage
     - ``eco_counters``
   * - a read whose request reached the ``clk`` synchronizer before
       ``presetn`` is still served up to two ``clk`` cycles after
       ``presetn`` and loses its count, which the interface document did not
       say
     - minor
     - the interface document states it, in *Event counters* and where
       requests meet
     - test=counters, the cut-off read swept from 21 to 121 ns into the
       access
   * - the specification sent the reader to section *Test* for the spare
       groups, which it does not describe; the records of the change were
       cited but not written, and the README and integration notes still
       spoke of release 1.0
     - minor
     - the reference points to the integration notes' *Metal-only changes*;
       the records are written and the documents speak of release 1.1
     - this review's reading of the documents

Review of the base-layer revision (release 2.0)
-----------------------------------------------

The revision was read twice: before it was made, against the requirements and
the release 1.1 sources (the first five rows), and once written, against the
specification's *Power* section, the RTL and the clock tree script (the rest).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - in the workload window the macros serve 69,632 reads; selecting a
       macro only for used reads leaves the local words read for each of
       their two samples and the soft words for each of four steps, another
       23,552 reads
     - serious
     - each word is read once and held in its side register, which loads only
       in the cycle after its read; a macro is selected only for a word that
       no register holds, or for a write
     - ``power_breakdown``: 69,633 reads before, 25,601 after
   * - the read registers and collars run on the free clock in every mode, the
       hub drives zeros to idle lanes, the accumulators load in the
       cancellation sweep, and a rule based on hold multiplexers finds none of
       them
     - serious
     - banks are gated by their activity in the window: read registers on a
       read the cycle before, collars while the memory test runs, idle lanes
       hold their operands, the accumulators' gate is closed in the
       cancellation sweep, and no isolation enters the accumulate loop
     - ``power_breakdown``, by group, unit and gate; ``release_2_0`` and ``release_2_0_signoff``
   * - a new tree moves the insertion delay that the chip balances against,
       by 0.1 to 0.5 ns with another gate level
     - serious
     - every gate hangs on the free clock with its unit's enable, so no gate
       is nested; the tree holds the mean insertion of each clock within
       0.07 ns of release 1.0's at every corner, and the views are compared
       with release 1.0's
     - ``make clock-report`` in ``release_2_0`` and ``release_2_0_signoff``; the views' comparison
   * - after a change to the register unit the times at the other units'
       borders move, and synthesis with kept borders rebuilds them
     - serious
     - synthesis writes the border times, and a later reference keeps them
       (``make synth-reference``)
     - ``kept_borders``: 43 of 46 units unchanged with the times, 38 without
   * - a missed power goal makes both release criteria fail, and the power
       window lies in an unlocked file
     - minor
     - both outcomes are stated, and the ``[power]`` section is that of
       release 1.1
     - ``release_2_0`` and ``release_2_0_signoff``; the configuration compared with release 1.1's
   * - the APB response register's gate opened while the core was in reset, so
       a ``clk`` reset after the acknowledge overwrote the response that
       ``pclk`` was about to return
     - serious
     - that gate opens only on a served access; the register keeps no reset
     - this review's reading of the RTL; ``test=reset_apb``
   * - taps left later than the padding target raise the spread of ``clk``
       insertion from 0.27 to about 0.6 ns at the slow corner, which moves
       the timing models' ``min_clock_tree_path`` arcs and adds hold buffers,
       while the specification still said the taps were padded to the latest
     - minor
     - the specification and the integration notes give the spread and the
       arcs that moved; the mean stays within its bound
     - ``release_2_0`` and ``release_2_0_signoff``, clock report and views' comparison
   * - the spare flip-flops' clock pins cost about 0.53 mW in the window
       (0.044 pJ a cycle each), not the 0.36 mW stated, and about 0.8 mW with
       their share of the tree
     - minor
     - the integration notes give the measured figure
     - ``power_breakdown``
   * - sign-off charges a macro read by the product of the ``A_MEN`` and
       ``A_REN`` probabilities, so its macro power falls faster than the
       number of reads
     - minor
     - the power record gives the reads' energy at the Liberty's 48.3 pJ a
       read beside sign-off's figure
     - ``power_breakdown``

Review of the 125 MHz grade (release 3.0)
-----------------------------------------

The grade (release 2.0's function with ``clk`` at 8 ns, the outside delays and
every cycle figure unchanged, the same outline and pins) was read once against
the requirements, the plan and the release 2.0 sources and run records. Rows
that name the grade's layout stay open until that layout is built; run
``trial_125`` (``runs/trial_125.rst``) is a placed trial of the present RTL at
8 ns through global route, not a sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - one stage added in the correlation path moves the counters run's aim
       at the edge event, 12,569 cycles after the swap; one in the solver's
       row loop adds 40 cycles to each pass and cuts the decoder's budget of
       9,113 cycles by 30; a new ``ID`` fails its check
     - serious
     - the grade keeps every cycle figure, observed latency and ``ID``; a
       stage that would move one goes through the specification and a bench
       change of its own first. The testbench holds these figures once, in
       one table that names their sections, and the workload run fails when
       the passes leave less than the stated budget
     - ``bench_ratio``: the testbench passes at 8 ns on the present RTL
       (``signoff/pcc_125.toml``); open: the twelve runs at 8 ns on the
       grade's RTL
   * - every port path loses 2 ns, and ``comp_tready`` and ``loc_tready``
       hang on the core reset from the west end, about 2 mm away
     - serious
     - port paths are a binding class of the plan; the reset reaches each
       stream interface from a register beside its pins, asserted
       asynchronously, and the reset runs show whether its release moves
     - ``trial_125``: port class +0.341 ns at the global route's estimate,
       ``comp_tready`` from the core reset the worst; open: sign-off's port
       slack on the grade's layout and the reset runs on its RTL
   * - the lanes' recorded misses lie inside the one-cycle accumulate loop,
       about 7.9 ns against 7.4 ns allowed at 8 ns
     - serious
     - the low sum's carry is registered with the product's sign and stepped
       into the high part in the next cycle, and the accumulator takes its own
       copy of the product register
     - ``trial_125``: the loop class +0.780 ns at the global route's
       estimate without the change; open: setup on the loop's ends on the
       grade's layout, the full-scale and solver runs and the final
       netlist's equivalence
   * - the testbench holds the APB clock at a ratio of two; at 8 ns the
       counters run fails with 32 errors, the first "CNT_TLAST[7:0] read with
       1 events aimed 0 edges from its serve"
     - serious
     - every aim is computed from the run's clock periods and ``pclk``'s
       phase; the counters, reset and register runs use ``pclk`` at 21 and
       23 ns with phases of 3.3 and 7.9 ns
     - ``bench_ratio``: sign-off's bench check passes at 10 ns and at 8 ns
