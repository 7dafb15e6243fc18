module pcc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_en,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_conj,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [11:0] in_b_re,
  input  logic signed [11:0] in_b_im,
  output logic               prod_valid,
  output logic signed [28:0] prod_re,
  output logic signed [28:0] prod_im,
  output logic signed [40:0] acc_re,
  output logic signed [40:0] acc_im,
  input  logic               gather_load,
  input  logic               gather_shift,
  input  logic signed [40:0] gather_in_re,
  input  logic signed [40:0] gather_in_im,
  output logic signed [40:0] gather_out_re,
  output logic signed [40:0] gather_out_im
);

  logic               operand_clk;
  logic               partial_clk;
  logic               product_clk;
  logic               acc_clk;
  logic               gather_clk;

  logic               op_valid;
  logic               op_first;
  logic               op_conj;
  logic signed [15:0] op_a_re;
  logic signed [15:0] op_a_im;
  logic signed [11:0] op_b_re;
  logic signed [11:0] op_b_im;

  logic               pp_valid;
  logic               pp_first;
  logic               pp_conj;
  logic signed [16:0] a_sum;
  logic signed [12:0] b_sum;
  logic signed [12:0] b_diff;
  logic signed [12:0] b_real;
  logic signed [12:0] b_imag;
  logic signed [28:0] pp_common;
  logic signed [28:0] pp_real;
  logic signed [28:0] pp_imag;

  logic               prod_first;
  logic               prod_conj;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  logic [29:0]        low_re;
  logic [29:0]        low_im;
  logic [11:0]        up_re;
  logic [11:0]        up_im;
  logic [11:0]        down_re;
  logic [11:0]        down_im;
  logic [11:0]        flip_re;
  logic [11:0]        flip_im;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  // an idle lane holds its operands, so that its multipliers stay still
  pcc_clock_gate u_operand_gate (
    .clk     (root_clk),
    .en      (unit_en & (in_valid | ~rst_n)),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_first <= in_first;
    op_conj <= in_conj;
    op_a_re <= in_a_re;
    op_a_im <= in_a_im;
    op_b_re <= in_b_re;
    op_b_im <= in_b_im;
  end

  // partial products
  assign a_sum = 17'(op_a_re) + 17'(op_a_im);
  assign b_sum = 13'(op_b_re) + 13'(op_b_im);
  assign b_diff = 13'(op_b_re) - 13'(op_b_im);
  assign b_real = op_conj ? b_diff : b_sum;
  assign b_imag = op_conj ? b_sum : b_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= op_valid;
    end
  end

  pcc_clock_gate u_partial_gate (
    .clk     (root_clk),
    .en      (unit_en & (op_valid | ~rst_n)),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    pp_first <= op_first;
    pp_conj <= op_conj;
    pp_common <= op_b_re * a_sum;
    pp_real <= op_a_im * b_real;
    pp_imag <= op_a_re * b_imag;
  end

  // complex product
  assign sum_re = pp_common - pp_real;
  assign sum_im = pp_common - pp_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= pp_valid;
    end
  end

  pcc_clock_gate u_product_gate (
    .clk     (root_clk),
    .en      (unit_en & (pp_valid | ~rst_n)),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    prod_first <= pp_first;
    prod_conj <= pp_conj;
    prod_re <= sum_re;
    prod_im <= sum_im;
  end

  // accumulator
  // the low 29 bits add, and their carry less the product's sign steps the high bits; the steps
  // flip prefix masks taken from the accumulator alone, so the carry chain ends at bit 29
  assign low_re = {1'b0, acc_re[28:0]} + {1'b0, prod_re[28:0]};
  assign low_im = {1'b0, acc_im[28:0]} + {1'b0, prod_im[28:0]};

  assign up_re[0] = 1'b1;
  assign up_im[0] = 1'b1;
  assign down_re[0] = 1'b1;
  assign down_im[0] = 1'b1;

  for (genvar b = 1; b < 12; b++) begin : g_mask
    assign up_re[b] = &acc_re[28+b:29];
    assign up_im[b] = &acc_im[28+b:29];
    assign down_re[b] = ~|acc_re[28+b:29];
    assign down_im[b] = ~|acc_im[28+b:29];
  end

  always_comb begin
    flip_re = '0;
    if (low_re[29] && !prod_re[28]) begin
      flip_re = up_re;
    end else if (!low_re[29] && prod_re[28]) begin
      flip_re = down_re;
    end
    flip_im = '0;
    if (low_im[29] && !prod_im[28]) begin
      flip_im = up_im;
    end else if (!low_im[29] && prod_im[28]) begin
      flip_im = down_im;
    end
  end

  // the gate replaces the hold select, so the one-cycle loop keeps only the load select;
  // cancellation products (a * b) are never gathered, so they leave the accumulator alone
  pcc_clock_gate u_acc_gate (
    .clk     (root_clk),
    .en      (unit_en & (prod_valid & prod_conj | ~rst_n)),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (prod_first) begin
      acc_re <= 41'(prod_re);
      acc_im <= 41'(prod_im);
    end else begin
      acc_re <= {acc_re[40:29] ^ flip_re, low_re[28:0]};
      acc_im <= {acc_im[40:29] ^ flip_im, low_im[28:0]};
    end
  end

  // gather chain
  pcc_clock_gate u_gather_gate (
    .clk     (root_clk),
    .en      (unit_en & (gather_load | gather_shift | ~rst_n)),
    .test_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (gather_load) begin
      gather_out_re <= acc_re;
      gather_out_im <= acc_im;
    end else begin
      gather_out_re <= gather_in_re;
      gather_out_im <= gather_in_im;
    end
  end

endmodule
