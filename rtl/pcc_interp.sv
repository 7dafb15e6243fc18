module pcc_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_en,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_use,
  input  logic               in_clear,
  input  logic               in_shift,
  input  logic               in_odd,
  input  logic               in_zero,
  input  logic [15:0]        in_symbol,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam logic signed [14:0] G0 = 15'sd8192;
  localparam logic signed [14:0] G1 = 15'sd4768;
  localparam logic signed [14:0] G2 = -15'sd493;
  localparam logic signed [14:0] G3 = -15'sd1306;
  localparam logic signed [14:0] G4 = 15'sd407;
  localparam logic signed [14:0] G5 = 15'sd501;
  localparam logic signed [14:0] G6 = -15'sd288;
  localparam logic signed [14:0] G7 = -15'sd140;
  localparam logic signed [14:0] G8 = 15'sd163;

  logic [7:0] line_re [9];
  logic [7:0] line_im [9];
  logic       odd1;
  logic       zero1;
  logic       odd2;
  logic       zero2;
  logic       odd3;
  logic       zero3;
  logic       zero4;
  logic       zero5;

  logic signed [8:0]  even_re [5];
  logic signed [8:0]  even_im [5];
  logic signed [8:0]  oddp_re [4];
  logic signed [8:0]  oddp_im [4];
  logic signed [24:0] even_a_re;
  logic signed [24:0] even_a_im;
  logic signed [24:0] even_b_re;
  logic signed [24:0] even_b_im;
  logic signed [24:0] odd_a_re;
  logic signed [24:0] odd_a_im;
  logic signed [24:0] odd_b_re;
  logic signed [24:0] odd_b_im;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic signed [15:0] round_re;
  logic signed [15:0] round_im;

  logic               go;
  logic               line_load;
  logic               line_moved;
  logic               pre_moved;
  logic [5:1]         active;
  logic               line_clk;
  logic               pre_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               round_clk;
  logic               output_clk;

  // a sweep that does not read s leaves the filter still; every sweep starts with a clear
  assign go = in_valid & in_use;
  assign line_load = go & (in_shift | in_clear);

  // the pre-add and the products load only after the window has moved; both
  // flags are set in reset, so that those registers take the cleared window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_moved <= 1'b1;
      pre_moved <= 1'b1;
      active <= '0;
    end else begin
      line_moved <= line_load;
      pre_moved <= line_moved;
      active <= {active[4:1], go};
    end
  end

  // symbol window, newest in entry 0; the gate opens in reset, so that the asynchronous
  // reset also acts at an edge
  pcc_clock_gate u_line_gate (
    .clk     (root_clk),
    .en      (unit_en & (line_load | ~rst_n)),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        line_re[i] <= '0;
        line_im[i] <= '0;
      end
    end else begin
      line_re[0] <= in_shift ? in_symbol[7:0] : 8'd0;
      line_im[0] <= in_shift ? in_symbol[15:8] : 8'd0;
      for (int i = 1; i < 9; i++) begin
        line_re[i] <= in_clear ? 8'd0 : line_re[i-1];
        line_im[i] <= in_clear ? 8'd0 : line_im[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    odd1 <= in_odd;
    zero1 <= in_zero;
    odd2 <= odd1;
    zero2 <= zero1;
    odd3 <= odd2;
    zero3 <= zero2;
    zero4 <= zero3;
    zero5 <= zero4;
  end

  // symmetric pre-add
  pcc_clock_gate u_pre_gate (
    .clk     (root_clk),
    .en      (unit_en & (line_moved | ~rst_n)),
    .test_en (scan_en),
    .gclk    (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    even_re[0] <= 9'($signed(line_re[4]));
    even_im[0] <= 9'($signed(line_im[4]));
    for (int i = 1; i < 5; i++) begin
      even_re[i] <= 9'($signed(line_re[4-i])) + 9'($signed(line_re[4+i]));
      even_im[i] <= 9'($signed(line_im[4-i])) + 9'($signed(line_im[4+i]));
    end
    for (int i = 0; i < 4; i++) begin
      oddp_re[i] <= 9'($signed(line_re[3-i])) + 9'($signed(line_re[4+i]));
      oddp_im[i] <= 9'($signed(line_im[3-i])) + 9'($signed(line_im[4+i]));
    end
  end

  // constant products, summed in pairs
  pcc_clock_gate u_product_gate (
    .clk     (root_clk),
    .en      (unit_en & (pre_moved | ~rst_n)),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    even_a_re <= 25'(even_re[0]) * 25'(G0) + 25'(even_re[1]) * 25'(G2) + 25'(even_re[2]) * 25'(G4);
    even_a_im <= 25'(even_im[0]) * 25'(G0) + 25'(even_im[1]) * 25'(G2) + 25'(even_im[2]) * 25'(G4);
    even_b_re <= 25'(even_re[3]) * 25'(G6) + 25'(even_re[4]) * 25'(G8);
    even_b_im <= 25'(even_im[3]) * 25'(G6) + 25'(even_im[4]) * 25'(G8);
    odd_a_re <= 25'(oddp_re[0]) * 25'(G1) + 25'(oddp_re[1]) * 25'(G3);
    odd_a_im <= 25'(oddp_im[0]) * 25'(G1) + 25'(oddp_im[1]) * 25'(G3);
    odd_b_re <= 25'(oddp_re[2]) * 25'(G5) + 25'(oddp_re[3]) * 25'(G7);
    odd_b_im <= 25'(oddp_im[2]) * 25'(G5) + 25'(oddp_im[3]) * 25'(G7);
  end

  // branch for the phase of this sample
  pcc_clock_gate u_sum_gate (
    .clk     (root_clk),
    .en      (unit_en & (active[3] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (odd3) begin
      sum_re <= 26'(odd_a_re) + 26'(odd_b_re);
      sum_im <= 26'(odd_a_im) + 26'(odd_b_im);
    end else begin
      sum_re <= 26'(even_a_re) + 26'(even_b_re);
      sum_im <= 26'(even_a_im) + 26'(even_b_im);
    end
  end

  // round by 10, saturate, blank outside the frame
  pcc_clock_gate u_round_gate (
    .clk     (root_clk),
    .en      (unit_en & (active[4] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_re <= 16'((sum_re + 26'sd512) >>> 10);
    round_im <= 16'((sum_im + 26'sd512) >>> 10);
  end

  pcc_clock_gate u_output_gate (
    .clk     (root_clk),
    .en      (unit_en & (active[5] | ~rst_n)),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_re <= zero5 ? 12'sd0 : sat12(round_re);
    out_im <= zero5 ? 12'sd0 : sat12(round_im);
  end

  function automatic logic signed [11:0] sat12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end else if (value < -16'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
