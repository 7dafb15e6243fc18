module pcc_frame_ctrl #(
  parameter int LANES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              root_clk,
  input  logic              unit_en,
  input  logic              scan_en,

  input  logic              comp_valid,
  output logic              comp_ready,
  input  logic [31:0]       comp_data,
  input  logic [3:0]        comp_user,
  input  logic              comp_last,
  input  logic              loc_valid,
  output logic              loc_ready,
  input  logic [15:0]       loc_data,
  input  logic [3:0]        loc_user,
  input  logic              loc_last,
  input  logic              soft_valid,
  output logic              soft_ready,
  input  logic [15:0]       soft_data,
  input  logic              soft_user,
  input  logic              soft_last,

  input  logic [12:0]       pass_guard,
  output logic              pass_start,
  output logic [1:0]        pass_start_number,
  input  logic              pass_done,
  input  logic              edge_req,

  input  logic              step_valid,
  input  logic [12:0]       step_t,
  input  logic [1:0]        step_kind,
  input  logic [2:0]        step_sweep,
  input  logic              comp_rd_valid,
  input  logic [11:0]       comp_rd_index,

  output logic              loc_out_valid,
  output logic              loc_out_first,
  output logic [15:0]       loc_out_sample,
  output logic              soft_out_valid,
  output logic              soft_out_clear,
  output logic              soft_out_shift,
  output logic              soft_out_odd,
  output logic              soft_out_zero,
  output logic [15:0]       soft_out_symbol,
  output logic [31:0]       comp_out,

  output logic [13:0]       sram_men,
  output logic [13:0]       sram_wen,
  output logic [13:0]       sram_ren,
  output logic [13:0][9:0]  sram_addr,
  output logic [13:0][31:0] sram_din,
  input  logic [13:0][31:0] sram_dout,

  input  logic              bist_req,
  output logic              bist_go,
  input  logic              bist_busy,
  output logic              bist_pending,

  output logic              pass_active,
  output logic [1:0]        pass_number,
  output logic              work_tag,
  output logic              work_present,
  output logic [12:0]       comp_fill,

  output logic              ev_stall,
  output logic [1:0]        ev_soft_drop,
  output logic              ev_tlast_comp,
  output logic              ev_tlast_loc,
  output logic              ev_tlast_soft,
  output logic              ev_edge,
  output logic              ev_frame_drop,
  output logic              frame_swap,
  output logic [15:0]       last_pass_cycles,
  output logic              wake
);

  localparam logic [1:0] KIND_CORR_S = 2'd1;
  localparam logic [1:0] KIND_CANCEL = 2'd2;

  localparam logic [1:0] SOFT_FREE = 2'd0;
  localparam logic [1:0] SOFT_FILL = 2'd1;
  localparam logic [1:0] SOFT_WAIT = 2'd2;
  localparam logic [1:0] SOFT_BUSY = 2'd3;

  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_PEND = 2'd1;
  localparam logic [1:0] BIST_DRAIN = 2'd2;
  localparam logic [1:0] BIST_RUN = 2'd3;

  localparam logic [1:0] LOC_MEM = 2'd0;
  localparam logic [1:0] LOC_PREV = 2'd1;
  localparam logic [1:0] LOC_NEXT = 2'd2;
  localparam logic [1:0] LOC_ZERO = 2'd3;

  logic        work_bank;
  logic        fill_bank;
  logic        next_tag;
  logic [1:0]  reest_count;

  logic        comp_discard;
  logic [12:0] comp_count;
  logic [3:0]  comp_number;
  logic        comp_complete;
  logic        loc_discard;
  logic [12:0] loc_count;
  logic [3:0]  loc_number;
  logic        loc_complete;
  logic [7:0]  loc_even_re;
  logic [7:0]  loc_even_im;
  logic        soft_discard;
  logic [10:0] soft_count;
  logic        soft_target;
  logic [7:0]  soft_even_re;
  logic [7:0]  soft_even_im;
  logic [1:0]  soft_state [2];
  logic        soft_tag [2];
  logic        soft_oldest;
  logic [15:0] pass_cycle_count;
  logic        pass_buffer;
  logic        pass_from_soft;
  logic        stall_seen;

  logic [1:0]  bist_state;
  logic [1:0]  drain_count;
  logic        bist_seen_busy;
  logic        stream_hold;

  logic        comp_beat;
  logic        loc_beat;
  logic        soft_beat;
  logic        comp_write;
  logic        loc_write;
  logic        soft_write;
  logic        soft_complete;
  logic        soft_have_buffer;
  logic        soft_free_buffer;
  logic        soft_new_target;

  logic        both_complete;
  logic        numbers_equal;
  logic        comp_is_older;
  logic        swap;
  logic        bist_idle;
  logic        bist_launch;
  logic        bist_finish;
  logic        soft_candidate_valid;
  logic        soft_candidate;
  logic        soft_consider;
  logic        soft_drop_candidate;
  logic        soft_start;
  logic        guard_ok;
  logic [1:0]  drop_count;

  logic        edge_pending;
  logic        edge_issue;
  logic        edge_read;

  logic        in_reset;
  logic        input_clk;
  logic        loc_even_clk;
  logic        soft_even_clk;
  logic        last_pass_clk;

  // bank gates open while the core is in reset, as the unit gate does
  assign in_reset = ~rst_n;

  // bank roles
  assign fill_bank = ~work_bank;
  assign bist_idle = (bist_state == BIST_IDLE);

  // stream acceptance
  assign comp_ready = ~stream_hold & (comp_discard | ~comp_complete);
  assign loc_ready = ~stream_hold & (loc_discard | ~loc_complete);
  assign soft_free_buffer = (soft_state[0] == SOFT_FREE) | (soft_state[1] == SOFT_FREE);
  assign soft_have_buffer = (soft_count != 11'd0) | soft_free_buffer;
  assign soft_ready = ~stream_hold & (soft_discard | soft_have_buffer);
  assign soft_new_target = (soft_state[0] == SOFT_FREE) ? 1'b0 : 1'b1;

  assign comp_beat = comp_valid & comp_ready;
  assign loc_beat = loc_valid & loc_ready;
  assign soft_beat = soft_valid & soft_ready;
  assign comp_write = comp_beat & ~comp_discard;
  assign loc_write = loc_beat & ~loc_discard & loc_count[0];
  assign soft_write = soft_beat & ~soft_discard & soft_count[0];
  assign soft_complete = soft_beat & ~soft_discard & (soft_count == 11'd2047) & soft_last;

  // pairing, swap and pass start
  assign both_complete = comp_complete & loc_complete;
  assign numbers_equal = (comp_number == loc_number);
  assign comp_is_older = ((loc_number - comp_number) & 4'h8) == 4'h0 || ((loc_number - comp_number) == 4'h8);
  assign swap = both_complete & numbers_equal & ~pass_active & bist_idle;

  assign soft_candidate_valid = (soft_state[0] == SOFT_WAIT) | (soft_state[1] == SOFT_WAIT);
  assign soft_candidate = ((soft_state[0] == SOFT_WAIT) && (soft_state[1] == SOFT_WAIT)) ? soft_oldest : (soft_state[1] == SOFT_WAIT);
  assign soft_consider = soft_candidate_valid & ~pass_active & bist_idle & ~swap & work_present;
  assign soft_drop_candidate = soft_consider & ((soft_tag[soft_candidate] != work_tag) | (reest_count == 2'd3));
  assign guard_ok = ({1'b0, comp_count} + {1'b0, pass_guard}) < 14'd4096;
  assign soft_start = soft_consider & ~soft_drop_candidate & guard_ok;

  assign bist_launch = (bist_state == BIST_PEND) & ~pass_active;
  assign bist_finish = (bist_state == BIST_RUN) & bist_seen_busy & ~bist_busy;

  always_comb begin
    drop_count = 2'd0;
    if (swap || bist_launch) begin
      drop_count = 2'(soft_state[0] == SOFT_WAIT) + 2'(soft_state[1] == SOFT_WAIT) + 2'(soft_complete);
    end else if (soft_drop_candidate) begin
      drop_count = 2'd1;
    end
  end

  // stream counters
  pcc_clock_gate u_input_gate (
    .clk     (root_clk),
    .en      (unit_en & (in_reset | bist_finish | swap | (both_complete & ~numbers_equal) | comp_beat | loc_beat | soft_beat)),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  // composite input
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_discard <= 1'b1;
      comp_count <= '0;
      comp_number <= '0;
      comp_complete <= 1'b0;
    end else if (bist_finish) begin
      comp_discard <= 1'b1;
      comp_count <= '0;
      comp_complete <= 1'b0;
    end else if (swap) begin
      comp_count <= '0;
      comp_complete <= 1'b0;
    end else if (both_complete && !numbers_equal && comp_is_older) begin
      comp_count <= '0;
      comp_complete <= 1'b0;
    end else if (comp_beat) begin
      if (comp_discard) begin
        comp_discard <= ~comp_last;
      end else begin
        if (comp_count == 13'd0) begin
          comp_number <= comp_user;
        end
        if (comp_last && comp_count == 13'd4095) begin
          comp_count <= 13'd4096;
          comp_complete <= 1'b1;
        end else if (comp_last || comp_count == 13'd4095) begin
          comp_count <= '0;
          comp_discard <= ~comp_last;
        end else begin
          comp_count <= comp_count + 13'd1;
        end
      end
    end
  end

  // local input, two samples a word
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_discard <= 1'b1;
      loc_count <= '0;
      loc_number <= '0;
      loc_complete <= 1'b0;
    end else if (bist_finish) begin
      loc_discard <= 1'b1;
      loc_count <= '0;
      loc_complete <= 1'b0;
    end else if (swap) begin
      loc_count <= '0;
      loc_complete <= 1'b0;
    end else if (both_complete && !numbers_equal && !comp_is_older) begin
      loc_count <= '0;
      loc_complete <= 1'b0;
    end else if (loc_beat) begin
      if (loc_discard) begin
        loc_discard <= ~loc_last;
      end else begin
        if (loc_count == 13'd0) begin
          loc_number <= loc_user;
        end
        if (loc_last && loc_count == 13'd4095) begin
          loc_count <= 13'd4096;
          loc_complete <= 1'b1;
        end else if (loc_last || loc_count == 13'd4095) begin
          loc_count <= '0;
          loc_discard <= ~loc_last;
        end else begin
          loc_count <= loc_count + 13'd1;
        end
      end
    end
  end

  // first sample of each pair
  pcc_clock_gate u_loc_even_gate (
    .clk     (root_clk),
    .en      (unit_en & (loc_beat & ~loc_count[0] | in_reset)),
    .test_en (scan_en),
    .gclk    (loc_even_clk)
  );

  pcc_clock_gate u_soft_even_gate (
    .clk     (root_clk),
    .en      (unit_en & (soft_beat & ~soft_count[0] | in_reset)),
    .test_en (scan_en),
    .gclk    (soft_even_clk)
  );

  always_ff @(posedge loc_even_clk) begin
    loc_even_re <= loc_data[7:0];
    loc_even_im <= loc_data[15:8];
  end

  always_ff @(posedge soft_even_clk) begin
    soft_even_re <= soft_data[7:0];
    soft_even_im <= soft_data[15:8];
  end

  // soft input, two buffers
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_discard <= 1'b1;
      soft_count <= '0;
      soft_target <= 1'b0;
    end else if (bist_finish) begin
      soft_discard <= 1'b1;
      soft_count <= '0;
    end else if (soft_beat) begin
      if (soft_discard) begin
        soft_discard <= ~soft_last;
      end else begin
        if (soft_count == 11'd0) begin
          soft_target <= soft_new_target;
        end
        if (soft_last || soft_count == 11'd2047) begin
          soft_count <= '0;
          soft_discard <= ~soft_last;
        end else begin
          soft_count <= soft_count + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_state[0] <= SOFT_FREE;
      soft_state[1] <= SOFT_FREE;
      soft_tag[0] <= 1'b0;
      soft_tag[1] <= 1'b0;
      soft_oldest <= 1'b0;
    end else if (bist_finish) begin
      soft_state[0] <= SOFT_FREE;
      soft_state[1] <= SOFT_FREE;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic buffer_now;
        buffer_now = (soft_count == 11'd0) ? soft_new_target : soft_target;
        if (swap || bist_launch) begin
          if (soft_state[b] == SOFT_WAIT) begin
            soft_state[b] <= SOFT_FREE;
          end
        end else if (soft_start && soft_candidate == 1'(b)) begin
          soft_state[b] <= SOFT_BUSY;
        end else if (soft_drop_candidate && soft_candidate == 1'(b)) begin
          soft_state[b] <= SOFT_FREE;
        end else if (pass_done && pass_from_soft && pass_buffer == 1'(b)) begin
          soft_state[b] <= SOFT_FREE;
        end
        if (soft_beat && !soft_discard && buffer_now == 1'(b)) begin
          if (soft_complete) begin
            if (swap || bist_launch) begin
              soft_state[b] <= SOFT_FREE;
            end else begin
              soft_state[b] <= SOFT_WAIT;
              soft_tag[b] <= soft_user;
              if (soft_state[1-b] != SOFT_WAIT || (soft_drop_candidate || soft_start)) begin
                soft_oldest <= 1'(b);
              end
            end
          end else if (soft_last || soft_count == 11'd2047) begin
            soft_state[b] <= SOFT_FREE;
          end else begin
            soft_state[b] <= SOFT_FILL;
          end
        end
      end
    end
  end

  // cycles of a re-estimation pass, its start cycle included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle_count <= '0;
    end else if (soft_start) begin
      pass_cycle_count <= 16'd2;
    end else if (pass_active && pass_cycle_count != 16'hFFFF) begin
      pass_cycle_count <= pass_cycle_count + 16'd1;
    end
  end

  pcc_clock_gate u_last_pass_gate (
    .clk     (root_clk),
    .en      (unit_en & (in_reset | (pass_done & pass_from_soft))),
    .test_en (scan_en),
    .gclk    (last_pass_clk)
  );

  always_ff @(posedge last_pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pass_cycles <= '0;
    end else begin
      last_pass_cycles <= pass_cycle_count;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_bank <= 1'b0;
      work_present <= 1'b0;
      work_tag <= 1'b0;
      next_tag <= 1'b0;
      reest_count <= '0;
      pass_active <= 1'b0;
      pass_number <= '0;
      pass_buffer <= 1'b0;
      pass_from_soft <= 1'b0;
      stall_seen <= 1'b0;
    end else if (bist_finish) begin
      work_present <= 1'b0;
      work_tag <= 1'b0;
      next_tag <= 1'b0;
      reest_count <= '0;
      stall_seen <= 1'b0;
    end else if (swap) begin
      work_bank <= ~work_bank;
      work_present <= 1'b1;
      work_tag <= next_tag;
      next_tag <= ~next_tag;
      reest_count <= '0;
      pass_active <= 1'b1;
      pass_number <= 2'd0;
      pass_from_soft <= 1'b0;
      stall_seen <= 1'b0;
    end else if (soft_start) begin
      reest_count <= reest_count + 2'd1;
      pass_active <= 1'b1;
      pass_number <= reest_count + 2'd1;
      pass_buffer <= soft_candidate;
      pass_from_soft <= 1'b1;
    end else begin
      if (pass_done) begin
        pass_active <= 1'b0;
      end
      if (both_complete && numbers_equal && pass_active) begin
        stall_seen <= 1'b1;
      end
    end
  end

  assign pass_start = swap | soft_start;
  assign pass_start_number = swap ? 2'd0 : reest_count + 2'd1;
  assign comp_fill = comp_count;
  assign frame_swap = swap;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_stall <= 1'b0;
      ev_soft_drop <= '0;
      ev_tlast_comp <= 1'b0;
      ev_tlast_loc <= 1'b0;
      ev_tlast_soft <= 1'b0;
      ev_frame_drop <= 1'b0;
    end else begin
      ev_stall <= both_complete & numbers_equal & pass_active & ~stall_seen & ~bist_finish;
      ev_soft_drop <= drop_count;
      ev_tlast_comp <= comp_beat & ~comp_discard & ~bist_finish & (comp_last != (comp_count == 13'd4095));
      ev_tlast_loc <= loc_beat & ~loc_discard & ~bist_finish & (loc_last != (loc_count == 13'd4095));
      ev_tlast_soft <= soft_beat & ~soft_discard & ~bist_finish & (soft_last != (soft_count == 11'd2047));
      ev_frame_drop <= both_complete & ~numbers_equal & ~bist_finish;
    end
  end

  // memory test hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      drain_count <= '0;
      bist_seen_busy <= 1'b0;
      bist_go <= 1'b0;
      stream_hold <= 1'b0;
    end else begin
      bist_go <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (bist_req) begin
            bist_state <= BIST_PEND;
          end
        end
        BIST_PEND: begin
          if (bist_launch) begin
            bist_state <= BIST_DRAIN;
            stream_hold <= 1'b1;
            drain_count <= '0;
          end
        end
        BIST_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            bist_state <= BIST_RUN;
            bist_go <= 1'b1;
            bist_seen_busy <= 1'b0;
          end
        end
        default: begin
          if (bist_busy) begin
            bist_seen_busy <= 1'b1;
          end
          if (bist_finish) begin
            bist_state <= BIST_IDLE;
            stream_hold <= 1'b0;
          end
        end
      endcase
    end
  end

  assign bist_pending = ~bist_idle;

  // next-frame edge samples, read from the local fill bank at cancellation start
  assign edge_issue = edge_pending & ~loc_write;
  assign edge_read = edge_issue & ~loc_discard & (loc_count >= 13'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_pending <= 1'b0;
      ev_edge <= 1'b0;
    end else begin
      ev_edge <= edge_issue & ~edge_read;
      if (edge_req) begin
        edge_pending <= 1'b1;
      end else if (edge_issue) begin
        edge_pending <= 1'b0;
      end
    end
  end

  // macro access registers
  logic        cmp_men [2][4];
  logic        cmp_wen [2];
  logic        cmp_ren [2];
  logic        lc_men [2][2];
  logic        lc_wen [2];
  logic        lc_ren [2];
  logic        sf_men [2];
  logic        sf_wen [2];
  logic        sf_ren [2];

  logic signed [13:0] loc_index;
  logic               loc_in_frame;
  logic [5:0]         sweep_first;
  logic               sweep_uses_r;
  logic               sweep_uses_x;
  logic               loc_step;
  logic               soft_step;
  logic               loc_read;
  logic               soft_read;
  logic               comp_read;
  logic               comp_sweep_used;
  logic [1:0]         loc_class;

  assign loc_index = $signed({1'b0, step_t}) - 14'sd6;
  assign loc_in_frame = (loc_index >= 14'sd0) && (loc_index <= 14'sd4095);

  // operands of the sweep, LANES correlations to a sweep in the operand hub's order
  assign sweep_first = 6'(step_sweep) * 6'(LANES);
  assign sweep_uses_r = (step_kind == KIND_CANCEL) || (sweep_first < 6'd5);
  assign sweep_uses_x = (step_kind != KIND_CORR_S) || (sweep_first + 6'(LANES) > 6'd10);

  // one read a word: a local word at its even sample, a soft word at its first symbol
  assign loc_step = step_valid & sweep_uses_x;
  assign soft_step = step_valid & (step_kind == KIND_CORR_S);
  assign loc_read = loc_step & loc_in_frame & ~loc_index[0];
  assign soft_read = soft_step & (step_t < 13'd4096) & (step_t[1:0] == 2'd0);
  assign comp_read = comp_rd_valid & comp_sweep_used;

  // a composite read trails its step by 6 cycles in a correlation sweep, so the flag
  // changes at step 10, after the previous sweep's last read and before this one's first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_sweep_used <= 1'b0;
    end else if (step_valid && step_t == 13'd10) begin
      comp_sweep_used <= sweep_uses_r;
    end
  end

  always_comb begin
    if (loc_in_frame) begin
      loc_class = LOC_MEM;
    end else if (step_kind == KIND_CANCEL && (loc_index == -14'sd2 || loc_index == -14'sd1)) begin
      loc_class = LOC_PREV;
    end else if (step_kind == KIND_CANCEL && (loc_index == 14'sd4096 || loc_index == 14'sd4097)) begin
      loc_class = LOC_NEXT;
    end else begin
      loc_class = LOC_ZERO;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        cmp_wen[b] <= 1'b0;
        cmp_ren[b] <= 1'b0;
        lc_wen[b] <= 1'b0;
        lc_ren[b] <= 1'b0;
        sf_men[b] <= 1'b0;
        sf_wen[b] <= 1'b0;
        sf_ren[b] <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          cmp_men[b][i] <= 1'b0;
        end
        for (int i = 0; i < 2; i++) begin
          lc_men[b][i] <= 1'b0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_bank == 1'(b)) begin
          cmp_wen[b] <= comp_write;
          cmp_ren[b] <= 1'b0;
          for (int i = 0; i < 4; i++) begin
            cmp_men[b][i] <= comp_write & (comp_count[11:10] == 2'(i));
          end
          lc_wen[b] <= loc_write;
          lc_ren[b] <= edge_read;
          lc_men[b][0] <= (loc_write & ~loc_count[11]) | edge_read;
          lc_men[b][1] <= loc_write & loc_count[11];
        end else begin
          cmp_wen[b] <= 1'b0;
          cmp_ren[b] <= comp_read;
          for (int i = 0; i < 4; i++) begin
            cmp_men[b][i] <= comp_read & (comp_rd_index[11:10] == 2'(i));
          end
          lc_wen[b] <= 1'b0;
          lc_ren[b] <= loc_read;
          lc_men[b][0] <= loc_read & ~loc_index[11];
          lc_men[b][1] <= loc_read & loc_index[11];
        end
        if (soft_write && soft_target == 1'(b)) begin
          sf_men[b] <= 1'b1;
          sf_wen[b] <= 1'b1;
          sf_ren[b] <= 1'b0;
        end else begin
          sf_men[b] <= soft_read & (pass_buffer == 1'(b));
          sf_wen[b] <= 1'b0;
          sf_ren[b] <= soft_read & (pass_buffer == 1'(b));
        end
      end
    end
  end

  // read pipelines: access, macro, read register, side register, centre
  logic [4:1] lrd_valid;
  logic [4:1] lrd_first;
  logic [1:0] lrd_class [4:1];
  logic [4:1] lrd_half;
  logic [3:1] lrd_macro;
  logic [4:1] lrd_last_word;
  logic [4:1] srd_valid;
  logic [4:1] srd_first;
  logic [4:1] srd_shift;
  logic [4:1] srd_odd;
  logic [4:1] srd_zero;
  logic [4:1] srd_mem;
  logic [4:1] srd_half;
  logic [4:1] edge_stage;
  logic [5:1] crd_valid;
  logic [1:0] crd_index [3:1];

  logic        loc_pipe_clk;
  logic        soft_pipe_clk;
  logic        comp_pipe_clk;
  logic        edge_clk;
  logic        loc_word_read;
  logic        soft_word_read;
  logic        loc_last_load;
  logic [31:0] loc_side_word [2];
  logic [31:0] soft_side_word [2];
  logic [31:0] comp_select;
  logic [31:0] comp_carry;
  logic [31:0] loc_last_word;
  logic [31:0] loc_prev_word;
  logic [31:0] loc_next_word;
  logic        edge_zero;

  // the rotator and interpolator see only the steps of sweeps that use their samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrd_valid <= '0;
      srd_valid <= '0;
      crd_valid <= '0;
      edge_stage <= '0;
      loc_out_valid <= 1'b0;
      soft_out_valid <= 1'b0;
    end else begin
      lrd_valid <= {lrd_valid[3:1], loc_step};
      srd_valid <= {srd_valid[3:1], soft_step};
      crd_valid <= {crd_valid[4:1], comp_read};
      edge_stage <= {edge_stage[3:1], edge_read};
      loc_out_valid <= lrd_valid[4];
      soft_out_valid <= srd_valid[4];
    end
  end

  // local pipeline and centre select
  pcc_clock_gate u_loc_pipe_gate (
    .clk     (root_clk),
    .en      (unit_en & ((loc_step | (|lrd_valid)) | in_reset)),
    .test_en (scan_en),
    .gclk    (loc_pipe_clk)
  );

  always_ff @(posedge loc_pipe_clk) begin
    lrd_first <= {lrd_first[3:1], step_t == 13'd0};
    lrd_half <= {lrd_half[3:1], loc_index[0]};
    lrd_macro <= {lrd_macro[2:1], loc_index[11]};
    lrd_last_word <= {lrd_last_word[3:1], loc_in_frame && loc_index[11:1] == 11'd2047};
    lrd_class[1] <= loc_class;
    for (int k = 2; k <= 4; k++) begin
      lrd_class[k] <= lrd_class[k-1];
    end
    loc_out_first <= lrd_first[4];
    case (lrd_class[4])
      LOC_MEM: loc_out_sample <= lrd_half[4] ? loc_side_word[work_bank][31:16] : loc_side_word[work_bank][15:0];
      LOC_PREV: loc_out_sample <= lrd_half[4] ? loc_prev_word[31:16] : loc_prev_word[15:0];
      LOC_NEXT: loc_out_sample <= lrd_half[4] ? loc_next_word[31:16] : loc_next_word[15:0];
      default: loc_out_sample <= 16'd0;
    endcase
  end

  // soft pipeline and centre select
  pcc_clock_gate u_soft_pipe_gate (
    .clk     (root_clk),
    .en      (unit_en & ((soft_step | (|srd_valid)) | in_reset)),
    .test_en (scan_en),
    .gclk    (soft_pipe_clk)
  );

  always_ff @(posedge soft_pipe_clk) begin
    srd_first <= {srd_first[3:1], step_t == 13'd0};
    srd_shift <= {srd_shift[3:1], ~step_t[0]};
    srd_odd <= {srd_odd[3:1], step_t[0]};
    srd_zero <= {srd_zero[3:1], step_t < 13'd8 || step_t > 13'd4103};
    srd_mem <= {srd_mem[3:1], step_t < 13'd4096};
    srd_half <= {srd_half[3:1], step_t[1]};
    soft_out_clear <= srd_first[4];
    soft_out_shift <= srd_shift[4];
    soft_out_odd <= srd_odd[4];
    soft_out_zero <= srd_zero[4];
    if (!srd_mem[4]) begin
      soft_out_symbol <= 16'd0;
    end else if (srd_half[4]) begin
      soft_out_symbol <= soft_side_word[pass_buffer][31:16];
    end else begin
      soft_out_symbol <= soft_side_word[pass_buffer][15:0];
    end
  end

  // composite bank select and transport south
  pcc_clock_gate u_comp_pipe_gate (
    .clk     (root_clk),
    .en      (unit_en & ((comp_read | (|crd_valid)) | in_reset)),
    .test_en (scan_en),
    .gclk    (comp_pipe_clk)
  );

  always_ff @(posedge comp_pipe_clk) begin
    crd_index[1] <= comp_rd_index[11:10];
    crd_index[2] <= crd_index[1];
    crd_index[3] <= crd_index[2];
    comp_select <= sram_dout[4*work_bank+crd_index[3]];
    comp_carry <= comp_select;
    comp_out <= comp_carry;
  end

  // side registers at each end of the south edge, loaded only from a new read
  assign loc_word_read = lrd_valid[3] & (lrd_class[3] == LOC_MEM) & ~lrd_half[3];
  assign soft_word_read = srd_valid[3] & srd_mem[3] & ~srd_half[3] & srd_shift[3];

  // write data, addresses and side registers of each bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        filling;
    logic        cmp_addr_clk;
    logic        cmp_din_clk;
    logic        lc_addr_clk;
    logic        lc_din_clk;
    logic        sf_addr_clk;
    logic        sf_din_clk;
    logic        loc_side_clk;
    logic        soft_side_clk;
    logic [9:0]  cmp_addr;
    logic [31:0] cmp_din;
    logic [9:0]  lc_addr;
    logic [31:0] lc_din;
    logic [9:0]  sf_addr;
    logic [31:0] sf_din;
    logic [31:0] loc_side;
    logic [31:0] soft_side;

    assign filling = (fill_bank == 1'(b));

    pcc_clock_gate u_cmp_addr_gate (
      .clk     (root_clk),
      .en      (unit_en & ((filling ? comp_write : comp_read) | in_reset)),
      .test_en (scan_en),
      .gclk    (cmp_addr_clk)
    );

    pcc_clock_gate u_cmp_din_gate (
      .clk     (root_clk),
      .en      (unit_en & (filling & comp_write | in_reset)),
      .test_en (scan_en),
      .gclk    (cmp_din_clk)
    );

    pcc_clock_gate u_lc_addr_gate (
      .clk     (root_clk),
      .en      (unit_en & ((filling ? (loc_write | edge_read) : loc_read) | in_reset)),
      .test_en (scan_en),
      .gclk    (lc_addr_clk)
    );

    pcc_clock_gate u_lc_din_gate (
      .clk     (root_clk),
      .en      (unit_en & (filling & loc_write | in_reset)),
      .test_en (scan_en),
      .gclk    (lc_din_clk)
    );

    pcc_clock_gate u_sf_addr_gate (
      .clk     (root_clk),
      .en      (unit_en & (((soft_write & (soft_target == 1'(b))) | (soft_read & (pass_buffer == 1'(b)))) | in_reset)),
      .test_en (scan_en),
      .gclk    (sf_addr_clk)
    );

    pcc_clock_gate u_sf_din_gate (
      .clk     (root_clk),
      .en      (unit_en & ((soft_write & (soft_target == 1'(b))) | in_reset)),
      .test_en (scan_en),
      .gclk    (sf_din_clk)
    );

    always_ff @(posedge cmp_addr_clk) begin
      if (filling) begin
        cmp_addr <= comp_count[9:0];
      end else begin
        cmp_addr <= comp_rd_index[9:0];
      end
    end

    always_ff @(posedge cmp_din_clk) begin
      cmp_din <= comp_data;
    end

    always_ff @(posedge lc_addr_clk) begin
      if (filling) begin
        lc_addr <= edge_read ? 10'd0 : loc_count[10:1];
      end else begin
        lc_addr <= loc_index[10:1];
      end
    end

    always_ff @(posedge lc_din_clk) begin
      lc_din <= {loc_data, loc_even_im, loc_even_re};
    end

    always_ff @(posedge sf_addr_clk) begin
      if (soft_write && soft_target == 1'(b)) begin
        sf_addr <= soft_count[10:1];
      end else begin
        sf_addr <= step_t[11:2];
      end
    end

    always_ff @(posedge sf_din_clk) begin
      sf_din <= {soft_data, soft_even_im, soft_even_re};
    end

    // macro numbering of the memory test
    for (genvar i = 0; i < 4; i++) begin : g_comp
      assign sram_men[4*b+i] = cmp_men[b][i];
      assign sram_wen[4*b+i] = cmp_wen[b];
      assign sram_ren[4*b+i] = cmp_ren[b];
      assign sram_addr[4*b+i] = cmp_addr;
      assign sram_din[4*b+i] = cmp_din;
    end

    for (genvar i = 0; i < 2; i++) begin : g_loc
      assign sram_men[8+2*b+i] = lc_men[b][i];
      assign sram_wen[8+2*b+i] = lc_wen[b];
      assign sram_ren[8+2*b+i] = lc_ren[b];
      assign sram_addr[8+2*b+i] = lc_addr;
      assign sram_din[8+2*b+i] = lc_din;
    end

    assign sram_men[12+b] = sf_men[b];
    assign sram_wen[12+b] = sf_wen[b];
    assign sram_ren[12+b] = sf_ren[b];
    assign sram_addr[12+b] = sf_addr;
    assign sram_din[12+b] = sf_din;

    // the work bank's side register takes the word of its even sample, the fill bank's the edge word
    pcc_clock_gate u_loc_side_gate (
      .clk     (root_clk),
      .en      (unit_en & (((work_bank == 1'(b)) ? loc_word_read : edge_stage[3]) | in_reset)),
      .test_en (scan_en),
      .gclk    (loc_side_clk)
    );

    pcc_clock_gate u_soft_side_gate (
      .clk     (root_clk),
      .en      (unit_en & ((soft_word_read & (pass_buffer == 1'(b))) | in_reset)),
      .test_en (scan_en),
      .gclk    (soft_side_clk)
    );

    always_ff @(posedge loc_side_clk) begin
      if (work_bank == 1'(b) && lrd_macro[3]) begin
        loc_side <= sram_dout[8+2*b+1];
      end else begin
        loc_side <= sram_dout[8+2*b];
      end
    end

    always_ff @(posedge soft_side_clk) begin
      soft_side <= sram_dout[12+b];
    end

    assign loc_side_word[b] = loc_side;
    assign soft_side_word[b] = soft_side;
  end

  // frame edge words
  assign edge_zero = edge_issue & ~edge_read;
  assign loc_last_load = lrd_valid[4] & lrd_last_word[4];

  pcc_clock_gate u_edge_gate (
    .clk     (root_clk),
    .en      (unit_en & (in_reset | bist_finish | loc_last_load | swap | edge_zero | edge_stage[4])),
    .test_en (scan_en),
    .gclk    (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_last_word <= '0;
      loc_prev_word <= '0;
      loc_next_word <= '0;
    end else if (bist_finish) begin
      loc_last_word <= '0;
      loc_prev_word <= '0;
      loc_next_word <= '0;
    end else begin
      if (loc_last_load) begin
        loc_last_word <= loc_side_word[work_bank];
      end
      if (swap) begin
        loc_prev_word <= loc_last_word;
      end
      if (edge_zero) begin
        loc_next_word <= (loc_count == 13'd1 && !loc_discard) ? {16'd0, loc_even_im, loc_even_re} : 32'd0;
      end else if (edge_stage[4]) begin
        loc_next_word <= loc_side_word[fill_bank];
      end
    end
  end

  // clock request of this unit
  always_comb begin
    wake = pass_active | ~bist_idle | both_complete | edge_pending | (|edge_stage) | (|lrd_valid) | (|srd_valid);
    wake = wake | ev_stall | (|ev_soft_drop) | ev_tlast_comp | ev_tlast_loc | ev_tlast_soft | ev_edge | ev_frame_drop;
    for (int b = 0; b < 2; b++) begin
      wake = wake | (soft_state[b] != SOFT_FREE) | cmp_wen[b] | cmp_ren[b] | lc_wen[b] | lc_ren[b] | sf_men[b];
    end
  end

endmodule
