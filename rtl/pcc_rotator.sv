module pcc_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [23:0]        freq,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [15:0]        in_sample,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  logic [23:0]        phase_start;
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

  // the first sample of a sweep is n = -6
  always_ff @(posedge clk) begin
    phase_start <= 24'd0 - {freq[21:0], 2'b00} - {freq[22:0], 1'b0};
  end

  // phase accumulator in two halves, the upper one a cycle behind with the carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
      phase_high <= '0;
      valid1 <= 1'b0;
      first1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      first1 <= in_first;
      if (in_valid) begin
        if (in_first) begin
          phase_low <= phase_start[13:0];
          phase_carry <= 1'b0;
        end else begin
          {phase_carry, phase_low} <= {1'b0, phase_low} + {1'b0, freq[13:0]};
        end
      end
      if (valid1) begin
        if (first1) begin
          phase_high <= phase_start[23:14];
        end else begin
          phase_high <= phase_high + freq[23:14] + 10'(phase_carry);
        end
      end
    end
  end

  assign table_index = phase_high;

  always_ff @(posedge clk) begin
    l1_re <= in_sample[7:0];
    l1_im <= in_sample[15:8];
    l2_re <= l1_re;
    l2_im <= l1_im;
  end

  pcc_sincos u_sincos (
    .index   (table_index),
    .cos_mag (table_cos),
    .cos_neg (table_cos_neg),
    .sin_mag (table_sin),
    .sin_neg (table_sin_neg)
  );

  // the sign of the table entry moves to the local sample
  always_ff @(posedge clk) begin
    cos3 <= $signed({1'b0, table_cos});
    sin3 <= $signed({1'b0, table_sin});
    sample_rc <= table_cos_neg ? -9'(l2_re) : 9'(l2_re);
    sample_is <= table_sin_neg ? -9'(l2_im) : 9'(l2_im);
    sample_rs <= table_sin_neg ? -9'(l2_re) : 9'(l2_re);
    sample_ic <= table_cos_neg ? -9'(l2_im) : 9'(l2_im);
  end

  // complex multiply
  always_ff @(posedge clk) begin
    prod_rc <= 21'(sample_rc) * 21'(cos3);
    prod_is <= 21'(sample_is) * 21'(sin3);
    prod_rs <= 21'(sample_rs) * 21'(sin3);
    prod_ic <= 21'(sample_ic) * 21'(cos3);
  end

  always_ff @(posedge clk) begin
    sum_re <= 21'(prod_rc) - 21'(prod_is);
    sum_im <= 21'(prod_rs) + 21'(prod_ic);
  end

  // round by 8 and saturate to 12 bits
  assign round_re = 13'((sum_re + 21'sd128) >>> 8);
  assign round_im = 13'((sum_im + 21'sd128) >>> 8);

  always_ff @(posedge clk) begin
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
