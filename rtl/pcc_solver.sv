module pcc_solver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_en,
  input  logic               scan_en,
  input  logic               corr_wr,
  input  logic [4:0]         corr_index,
  input  logic signed [40:0] corr_re,
  input  logic signed [40:0] corr_im,
  input  logic               start,
  input  logic [1:0]         pass,
  input  logic [3:0]         iterations,
  input  logic [31:0]        floor,
  output logic               busy,
  output logic               done,
  output logic [159:0]       taps_re,
  output logic [159:0]       taps_im
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    DIAG_X,
    DIAG_S,
    INIT,
    RUN
  } state_t;

  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_P,
    SLOT_TERM,
    SLOT_Q_RE,
    SLOT_Q_IM
  } slot_t;

  // correlation store in block floating point: a mantissa of 22 bits (26 for p)
  // and the right shift that produced it; the diagonals keep their whole I part
  logic signed [21:0] r_mant_re [17];
  logic signed [21:0] r_mant_im [17];
  logic [4:0]         r_exp_re [17];
  logic [4:0]         r_exp_im [17];
  logic signed [25:0] p_mant_re [10];
  logic signed [25:0] p_mant_im [10];
  logic [3:0]         p_exp_re [10];
  logic [3:0]         p_exp_im [10];
  logic signed [40:0] diag_x;
  logic signed [40:0] diag_s;

  logic               write_p;
  logic               write_r;
  logic [3:0]         write_p_addr;
  logic [4:0]         write_r_addr;
  logic signed [25:0] write_mant_re;
  logic signed [25:0] write_mant_im;
  logic [4:0]         write_exp_re;
  logic [4:0]         write_exp_im;

  // solve control
  state_t             state;
  logic [1:0]         solve_pass;
  logic [3:0]         solve_iterations;
  logic               active_x;
  logic               active_s;
  logic [4:0]         scale;
  logic [20:0]        diag_x_scaled;
  logic [20:0]        diag_s_scaled;
  logic               joint;
  logic               only_s;
  logic [3:0]         row;
  logic [3:0]         slot;
  logic [3:0]         iteration;
  logic               flush;
  logic               has_prev;
  logic [3:0]         prev_unknown;

  // reciprocal
  logic               recip_start;
  logic [20:0]        recip_value;
  logic               recip_done;
  logic [20:0]        recip_quotient;
  logic [4:0]         recip_shift;
  logic               recip_for_s;
  logic               recip_s_pending;
  logic               ready_x;
  logic               ready_s;
  logic [20:0]        q_x;
  logic [20:0]        q_s;
  logic [4:0]         z_x;
  logic [4:0]         z_s;

  // taps
  logic signed [15:0] h_re [10];
  logic signed [15:0] h_im [10];

  // issue
  slot_t              issue_kind;
  logic [3:0]         issue_m;
  logic               issue_stall;
  logic [3:0]         row_last_slot;
  logic [3:0]         base;
  logic [3:0]         unknown_i;
  logic [4:0]         local_j;
  logic [3:0]         unknown_j;
  logic signed [4:0]  lag;
  logic [3:0]         lag_abs;
  logic [4:0]         term_addr;
  logic               term_conj;

  // pipeline
  slot_t              s0_kind;
  logic               s0_conj;
  logic               s0_for_s;
  logic [3:0]         s0_target;
  logic [3:0]         s0_unknown_i;
  logic [3:0]         s0_unknown_j;
  logic [4:0]         s0_term_addr;
  logic [3:0]         tap_index;
  logic [3:0]         rhs_index;
  logic [4:0]         store_index;

  slot_t              s1_kind;
  logic               s1_conj;
  logic               s1_for_s;
  logic [3:0]         s1_target;
  logic signed [25:0] s1_mant_re;
  logic signed [25:0] s1_mant_im;
  logic [4:0]         s1_exp_re;
  logic [4:0]         s1_exp_im;
  logic signed [15:0] s1_h_re;
  logic signed [15:0] s1_h_im;

  logic signed [25:0] scaled_re;
  logic signed [25:0] scaled_im;
  logic signed [21:0] coef_re;
  logic signed [21:0] coef_im;
  logic signed [41:0] acc_sel;
  logic [4:0]         z_sel;
  logic [20:0]        q_sel;
  logic signed [61:0] acc_shifted;
  logic signed [37:0] acc_norm;

  slot_t              s2_kind;
  logic               s2_conj;
  logic [3:0]         s2_target;
  logic signed [22:0] s2_x1;
  logic signed [15:0] s2_y1;
  logic signed [21:0] s2_x2;
  logic signed [16:0] s2_y2;
  logic signed [21:0] s2_x3;
  logic signed [16:0] s2_y3;

  slot_t              s3_kind;
  logic               s3_conj;
  logic [3:0]         s3_target;
  logic signed [38:0] s3_k1;
  logic signed [38:0] s3_k2;
  logic signed [38:0] s3_k3;

  logic signed [58:0] tap_product;
  logic signed [18:0] tap_rounded;
  logic [39:0]        tap_fraction_unused;
  logic signed [15:0] tap_new;

  slot_t              s4_kind;
  logic signed [37:0] s4_prod_re;
  logic signed [37:0] s4_prod_im;

  logic signed [25:0] p_hold_re;
  logic signed [25:0] p_hold_im;
  logic signed [41:0] acc_re;
  logic signed [41:0] acc_im;
  logic signed [41:0] acc_hold_re;
  logic signed [41:0] acc_hold_im;
  logic [38:0]        acc_low_re;
  logic [38:0]        acc_low_im;
  logic [3:0]         acc_up_re;
  logic [3:0]         acc_up_im;
  logic [3:0]         acc_down_re;
  logic [3:0]         acc_down_im;
  logic [3:0]         acc_flip_re;
  logic [3:0]         acc_flip_im;

  logic               store_clk;
  logic               quotient_clk;
  logic               p_hold_clk;
  logic               acc_clk;
  logic               acc_hold_clk;
  logic               taps_clk;
  logic               tap_write;

  function automatic logic [30:0] normalize(input logic [40:0] value, input logic wide);
    logic [5:0]  width;
    logic [4:0]  exponent;
    logic [25:0] shifted;
    width = 6'd1;
    for (int b = 0; b < 40; b++) begin
      if (value[b] != value[40]) begin
        width = 6'(b + 2);
      end
    end
    if (wide) begin
      exponent = (width > 6'd26) ? 5'(width - 6'd26) : 5'd0;
    end else begin
      exponent = (width > 6'd22) ? 5'(width - 6'd22) : 5'd0;
    end
    shifted = 26'($signed(value) >>> exponent);
    return {exponent, shifted};
  endfunction

  // shift by the solve's scale and saturate to the symmetric range
  function automatic logic [25:0] rescale(input logic [25:0] mant, input logic [4:0] exponent,
                                          input logic [4:0] shift_total, input logic wide);
    logic [25:0] limit;
    logic [25:0] shifted;
    limit = wide ? 26'h1ffffff : 26'h01fffff;
    shifted = 26'($signed(mant) >>> (shift_total - exponent));
    if (shift_total < exponent) begin
      shifted = mant[25] ? -limit : limit;
    end else if (shifted == -limit - 26'd1) begin
      shifted = -limit;
    end
    return shifted;
  endfunction

  // store write
  always_comb begin
    write_p = 1'b0;
    write_r = 1'b0;
    write_p_addr = 4'(corr_index);
    write_r_addr = corr_index - 5'd12;
    if (corr_index <= 5'd4) begin
      write_p = 1'b1;
    end else if (corr_index >= 5'd6 && corr_index <= 5'd9) begin
      write_r = 1'b1;
      write_r_addr = corr_index - 5'd6;
    end else if (corr_index >= 5'd10 && corr_index <= 5'd14) begin
      write_p = 1'b1;
      write_p_addr = 4'(corr_index - 5'd5);
    end else if (corr_index >= 5'd16 && corr_index <= 5'd28) begin
      write_r = 1'b1;
    end
  end

  assign {write_exp_re, write_mant_re} = normalize(corr_re, write_p);
  assign {write_exp_im, write_mant_im} = normalize(corr_im, write_p);

  // the store is written only by the gather, and read for the rest of the solve
  pcc_clock_gate u_store_gate (
    .clk     (root_clk),
    .en      (unit_en & (corr_wr | ~rst_n)),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (write_p) begin
      p_mant_re[write_p_addr] <= write_mant_re;
      p_mant_im[write_p_addr] <= write_mant_im;
      p_exp_re[write_p_addr] <= write_exp_re[3:0];
      p_exp_im[write_p_addr] <= write_exp_im[3:0];
    end
    if (write_r) begin
      r_mant_re[write_r_addr] <= write_mant_re[21:0];
      r_mant_im[write_r_addr] <= write_mant_im[21:0];
      r_exp_re[write_r_addr] <= write_exp_re;
      r_exp_im[write_r_addr] <= write_exp_im;
    end
    if (corr_index == 5'd5) begin
      diag_x <= corr_re;
    end
    if (corr_index == 5'd15) begin
      diag_s <= corr_re;
    end
  end

  // setup: activity, scale, scaled diagonals
  logic [40:0]        floor_min;
  logic signed [40:0] diag_max;
  logic [5:0]         diag_length;
  logic [20:0]        diag_shifted;

  assign floor_min = (floor == 32'd0) ? 41'd1 : {9'd0, floor};

  always_comb begin
    diag_max = diag_s;
    if (active_x && (!active_s || diag_x >= diag_s)) begin
      diag_max = diag_x;
    end
    diag_length = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (diag_max[b]) begin
        diag_length = 6'(b + 1);
      end
    end
  end

  assign diag_shifted = 21'((state == DIAG_X ? diag_x : diag_s) >>> scale);

  // row schedule
  assign row_last_slot = joint ? 4'd11 : 4'd9;
  assign base = only_s ? 4'd5 : 4'd0;
  assign unknown_i = row + base;

  always_comb begin
    issue_kind = SLOT_NONE;
    issue_m = slot;
    if (slot == 4'd0) begin
      issue_kind = SLOT_P;
    end else if (slot <= 4'd3) begin
      issue_kind = flush ? SLOT_NONE : SLOT_TERM;
    end else if (slot == 4'd4) begin
      issue_kind = has_prev ? SLOT_Q_RE : SLOT_NONE;
    end else if (slot == 4'd5) begin
      issue_kind = has_prev ? SLOT_Q_IM : SLOT_NONE;
    end else if (joint) begin
      issue_kind = flush ? SLOT_NONE : SLOT_TERM;
      issue_m = slot - 4'd2;
    end else if (slot == 4'd9) begin
      issue_kind = flush ? SLOT_NONE : SLOT_TERM;
      issue_m = 4'd4;
    end
    if (state != RUN) begin
      issue_kind = SLOT_NONE;
    end
  end

  assign issue_stall = (issue_kind == SLOT_Q_RE) && !(prev_unknown >= 4'd5 ? ready_s : ready_x);

  always_comb begin
    local_j = 5'(row) + 5'(issue_m);
    if (local_j >= (joint ? 5'd10 : 5'd5)) begin
      local_j = local_j - (joint ? 5'd10 : 5'd5);
    end
  end

  assign unknown_j = 4'(local_j) + base;

  // coefficient of unknown j in row i
  always_comb begin
    lag = 5'(unknown_j) - 5'(unknown_i);
    lag_abs = 4'(lag[4] ? -lag : lag);
    term_conj = lag[4];
    if (unknown_i < 4'd5 && unknown_j < 4'd5) begin
      term_addr = 5'(lag_abs) - 5'd1;
    end else if (unknown_i >= 4'd5 && unknown_j >= 4'd5) begin
      term_addr = 5'(lag_abs) + 5'd3;
    end else if (unknown_i < 4'd5) begin
      term_addr = 5'd17 - 5'(lag);
      term_conj = 1'b1;
    end else begin
      term_addr = 5'd17 + 5'(lag);
      term_conj = 1'b0;
    end
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      solve_pass <= 2'd0;
      solve_iterations <= 4'd1;
      active_x <= 1'b0;
      active_s <= 1'b0;
      scale <= 5'd0;
      diag_x_scaled <= 21'd0;
      diag_s_scaled <= 21'd0;
      joint <= 1'b0;
      only_s <= 1'b0;
      row <= 4'd0;
      slot <= 4'd0;
      iteration <= 4'd0;
      flush <= 1'b0;
      has_prev <= 1'b0;
      prev_unknown <= 4'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            solve_pass <= pass;
            solve_iterations <= (iterations == 4'd0) ? 4'd1 : iterations;
            active_x <= diag_x >= $signed(floor_min);
            active_s <= (pass != 2'd0) && (diag_s >= $signed(floor_min));
            state <= SCALE;
          end
        end
        SCALE: begin
          scale <= (diag_length > 6'd21) ? 5'(diag_length - 6'd21) : 5'd0;
          if (active_x || active_s) begin
            state <= DIAG_X;
          end else begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        DIAG_X: begin
          diag_x_scaled <= diag_shifted;
          state <= DIAG_S;
        end
        DIAG_S: begin
          diag_s_scaled <= diag_shifted;
          state <= INIT;
        end
        INIT: begin
          // a diagonal that scales below 2^10 drops its carrier out of the solve
          active_x <= active_x && (diag_x_scaled[20:10] != 11'd0);
          active_s <= active_s && (diag_s_scaled[20:10] != 11'd0);
          joint <= active_x && (diag_x_scaled[20:10] != 11'd0) && active_s && (diag_s_scaled[20:10] != 11'd0);
          only_s <= !(active_x && (diag_x_scaled[20:10] != 11'd0));
          row <= 4'd0;
          slot <= 4'd0;
          iteration <= 4'd0;
          flush <= 1'b0;
          has_prev <= 1'b0;
          if ((active_x && (diag_x_scaled[20:10] != 11'd0)) || (active_s && (diag_s_scaled[20:10] != 11'd0))) begin
            state <= RUN;
          end else begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        RUN: begin
          if (!issue_stall) begin
            if (slot == row_last_slot) begin
              slot <= 4'd0;
              has_prev <= 1'b1;
              prev_unknown <= unknown_i;
              if (flush) begin
                busy <= 1'b0;
                done <= 1'b1;
                state <= IDLE;
              end else if (row == (joint ? 4'd9 : 4'd4)) begin
                row <= 4'd0;
                iteration <= iteration + 4'd1;
                if (iteration == solve_iterations - 4'd1) begin
                  flush <= 1'b1;
                end
              end else begin
                row <= row + 4'd1;
              end
            end else begin
              slot <= slot + 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // reciprocal of each active diagonal, x first
  assign recip_start = state == INIT;
  assign recip_value = (active_x && (diag_x_scaled[20:10] != 11'd0)) ? diag_x_scaled : diag_s_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_for_s <= 1'b0;
      recip_s_pending <= 1'b0;
      ready_x <= 1'b0;
      ready_s <= 1'b0;
    end else begin
      if (state == INIT) begin
        recip_for_s <= !(active_x && (diag_x_scaled[20:10] != 11'd0));
        recip_s_pending <= active_x && (diag_x_scaled[20:10] != 11'd0) && active_s && (diag_s_scaled[20:10] != 11'd0);
        ready_x <= 1'b0;
        ready_s <= 1'b0;
      end else if (recip_done) begin
        if (recip_for_s) begin
          ready_s <= 1'b1;
        end else begin
          ready_x <= 1'b1;
        end
        if (recip_s_pending) begin
          recip_for_s <= 1'b1;
          recip_s_pending <= 1'b0;
        end
      end
    end
  end

  pcc_clock_gate u_quotient_gate (
    .clk     (root_clk),
    .en      (unit_en & (recip_done | ~rst_n)),
    .test_en (scan_en),
    .gclk    (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    if (recip_for_s) begin
      q_s <= recip_quotient;
      z_s <= recip_shift;
    end else begin
      q_x <= recip_quotient;
      z_x <= recip_shift;
    end
  end

  pcc_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .root_clk (root_clk),
    .unit_en  (unit_en),
    .scan_en  (scan_en),
    .start    (recip_start || (recip_done && recip_s_pending)),
    .value    (recip_done ? diag_s_scaled : recip_value),
    .done     (recip_done),
    .quotient (recip_quotient),
    .shift    (recip_shift)
  );

  // issue: register the read indices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_kind <= SLOT_NONE;
    end else begin
      s0_kind <= issue_stall ? SLOT_NONE : issue_kind;
    end
  end

  always_ff @(posedge clk) begin
    s0_conj <= term_conj;
    s0_for_s <= prev_unknown >= 4'd5;
    s0_target <= prev_unknown;
    s0_unknown_i <= unknown_i;
    s0_unknown_j <= unknown_j;
    s0_term_addr <= term_addr;
  end

  // read the store and the taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_kind <= SLOT_NONE;
    end else begin
      s1_kind <= s0_kind;
    end
  end

  // the sequence never forms an index past the arrays, but a read must still
  // have a defined value there, or the netlist is free to differ from the RTL
  assign tap_index = (s0_unknown_j < 4'd10) ? s0_unknown_j : 4'd0;
  assign rhs_index = (s0_unknown_i < 4'd10) ? s0_unknown_i : 4'd0;
  assign store_index = (s0_term_addr < 5'd17) ? s0_term_addr : 5'd0;

  always_ff @(posedge clk) begin
    s1_conj <= s0_conj;
    s1_for_s <= s0_for_s;
    s1_target <= s0_target;
    s1_h_re <= h_re[tap_index];
    s1_h_im <= h_im[tap_index];
    if (s0_kind == SLOT_P) begin
      s1_mant_re <= p_mant_re[rhs_index];
      s1_mant_im <= p_mant_im[rhs_index];
      s1_exp_re <= {1'b0, p_exp_re[rhs_index]};
      s1_exp_im <= {1'b0, p_exp_im[rhs_index]};
    end else begin
      s1_mant_re <= 26'(r_mant_re[store_index]);
      s1_mant_im <= 26'(r_mant_im[store_index]);
      s1_exp_re <= r_exp_re[store_index];
      s1_exp_im <= r_exp_im[store_index];
    end
  end

  // scale the coefficient, or normalize the sum for the divide
  assign scaled_re = rescale(s1_mant_re, s1_exp_re, scale, s1_kind == SLOT_P);
  assign scaled_im = rescale(s1_mant_im, s1_exp_im, scale, s1_kind == SLOT_P);
  assign coef_re = scaled_re[21:0];
  assign coef_im = scaled_im[21:0];

  assign acc_sel = (s1_kind == SLOT_Q_IM) ? acc_hold_im : acc_hold_re;
  assign z_sel = s1_for_s ? z_s : z_x;
  assign q_sel = s1_for_s ? q_s : q_x;
  assign acc_shifted = 62'(acc_sel) <<< z_sel;

  // the product with q saturates whenever the shifted sum leaves 38 bits, so clamp it there
  always_comb begin
    acc_norm = acc_shifted[37:0];
    if (acc_shifted[61:37] != {25{acc_shifted[61]}}) begin
      acc_norm = acc_shifted[61] ? {1'b1, 37'd0} : {1'b0, {37{1'b1}}};
    end
  end

  pcc_clock_gate u_p_hold_gate (
    .clk     (root_clk),
    .en      (unit_en & (s1_kind == SLOT_P | ~rst_n)),
    .test_en (scan_en),
    .gclk    (p_hold_clk)
  );

  always_ff @(posedge p_hold_clk) begin
    p_hold_re <= scaled_re;
    p_hold_im <= scaled_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_kind <= SLOT_NONE;
    end else begin
      s2_kind <= s1_kind;
    end
  end

  always_ff @(posedge clk) begin
    s2_conj <= s1_conj;
    s2_target <= s1_target;
    if (s1_kind == SLOT_Q_RE || s1_kind == SLOT_Q_IM) begin
      s2_x1 <= 23'(q_sel);
      s2_y1 <= 16'(acc_norm[14:0]);
      s2_x2 <= 22'(q_sel);
      s2_y2 <= 17'(acc_norm[29:15]);
      s2_x3 <= 22'(q_sel);
      s2_y3 <= 17'($signed(acc_norm[37:30]));
    end else begin
      s2_x1 <= s1_conj ? 23'(coef_re) - 23'(coef_im) : 23'(coef_re) + 23'(coef_im);
      s2_y1 <= s1_h_re;
      s2_x2 <= coef_re;
      s2_y2 <= 17'(s1_h_im) - 17'(s1_h_re);
      s2_x3 <= coef_im;
      s2_y3 <= 17'(s1_h_re) + 17'(s1_h_im);
    end
  end

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_kind <= SLOT_NONE;
    end else begin
      s3_kind <= s2_kind;
    end
  end

  always_ff @(posedge clk) begin
    s3_conj <= s2_conj;
    s3_target <= s2_target;
    s3_k1 <= s2_x1 * s2_y1;
    s3_k2 <= s2_x2 * s2_y2;
    s3_k3 <= s2_x3 * s2_y3;
  end

  // complex product, or the new tap
  assign tap_product = 59'(s3_k1) + (59'(s3_k2) <<< 15) + (59'(s3_k3) <<< 30) + 59'sh8000000000;
  assign {tap_rounded, tap_fraction_unused} = tap_product;

  always_comb begin
    tap_new = tap_rounded[15:0];
    if (tap_rounded > 19'sd32767) begin
      tap_new = 16'sh7fff;
    end else if (tap_rounded < -19'sd32768) begin
      tap_new = -16'sh8000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_kind <= SLOT_NONE;
    end else begin
      s4_kind <= s3_kind;
    end
  end

  always_ff @(posedge clk) begin
    s4_prod_re <= s3_conj ? 38'(s3_k1) + 38'(s3_k3) : 38'(s3_k1) - 38'(s3_k3);
    s4_prod_im <= 38'(s3_k1) + 38'(s3_k2);
  end

  // accumulate
  // the low 38 bits subtract, and the product's sign less their borrow steps the high bits
  // by flipping prefix masks of the accumulator, so the borrow chain ends at bit 38
  assign acc_low_re = {1'b0, acc_re[37:0]} - {1'b0, s4_prod_re};
  assign acc_low_im = {1'b0, acc_im[37:0]} - {1'b0, s4_prod_im};

  assign acc_up_re[0] = 1'b1;
  assign acc_up_im[0] = 1'b1;
  assign acc_down_re[0] = 1'b1;
  assign acc_down_im[0] = 1'b1;

  for (genvar b = 1; b < 4; b++) begin : g_acc_mask
    assign acc_up_re[b] = &acc_re[37+b:38];
    assign acc_up_im[b] = &acc_im[37+b:38];
    assign acc_down_re[b] = ~|acc_re[37+b:38];
    assign acc_down_im[b] = ~|acc_im[37+b:38];
  end

  always_comb begin
    acc_flip_re = '0;
    if (s4_prod_re[37] && !acc_low_re[38]) begin
      acc_flip_re = acc_up_re;
    end else if (!s4_prod_re[37] && acc_low_re[38]) begin
      acc_flip_re = acc_down_re;
    end
    acc_flip_im = '0;
    if (s4_prod_im[37] && !acc_low_im[38]) begin
      acc_flip_im = acc_up_im;
    end else if (!s4_prod_im[37] && acc_low_im[38]) begin
      acc_flip_im = acc_down_im;
    end
  end

  pcc_clock_gate u_acc_gate (
    .clk     (root_clk),
    .en      (unit_en & (((s4_kind == SLOT_P) | (s4_kind == SLOT_TERM)) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (s4_kind == SLOT_P) begin
      acc_re <= 42'(p_hold_re) <<< 10;
      acc_im <= 42'(p_hold_im) <<< 10;
    end else begin
      acc_re <= {acc_re[41:38] ^ acc_flip_re, acc_low_re[37:0]};
      acc_im <= {acc_im[41:38] ^ acc_flip_im, acc_low_im[37:0]};
    end
  end

  pcc_clock_gate u_acc_hold_gate (
    .clk     (root_clk),
    .en      (unit_en & (s4_kind == SLOT_P | ~rst_n)),
    .test_en (scan_en),
    .gclk    (acc_hold_clk)
  );

  always_ff @(posedge acc_hold_clk) begin
    acc_hold_re <= acc_re;
    acc_hold_im <= acc_im;
  end

  // taps; the gate opens in reset, so that the asynchronous reset also acts at an edge
  assign tap_write = (state == SCALE && !active_x && !active_s) || state == INIT || s3_kind == SLOT_Q_RE ||
                     s3_kind == SLOT_Q_IM;

  pcc_clock_gate u_taps_gate (
    .clk     (root_clk),
    .en      (unit_en & (tap_write | ~rst_n)),
    .test_en (scan_en),
    .gclk    (taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 10; i++) begin
        h_re[i] <= 16'sd0;
        h_im[i] <= 16'sd0;
      end
    end else if (state == SCALE && !active_x && !active_s) begin
      for (int i = 0; i < 10; i++) begin
        h_re[i] <= 16'sd0;
        h_im[i] <= 16'sd0;
      end
    end else if (state == INIT) begin
      for (int i = 0; i < 10; i++) begin
        if (i < 5 ? !(active_x && (diag_x_scaled[20:10] != 11'd0)) || solve_pass == 2'd0
                  : !(active_s && (diag_s_scaled[20:10] != 11'd0)) || solve_pass <= 2'd1) begin
          h_re[i] <= 16'sd0;
          h_im[i] <= 16'sd0;
        end
      end
    end else if (s3_kind == SLOT_Q_RE) begin
      h_re[s3_target] <= tap_new;
    end else begin
      h_im[s3_target] <= tap_new;
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      taps_re[16 * i +: 16] = h_re[i];
      taps_im[16 * i +: 16] = h_im[i];
    end
  end

endmodule
