module pcc_top #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic [31:0] comp_tdata,
  input  logic [3:0]  comp_tuser,
  input  logic        comp_tvalid,
  input  logic        comp_tlast,
  output logic        comp_tready,

  input  logic [15:0] loc_tdata,
  input  logic [3:0]  loc_tuser,
  input  logic        loc_tvalid,
  input  logic        loc_tlast,
  output logic        loc_tready,

  input  logic [15:0] soft_tdata,
  input  logic        soft_tuser,
  input  logic        soft_tvalid,
  input  logic        soft_tlast,
  output logic        soft_tready,

  output logic [23:0] res_tdata,
  output logic [2:0]  res_tuser,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  pcc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pcc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // unit clocks
  logic             stream_clk;
  logic             frame_clk;
  logic             sequencer_clk;
  logic             datapath_clk;
  logic             solver_clk;
  logic             residual_clk;
  logic             regs_clk;
  logic             bist_clk;
  logic [LANES-1:0] lane_clk;

  logic             stream_en;
  logic             frame_en;
  logic             sequencer_en;
  logic             datapath_en;
  logic             solver_en;
  logic             residual_en;
  logic             regs_en;
  logic             bist_en;
  logic [LANES-1:0] lane_en;
  logic             in_reset;
  logic             stream_open;
  logic             frame_open;
  logic             sequencer_open;
  logic             datapath_open;
  logic             solver_open;
  logic             residual_open;
  logic             regs_open;
  logic             bist_open;
  logic [LANES-1:0] lane_open;

  // gated clocks also run while the core is in reset, so that every unit takes its reset at an edge
  assign in_reset = ~core_rst_n;
  assign stream_open = stream_en | in_reset;
  assign frame_open = frame_en | in_reset;
  assign sequencer_open = sequencer_en | in_reset;
  assign datapath_open = datapath_en | in_reset;
  assign solver_open = solver_en | in_reset;
  assign residual_open = residual_en | in_reset;
  assign regs_open = regs_en | in_reset;
  assign bist_open = bist_en | in_reset;

  pcc_clock_gate u_stream_gate (
    .clk     (clk),
    .en      (stream_open),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  pcc_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (frame_open),
    .test_en (scan_en),
    .gclk    (frame_clk)
  );

  pcc_clock_gate u_sequencer_gate (
    .clk     (clk),
    .en      (sequencer_open),
    .test_en (scan_en),
    .gclk    (sequencer_clk)
  );

  pcc_clock_gate u_datapath_gate (
    .clk     (clk),
    .en      (datapath_open),
    .test_en (scan_en),
    .gclk    (datapath_clk)
  );

  pcc_clock_gate u_solver_gate (
    .clk     (clk),
    .en      (solver_open),
    .test_en (scan_en),
    .gclk    (solver_clk)
  );

  pcc_clock_gate u_residual_gate (
    .clk     (clk),
    .en      (residual_open),
    .test_en (scan_en),
    .gclk    (residual_clk)
  );

  pcc_clock_gate u_regs_gate (
    .clk     (clk),
    .en      (regs_open),
    .test_en (scan_en),
    .gclk    (regs_clk)
  );

  pcc_clock_gate u_bist_gate (
    .clk     (clk),
    .en      (bist_open),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane_gate
    assign lane_open[i] = lane_en[i] | in_reset;

    pcc_clock_gate u_lane_gate (
      .clk     (clk),
      .en      (lane_open[i]),
      .test_en (scan_en),
      .gclk    (lane_clk[i])
    );
  end

  // stream inputs
  logic        comp_valid;
  logic        comp_ready;
  logic [36:0] comp_word;
  logic        loc_valid;
  logic        loc_ready;
  logic [20:0] loc_word;
  logic        soft_valid;
  logic        soft_ready;
  logic [17:0] soft_word;

  assign stream_en = comp_tvalid | loc_tvalid | soft_tvalid | comp_valid | loc_valid | soft_valid;

  pcc_axis_in #(
    .WIDTH (37)
  ) u_comp_in (
    .clk      (stream_clk),
    .rst_n    (core_rst_n),
    .root_clk (clk),
    .unit_en  (stream_open),
    .scan_en  (scan_en),
    .s_tvalid (comp_tvalid),
    .s_tready (comp_tready),
    .s_tdata  ({comp_tlast, comp_tuser, comp_tdata}),
    .m_valid  (comp_valid),
    .m_ready  (comp_ready),
    .m_data   (comp_word)
  );

  pcc_axis_in #(
    .WIDTH (21)
  ) u_loc_in (
    .clk      (stream_clk),
    .rst_n    (core_rst_n),
    .root_clk (clk),
    .unit_en  (stream_open),
    .scan_en  (scan_en),
    .s_tvalid (loc_tvalid),
    .s_tready (loc_tready),
    .s_tdata  ({loc_tlast, loc_tuser, loc_tdata}),
    .m_valid  (loc_valid),
    .m_ready  (loc_ready),
    .m_data   (loc_word)
  );

  pcc_axis_in #(
    .WIDTH (18)
  ) u_soft_in (
    .clk      (stream_clk),
    .rst_n    (core_rst_n),
    .root_clk (clk),
    .unit_en  (stream_open),
    .scan_en  (scan_en),
    .s_tvalid (soft_tvalid),
    .s_tready (soft_tready),
    .s_tdata  ({soft_tlast, soft_tuser, soft_tdata}),
    .m_valid  (soft_valid),
    .m_ready  (soft_ready),
    .m_data   (soft_word)
  );

  // registers and APB
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [23:0]  freq;
  logic [2:0]   res_shift;
  logic [31:0]  diag_floor;
  logic [12:0]  pass_guard;
  logic [3:0]   solve_iter;
  logic         bist_start;
  logic         bist_inject;
  logic [3:0]   bist_inject_macro;
  logic [13:0]  bist_fail;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_go;
  logic         bist_pending;
  logic         pass_active;
  logic [1:0]   pass_number;
  logic         work_tag;
  logic         work_present;
  logic [12:0]  comp_fill;
  logic         ev_stall;
  logic [1:0]   ev_soft_drop;
  logic         ev_tlast_comp;
  logic         ev_tlast_loc;
  logic         ev_tlast_soft;
  logic         ev_edge;
  logic         ev_frame_drop;
  logic         frame_swap;
  logic [15:0]  last_pass_cycles;
  logic [159:0] taps_re;
  logic [159:0] taps_im;

  pcc_apb_bridge u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk         (clk),
    .clk_rst_n   (core_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

  assign regs_en = reg_req | frame_swap | bist_start | ev_stall | (|ev_soft_drop) | ev_tlast_comp | ev_tlast_loc | ev_tlast_soft | ev_edge | ev_frame_drop;

  pcc_regs u_regs (
    .clk               (regs_clk),
    .rst_n             (core_rst_n),
    .root_clk          (clk),
    .unit_en           (regs_open),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .freq              (freq),
    .res_shift         (res_shift),
    .diag_floor        (diag_floor),
    .pass_guard        (pass_guard),
    .solve_iter        (solve_iter),
    .frame_swap        (frame_swap),
    .bist_start        (bist_start),
    .bist_inject       (bist_inject),
    .bist_inject_macro (bist_inject_macro),
    .bist_fail         (bist_fail),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .pass_active       (pass_active),
    .pass_number       (pass_number),
    .work_tag          (work_tag),
    .work_present      (work_present),
    .bist_pending      (bist_pending),
    .comp_fill         (comp_fill),
    .ev_stall          (ev_stall),
    .ev_soft_drop      (ev_soft_drop),
    .ev_tlast_comp     (ev_tlast_comp),
    .ev_tlast_loc      (ev_tlast_loc),
    .ev_tlast_soft     (ev_tlast_soft),
    .ev_edge           (ev_edge),
    .ev_frame_drop     (ev_frame_drop),
    .ev_swap           (frame_swap),
    .last_pass_cycles  (last_pass_cycles),
    .taps_re           (taps_re),
    .taps_im           (taps_im)
  );

  // memories and their test
  logic [13:0]       sram_men;
  logic [13:0]       sram_wen;
  logic [13:0]       sram_ren;
  logic [13:0][9:0]  sram_addr;
  logic [13:0][31:0] sram_din;
  logic [13:0][31:0] sram_dout;
  logic [15:0]       bist_cmd;
  logic [13:0]       bist_macro_inject;
  logic [13:0]       sram_fail;

  assign bist_en = bist_go | bist_busy;

  pcc_bist_ctrl u_bist (
    .clk          (bist_clk),
    .rst_n        (core_rst_n),
    .start        (bist_go),
    .inject       (bist_inject),
    .inject_macro (bist_inject_macro),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_cmd     (bist_cmd),
    .bist_inject  (bist_macro_inject),
    .sram_fail    (sram_fail)
  );

  for (genvar m = 0; m < 14; m++) begin : g_sram
    pcc_sram u_sram (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .men         (sram_men[m]),
      .wen         (sram_wen[m]),
      .ren         (sram_ren[m]),
      .addr        (sram_addr[m]),
      .din         (sram_din[m]),
      .dout        (sram_dout[m]),
      .bist_active (bist_busy),
      .bist_cmd    (bist_cmd),
      .bist_inject (bist_macro_inject[m]),
      .bist_fail   (sram_fail[m])
    );
  end

  // frame buffers
  logic        pass_start;
  logic [1:0]  pass_start_number;
  logic        pass_done;
  logic        edge_req;
  logic        step_valid;
  logic [12:0] step_t;
  logic [1:0]  step_kind;
  logic [2:0]  step_sweep;
  logic        comp_rd_valid;
  logic [11:0] comp_rd_index;
  logic        loc_out_valid;
  logic        loc_out_first;
  logic [15:0] loc_out_sample;
  logic        soft_out_valid;
  logic        soft_out_clear;
  logic        soft_out_shift;
  logic        soft_out_odd;
  logic        soft_out_zero;
  logic [15:0] soft_out_symbol;
  logic [31:0] comp_out;
  logic        frame_wake;

  assign frame_en = frame_wake | comp_valid | loc_valid | soft_valid | bist_start;

  pcc_frame_ctrl #(
    .LANES (LANES)
  ) u_frame (
    .clk               (frame_clk),
    .rst_n             (core_rst_n),
    .root_clk          (clk),
    .unit_en           (frame_open),
    .scan_en           (scan_en),
    .comp_valid        (comp_valid),
    .comp_ready        (comp_ready),
    .comp_data         (comp_word[31:0]),
    .comp_user         (comp_word[35:32]),
    .comp_last         (comp_word[36]),
    .loc_valid         (loc_valid),
    .loc_ready         (loc_ready),
    .loc_data          (loc_word[15:0]),
    .loc_user          (loc_word[19:16]),
    .loc_last          (loc_word[20]),
    .soft_valid        (soft_valid),
    .soft_ready        (soft_ready),
    .soft_data         (soft_word[15:0]),
    .soft_user         (soft_word[16]),
    .soft_last         (soft_word[17]),
    .pass_guard        (pass_guard),
    .pass_start        (pass_start),
    .pass_start_number (pass_start_number),
    .pass_done         (pass_done),
    .edge_req          (edge_req),
    .step_valid        (step_valid),
    .step_t            (step_t),
    .step_kind         (step_kind),
    .step_sweep        (step_sweep),
    .comp_rd_valid     (comp_rd_valid),
    .comp_rd_index     (comp_rd_index),
    .loc_out_valid     (loc_out_valid),
    .loc_out_first     (loc_out_first),
    .loc_out_sample    (loc_out_sample),
    .soft_out_valid    (soft_out_valid),
    .soft_out_clear    (soft_out_clear),
    .soft_out_shift    (soft_out_shift),
    .soft_out_odd      (soft_out_odd),
    .soft_out_zero     (soft_out_zero),
    .soft_out_symbol   (soft_out_symbol),
    .comp_out          (comp_out),
    .sram_men          (sram_men),
    .sram_wen          (sram_wen),
    .sram_ren          (sram_ren),
    .sram_addr         (sram_addr),
    .sram_din          (sram_din),
    .sram_dout         (sram_dout),
    .bist_req          (bist_start),
    .bist_go           (bist_go),
    .bist_busy         (bist_busy),
    .bist_pending      (bist_pending),
    .pass_active       (pass_active),
    .pass_number       (pass_number),
    .work_tag          (work_tag),
    .work_present      (work_present),
    .comp_fill         (comp_fill),
    .ev_stall          (ev_stall),
    .ev_soft_drop      (ev_soft_drop),
    .ev_tlast_comp     (ev_tlast_comp),
    .ev_tlast_loc      (ev_tlast_loc),
    .ev_tlast_soft     (ev_tlast_soft),
    .ev_edge           (ev_edge),
    .ev_frame_drop     (ev_frame_drop),
    .frame_swap        (frame_swap),
    .last_pass_cycles  (last_pass_cycles),
    .wake              (frame_wake)
  );

  // pass and sweep schedule
  logic               res_credit;
  logic               res_last_done;
  logic               gather_load;
  logic               gather_shift;
  logic signed [40:0] chain_re [LANES+1];
  logic signed [40:0] chain_im [LANES+1];
  logic               corr_wr;
  logic [4:0]         corr_index;
  logic signed [40:0] corr_re;
  logic signed [40:0] corr_im;
  logic               solve_start;
  logic [1:0]         solve_pass;
  logic               solve_done;
  logic               solve_busy;
  logic               sequencer_busy;

  assign sequencer_en = sequencer_busy;

  pcc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (sequencer_clk),
    .rst_n             (core_rst_n),
    .root_clk          (clk),
    .unit_en           (sequencer_open),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_start_number (pass_start_number),
    .pass_done         (pass_done),
    .edge_req          (edge_req),
    .step_valid        (step_valid),
    .step_t            (step_t),
    .step_kind         (step_kind),
    .step_sweep        (step_sweep),
    .comp_rd_valid     (comp_rd_valid),
    .comp_rd_index     (comp_rd_index),
    .res_credit        (res_credit),
    .res_last_done     (res_last_done),
    .gather_start      (gather_load),
    .gather_shift      (gather_shift),
    .chain_re          (chain_re[LANES]),
    .chain_im          (chain_im[LANES]),
    .corr_wr           (corr_wr),
    .corr_index        (corr_index),
    .corr_re           (corr_re),
    .corr_im           (corr_im),
    .solve_start       (solve_start),
    .solve_pass        (solve_pass),
    .solve_done        (solve_done),
    .busy              (sequencer_busy)
  );

  // rotator, interpolator and operand hub
  logic signed [11:0]      x_re;
  logic signed [11:0]      x_im;
  logic signed [11:0]      s_re;
  logic signed [11:0]      s_im;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_conj;
  logic [LANES-1:0][15:0]  lane_a_re;
  logic [LANES-1:0][15:0]  lane_a_im;
  logic [LANES-1:0][11:0]  lane_b_re;
  logic [LANES-1:0][11:0]  lane_b_im;
  logic [LANES-1:0][28:0]  prod_re;
  logic [LANES-1:0][28:0]  prod_im;
  logic                    y_valid;
  logic signed [21:0]      y_re;
  logic signed [21:0]      y_im;
  logic                    x_use;
  logic                    s_use;

  assign datapath_en = sequencer_busy;

  pcc_rotator u_rotator (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .root_clk  (clk),
    .unit_en   (datapath_open),
    .scan_en   (scan_en),
    .freq      (freq),
    .in_valid  (loc_out_valid),
    .in_use    (x_use),
    .in_first  (loc_out_first),
    .in_sample (loc_out_sample),
    .out_re    (x_re),
    .out_im    (x_im)
  );

  pcc_interp u_interp (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .root_clk  (clk),
    .unit_en   (datapath_open),
    .scan_en   (scan_en),
    .in_valid  (soft_out_valid),
    .in_use    (s_use),
    .in_clear  (soft_out_clear),
    .in_shift  (soft_out_shift),
    .in_odd    (soft_out_odd),
    .in_zero   (soft_out_zero),
    .in_symbol (soft_out_symbol),
    .out_re    (s_re),
    .out_im    (s_im)
  );

  pcc_operand_hub #(
    .LANES (LANES)
  ) u_hub (
    .clk         (datapath_clk),
    .rst_n       (core_rst_n),
    .root_clk    (clk),
    .unit_en     (datapath_open),
    .scan_en     (scan_en),
    .step_valid  (step_valid),
    .step_t      (step_t),
    .step_kind   (step_kind),
    .step_sweep  (step_sweep),
    .x_re        (x_re),
    .x_im        (x_im),
    .s_re        (s_re),
    .s_im        (s_im),
    .r_word      (comp_out),
    .taps_re     (taps_re[79:0]),
    .taps_im     (taps_im[79:0]),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_conj   (lane_conj),
    .lane_a_re   (lane_a_re),
    .lane_a_im   (lane_a_im),
    .lane_b_re   (lane_b_re),
    .lane_b_im   (lane_b_im),
    .prod_re     (prod_re),
    .prod_im     (prod_im),
    .gather_load (gather_load),
    .x_use       (x_use),
    .s_use       (s_use),
    .y_valid     (y_valid),
    .y_re        (y_re),
    .y_im        (y_im)
  );

  // lanes along the channel
  logic [LANES-1:0][3:0] lane_recent;

  assign chain_re[0] = '0;
  assign chain_im[0] = '0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    // the replica tree and the gather take the product and chain registers instead
    /* verilator lint_off UNUSEDSIGNAL */
    logic               prod_valid;
    logic signed [40:0] acc_re;
    logic signed [40:0] acc_im;
    /* verilator lint_on UNUSEDSIGNAL */

    // the clock runs until the last beat has left the accumulator
    always_ff @(posedge datapath_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_recent[i] <= '0;
      end else begin
        lane_recent[i] <= {lane_recent[i][2:0], lane_valid[i]};
      end
    end

    assign lane_en[i] = lane_valid[i] | (|lane_recent[i]) | gather_load | gather_shift;

    pcc_lane u_lane (
      .clk           (lane_clk[i]),
      .rst_n         (core_rst_n),
      .root_clk      (clk),
      .unit_en       (lane_open[i]),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[i]),
      .in_first      (lane_first[i]),
      .in_conj       (lane_conj[i]),
      .in_a_re       (lane_a_re[i]),
      .in_a_im       (lane_a_im[i]),
      .in_b_re       (lane_b_re[i]),
      .in_b_im       (lane_b_im[i]),
      .prod_valid    (prod_valid),
      .prod_re       (prod_re[i]),
      .prod_im       (prod_im[i]),
      .acc_re        (acc_re),
      .acc_im        (acc_im),
      .gather_load   (gather_load),
      .gather_shift  (gather_shift),
      .gather_in_re  (chain_re[i]),
      .gather_in_im  (chain_im[i]),
      .gather_out_re (chain_re[i+1]),
      .gather_out_im (chain_im[i+1])
    );
  end

  // solver
  assign solver_en = corr_wr | solve_start | solve_busy | solve_done;

  pcc_solver u_solver (
    .clk        (solver_clk),
    .rst_n      (core_rst_n),
    .root_clk   (clk),
    .unit_en    (solver_open),
    .scan_en    (scan_en),
    .corr_wr    (corr_wr),
    .corr_index (corr_index),
    .corr_re    (corr_re),
    .corr_im    (corr_im),
    .start      (solve_start),
    .pass       (solve_pass),
    .iterations (solve_iter),
    .floor      (diag_floor),
    .busy       (solve_busy),
    .done       (solve_done),
    .taps_re    (taps_re),
    .taps_im    (taps_im)
  );

  // residual stream
  logic residual_busy;

  // edge_req opens the gate once at cancellation start, so the rounding constant is loaded before the first sample
  assign residual_en = residual_busy | y_valid | edge_req;

  pcc_residual u_residual (
    .clk         (residual_clk),
    .rst_n       (core_rst_n),
    .root_clk    (clk),
    .unit_en     (residual_open),
    .scan_en     (scan_en),
    .res_shift   (res_shift),
    .pass_number (pass_number),
    .work_tag    (work_tag),
    .y_valid     (y_valid),
    .y_re        (y_re),
    .y_im        (y_im),
    .r_word      (comp_out),
    .res_tdata   (res_tdata),
    .res_tuser   (res_tuser),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .credit      (res_credit),
    .last_done   (res_last_done),
    .busy        (residual_busy)
  );

endmodule
