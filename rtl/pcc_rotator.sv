module pcc_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_en,
  input  logic               scan_en,
  input  logic [23:0]        freq,
  input  logic               in_valid,
  input  logic               in_use,
  input  logic               in_first,
  input  logic [15:0]        in_sample,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  logic [23:0]        phase_start;
  logic [23:0]        phase_next;
  logic               go;
  logic [5:2]         stage_valid;
  logic               phase_start_clk;
  logic               input_clk;
  logic               table_clk;
  logic               sample_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               output_clk;
  logic [13:0]        phase_low;
  logic               phase_carry;
  logic [9:0]         phase_high;
  logic               valid1;
  logic               first1;
  logic [9:0]         table_index;
  logic signed [7:0]  l1_re;
  logic signed [7:0]  l1_im;
  logic signed [7:0]  l2_re;
  logic signed [7:0]  l2_im;
  logic [10:0]        table_cos;
  logic               table_cos_neg;
  logic [10:0]        table_sin;
  logic               table_sin_neg;
  logic signed [11:0] cos3;
  logic signed [11:0] sin3;
  logic signed [8:0]  sample_rc;
  logic signed [8:0]  sample_is;
  logic signed [8:0]  sample_rs;
  logic signed [8:0]  sample_ic;
  logic signed [20:0] prod_rc;
  logic signed [20:0] prod_is;
  logic signed [20:0] prod_rs;
  logic signed [20:0] prod_ic;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic signed [12:0] round_re;
  logic signed [12:0] round_im;

  // the first sample of a sweep is n = -6; the register loads only when freq changes its value
  assign phase_next = 24'd0 - {freq[21:0], 2'b00} - {freq[22:0], 1'b0};

  pcc_clock_gate u_phase_start_gate (
    .clk     (root_clk),
    .en      (unit_en & (phase_next != phase_start | ~rst_n)),
    .test_en (scan_en),
    .gclk    (phase_start_clk)
  );

  always_ff @(posedge phase_start_clk) begin
    phase_start <= phase_next;
  end

  // a sweep that does not read x leaves the pipeline still; every sweep restarts the phase
  assign go = in_valid & in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      stage_valid <= '0;
    end else begin
      valid1 <= go;
      first1 <= in_first;
      stage_valid <= {stage_valid[4:2], valid1};
    end
  end

  // phase accumulator in two halves, the upper one a cycle behind with the carry;
  // its gates open in reset, so that the asynchronous reset also acts at an edge
  pcc_clock_gate u_input_gate (
    .clk     (root_clk),
    .en      (unit_en & (go | ~rst_n)),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
    end else if (in_first) begin
      phase_low <= phase_start[13:0];
      phase_carry <= 1'b0;
    end else begin
      {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, freq[13:0]};
    end
  end

  always_ff @(posedge input_clk) begin
    l1_re <= in_sample[7:0];
    l1_im <= in_sample[15:8];
  end

  pcc_clock_gate u_table_gate (
    .clk     (root_clk),
    .en      (unit_en & (valid1 | ~rst_n)),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (first1) begin
      phase_high <= phase_start[23:14];
    end else begin
      phase_high <= phase_high + freq[23:14] + 10'(phase_carry);
    end
  end

  always_ff @(posedge table_clk) begin
    l2_re <= l1_re;
    l2_im <= l1_im;
  end

  assign table_index = phase_high;

  pcc_sincos u_sincos (
    .index   (table_index),
    .cos_mag (table_cos),
    .cos_neg (table_cos_neg),
    .sin_mag (table_sin),
    .sin_neg (table_sin_neg)
  );

  // the sign of the table entry moves to the local sample
  pcc_clock_gate u_sample_gate (
    .clk     (root_clk),
    .en      (unit_en & (stage_valid[2] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    cos3 <= $signed({1'b0, table_cos});
    sin3 <= $signed({1'b0, table_sin});
    sample_rc <= table_cos_neg ? -9'(l2_re) : 9'(l2_re);
    sample_is <= table_sin_neg ? -9'(l2_im) : 9'(l2_im);
    sample_rs <= table_sin_neg ? -9'(l2_re) : 9'(l2_re);
    sample_ic <= table_cos_neg ? -9'(l2_im) : 9'(l2_im);
  end

  // complex multiply
  pcc_clock_gate u_product_gate (
    .clk     (root_clk),
    .en      (unit_en & (stage_valid[3] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    prod_rc <= 21'(sample_rc) * 21'(cos3);
    prod_is <= 21'(sample_is) * 21'(sin3);
    prod_rs <= 21'(sample_rs) * 21'(sin3);
    prod_ic <= 21'(sample_ic) * 21'(cos3);
  end

  pcc_clock_gate u_sum_gate (
    .clk     (root_clk),
    .en      (unit_en & (stage_valid[4] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= 21'(prod_rc) - 21'(prod_is);
    sum_im <= 21'(prod_rs) + 21'(prod_ic);
  end

  // round by 8 and saturate to 12 bits
  assign round_re = 13'((sum_re + 21'sd128) >>> 8);
  assign round_im = 13'((sum_im + 21'sd128) >>> 8);

  pcc_clock_gate u_output_gate (
    .clk     (root_clk),
    .en      (unit_en & (stage_valid[5] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_re <= sat12(round_re);
    out_im <= sat12(round_im);
  end

  function automatic logic signed [11:0] sat12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end else if (value < -13'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
