module pcc_operand_hub #(
  parameter int LANES = 5
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            root_clk,
  input  logic                            unit_en,
  input  logic                            scan_en,

  input  logic                            step_valid,
  input  logic [12:0]                     step_t,
  input  logic [1:0]                      step_kind,
  input  logic [2:0]                      step_sweep,

  input  logic signed [11:0]              x_re,
  input  logic signed [11:0]              x_im,
  input  logic signed [11:0]              s_re,
  input  logic signed [11:0]              s_im,
  input  logic [31:0]                     r_word,
  input  logic [79:0]                     taps_re,
  input  logic [79:0]                     taps_im,

  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_first,
  output logic [LANES-1:0]                lane_conj,
  output logic [LANES-1:0][15:0]          lane_a_re,
  output logic [LANES-1:0][15:0]          lane_a_im,
  output logic [LANES-1:0][11:0]          lane_b_re,
  output logic [LANES-1:0][11:0]          lane_b_im,
  input  logic [LANES-1:0][28:0]          prod_re,
  input  logic [LANES-1:0][28:0]          prod_im,
  output logic                            gather_load,
  output logic                            x_use,
  output logic                            s_use,

  output logic                            y_valid,
  output logic signed [21:0]              y_re,
  output logic signed [21:0]              y_im
);

  localparam int STEP_DELAY = 11;
  localparam logic [1:0] KIND_CORR_X = 2'd0;
  localparam logic [1:0] KIND_CORR_S = 2'd1;
  localparam logic [1:0] KIND_CANCEL = 2'd2;

  // operand sources in the delay lines
  localparam int SRC_R = 0;
  localparam int SRC_X = 1;
  localparam int SRC_S = 10;

  logic [STEP_DELAY:1]       d_valid;
  logic [STEP_DELAY:1]       d_beat;
  logic [STEP_DELAY:1]       d_first;
  logic [STEP_DELAY:1]       d_last;
  logic [1:0]                d_kind [STEP_DELAY:1];
  logic [2:0]                d_sweep [STEP_DELAY:1];

  logic signed [11:0]        x_line_re [9];
  logic signed [11:0]        x_line_im [9];
  logic signed [11:0]        s_line_re [7];
  logic signed [11:0]        s_line_im [7];
  logic                      line_beat;
  logic                      line_first;
  logic                      line_last;
  logic [1:0]                line_kind;
  logic [2:0]                line_sweep;
  logic                      second_beat;
  logic                      info_clk;
  logic                      info_change;
  logic [3:0]                info_settle;
  logic                      x_line_clk;
  logic                      s_line_clk;

  // sweeps that read x from its delay line
  function automatic logic uses_x(input logic [1:0] kind, input logic [2:0] sweep);
    logic used;
    used = (kind != KIND_CORR_S);
    for (int lane = 0; lane < LANES; lane++) begin
      if (kind == KIND_CORR_S && int'(sweep) * LANES + lane >= 10 && int'(sweep) * LANES + lane < 19) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  // step information, delayed to meet x and s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= '0;
    end else begin
      d_valid <= {d_valid[STEP_DELAY-1:1], step_valid};
    end
  end

  // the information changes a few times a sweep; after a change the line shifts
  // until every stage holds the new value, and a shift after that changes nothing
  assign info_change = (d_beat[1] != (step_t >= 13'd10)) || (d_first[1] != (step_t == 13'd10)) ||
                       (d_last[1] != (step_t == 13'd4105)) || (d_kind[1] != step_kind) || (d_sweep[1] != step_sweep);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_settle <= 4'(STEP_DELAY);
    end else if (info_change) begin
      info_settle <= 4'(STEP_DELAY);
    end else if (info_settle != 4'd0) begin
      info_settle <= info_settle - 4'd1;
    end
  end

  pcc_clock_gate u_info_gate (
    .clk     (root_clk),
    .en      (unit_en & ((info_change | (info_settle != 4'd0)) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk) begin
    d_beat <= {d_beat[STEP_DELAY-1:1], step_t >= 13'd10};
    d_first <= {d_first[STEP_DELAY-1:1], step_t == 13'd10};
    d_last <= {d_last[STEP_DELAY-1:1], step_t == 13'd4105};
    d_kind[1] <= step_kind;
    d_sweep[1] <= step_sweep;
    for (int k = 2; k <= STEP_DELAY; k++) begin
      d_kind[k] <= d_kind[k-1];
      d_sweep[k] <= d_sweep[k-1];
    end
    line_first <= d_first[STEP_DELAY];
    line_last <= d_last[STEP_DELAY];
    line_kind <= d_kind[STEP_DELAY];
    line_sweep <= d_sweep[STEP_DELAY];
  end

  // the frame control delivers a step's local and soft samples five cycles after issue,
  // so stage 5 meets them; a change of that delay must move these taps
  assign x_use = uses_x(d_kind[5], d_sweep[5]);
  assign s_use = (d_kind[5] == KIND_CORR_S);

  // delay lines: x over n+4 to n-4, s over n+2 to n-4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beat <= 1'b0;
    end else begin
      line_beat <= d_valid[STEP_DELAY] & d_beat[STEP_DELAY];
    end
  end

  // a line stands still in a sweep that does not read it; the ten fill steps of
  // the next sweep that reads it replace every entry before its first beat
  pcc_clock_gate u_x_line_gate (
    .clk     (root_clk),
    .en      (unit_en & ((d_valid[STEP_DELAY] & uses_x(d_kind[STEP_DELAY], d_sweep[STEP_DELAY])) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (x_line_clk)
  );

  always_ff @(posedge x_line_clk) begin
    x_line_re[0] <= x_re;
    x_line_im[0] <= x_im;
    for (int i = 1; i < 9; i++) begin
      x_line_re[i] <= x_line_re[i-1];
      x_line_im[i] <= x_line_im[i-1];
    end
  end

  pcc_clock_gate u_s_line_gate (
    .clk     (root_clk),
    .en      (unit_en & ((d_valid[STEP_DELAY] & (d_kind[STEP_DELAY] == KIND_CORR_S)) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (s_line_clk)
  );

  always_ff @(posedge s_line_clk) begin
    s_line_re[0] <= s_re;
    s_line_im[0] <= s_im;
    for (int i = 1; i < 7; i++) begin
      s_line_re[i] <= s_line_re[i-1];
      s_line_im[i] <= s_line_im[i-1];
    end
  end

  // correlation operands: a * conj(b)
  function automatic int source_a(input int index);
    if (index < 5) begin
      return SRC_R;
    end else if (index < 10) begin
      return SRC_X + 4 + (index - 5);
    end else if (index < 15) begin
      return SRC_R;
    end else if (index < 20) begin
      return SRC_S + 2 + (index - 15);
    end else begin
      return SRC_X + 4 + (index - 24);
    end
  endfunction

  function automatic int source_b(input int index);
    if (index < 5) begin
      return SRC_X + 4 + (index - 2);
    end else if (index < 10) begin
      return SRC_X + 4;
    end else if (index < 15) begin
      return SRC_S + 2 + (index - 12);
    end else begin
      return SRC_S + 2;
    end
  endfunction

  function automatic logic [31:0] pick_a(input int source, input logic [31:0] r, input logic [23:0] x_word [9], input logic [23:0] s_word [7]);
    logic [31:0] value;
    if (source == SRC_R) begin
      value = r;
    end else if (source < SRC_S) begin
      value = {{4{x_word[source-SRC_X][23]}}, x_word[source-SRC_X][23:12], {4{x_word[source-SRC_X][11]}}, x_word[source-SRC_X][11:0]};
    end else begin
      value = {{4{s_word[source-SRC_S][23]}}, s_word[source-SRC_S][23:12], {4{s_word[source-SRC_S][11]}}, s_word[source-SRC_S][11:0]};
    end
    return value;
  endfunction

  function automatic logic [23:0] pick_b(input int source, input logic [23:0] x_word [9], input logic [23:0] s_word [7]);
    if (source < SRC_S) begin
      return x_word[source-SRC_X];
    end else begin
      return s_word[source-SRC_S];
    end
  endfunction

  logic [23:0] x_word [9];
  logic [23:0] s_word [7];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      x_word[i] = {x_line_im[i], x_line_re[i]};
    end
    for (int i = 0; i < 7; i++) begin
      s_word[i] = {s_line_im[i], s_line_re[i]};
    end
  end

  // operand select and the hub end of the lane transport
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    localparam int TAP = (lane < 5) ? lane : 0;

    logic        beat_valid;
    logic        beat_conj;
    logic [31:0] beat_a;
    logic [23:0] beat_b;
    logic        operand_clk;
    logic        operand_first;
    logic        operand_conj;
    logic [31:0] operand_a;
    logic [23:0] operand_b;

    always_comb begin
      beat_valid = 1'b0;
      beat_conj = 1'b1;
      beat_a = '0;
      beat_b = '0;
      if (line_beat && line_kind == KIND_CORR_X) begin
        for (int j = 0; j < 8; j++) begin
          if (line_sweep == 3'(j) && j * LANES + lane < 10) begin
            beat_valid = 1'b1;
            beat_a = pick_a(source_a(j * LANES + lane), r_word, x_word, s_word);
            beat_b = pick_b(source_b(j * LANES + lane), x_word, s_word);
          end
        end
      end else if (line_beat && line_kind == KIND_CORR_S) begin
        for (int j = 0; j < 8; j++) begin
          if (line_sweep == 3'(j) && j * LANES + lane < 19) begin
            beat_valid = 1'b1;
            beat_a = pick_a(source_a(10 + j * LANES + lane), r_word, x_word, s_word);
            beat_b = pick_b(source_b(10 + j * LANES + lane), x_word, s_word);
          end
        end
      end else if (line_beat && line_kind == KIND_CANCEL && lane < 5) begin
        beat_valid = 1'b1;
        beat_conj = 1'b0;
        beat_a = {taps_im[16*TAP +: 16], taps_re[16*TAP +: 16]};
        beat_b = x_word[2 + TAP];
      end else if (second_beat && lane == 0) begin
        beat_valid = 1'b1;
        beat_conj = 1'b0;
        beat_a = {taps_im[64 +: 16], taps_re[64 +: 16]};
        beat_b = x_word[6];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= beat_valid;
      end
    end

    // an idle lane keeps its last operands instead of zeros
    pcc_clock_gate u_operand_gate (
      .clk     (root_clk),
      .en      (unit_en & (beat_valid | ~rst_n)),
      .test_en (scan_en),
      .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_first <= line_first | ~beat_conj;
      operand_conj <= beat_conj;
      operand_a <= beat_a;
      operand_b <= beat_b;
    end

    assign lane_first[lane] = operand_first;
    assign lane_conj[lane] = operand_conj;
    assign lane_a_re[lane] = operand_a[15:0];
    assign lane_a_im[lane] = operand_a[31:16];
    assign lane_b_re[lane] = operand_b[11:0];
    assign lane_b_im[lane] = operand_b[23:12];
  end

  // four lanes take a second cycle for the fifth tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= (LANES == 4) && line_beat && line_kind == KIND_CANCEL;
    end
  end

  // gather after the last beat of a correlation sweep has been accumulated
  logic [15:12] last_beat;
  logic [15:12] replica_first;
  logic [15:12] replica_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat <= '0;
      replica_first <= '0;
      replica_second <= '0;
      gather_load <= 1'b0;
    end else begin
      last_beat <= {last_beat[14:12], line_beat && line_last && line_kind != KIND_CANCEL};
      replica_first <= {replica_first[14:12], line_beat && line_kind == KIND_CANCEL};
      replica_second <= {replica_second[14:12], second_beat};
      gather_load <= last_beat[15];
    end
  end

  // replica adder tree over the lane product registers
  logic signed [28:0] tap_prod_re [4];
  logic signed [28:0] tap_prod_im [4];
  logic signed [28:0] tap_fifth_re;
  logic signed [28:0] tap_fifth_im;
  logic               tree_first;
  logic               tree_second;
  logic signed [29:0] pair01_re;
  logic signed [29:0] pair01_im;
  logic signed [29:0] pair23_re;
  logic signed [29:0] pair23_im;
  logic signed [31:0] single4_re;
  logic signed [31:0] single4_im;
  logic               sum_ready;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;
  logic               tap_first_clk;
  logic               tap_second_clk;
  logic               pair_clk;
  logic               single_clk;
  logic               replica_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_first <= 1'b0;
      tree_second <= 1'b0;
      sum_ready <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      tree_first <= replica_first[15];
      tree_second <= replica_second[15];
      sum_ready <= (LANES == 4) ? tree_second : tree_first;
      y_valid <= sum_ready;
    end
  end

  // the tree takes the products of cancellation beats only, so correlation
  // products never reach its adders
  pcc_clock_gate u_tap_first_gate (
    .clk     (root_clk),
    .en      (unit_en & (replica_first[15] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (tap_first_clk)
  );

  always_ff @(posedge tap_first_clk) begin
    for (int i = 0; i < 4; i++) begin
      tap_prod_re[i] <= prod_re[i];
      tap_prod_im[i] <= prod_im[i];
    end
  end

  // with four lanes the fifth product is lane 0's second beat
  pcc_clock_gate u_tap_second_gate (
    .clk     (root_clk),
    .en      (unit_en & (((LANES == 4) ? replica_second[15] : replica_first[15]) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (tap_second_clk)
  );

  always_ff @(posedge tap_second_clk) begin
    tap_fifth_re <= prod_re[(LANES > 4) ? 4 : 0];
    tap_fifth_im <= prod_im[(LANES > 4) ? 4 : 0];
  end

  // with four lanes the pairs hold the first beat while the fifth product follows
  pcc_clock_gate u_pair_gate (
    .clk     (root_clk),
    .en      (unit_en & (tree_first | ~rst_n)),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair01_re <= 30'(tap_prod_re[0]) + 30'(tap_prod_re[1]);
    pair01_im <= 30'(tap_prod_im[0]) + 30'(tap_prod_im[1]);
    pair23_re <= 30'(tap_prod_re[2]) + 30'(tap_prod_re[3]);
    pair23_im <= 30'(tap_prod_im[2]) + 30'(tap_prod_im[3]);
  end

  pcc_clock_gate u_single_gate (
    .clk     (root_clk),
    .en      (unit_en & (((LANES == 4) ? tree_second : tree_first) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (single_clk)
  );

  always_ff @(posedge single_clk) begin
    single4_re <= 32'(tap_fifth_re);
    single4_im <= 32'(tap_fifth_im);
  end

  assign total_re = 32'(pair01_re) + 32'(pair23_re) + single4_re + 32'sd512;
  assign total_im = 32'(pair01_im) + 32'(pair23_im) + single4_im + 32'sd512;

  pcc_clock_gate u_replica_gate (
    .clk     (root_clk),
    .en      (unit_en & (sum_ready | ~rst_n)),
    .test_en (scan_en),
    .gclk    (replica_clk)
  );

  always_ff @(posedge replica_clk) begin
    y_re <= 22'(total_re >>> 10);
    y_im <= 22'(total_im >>> 10);
  end

endmodule
