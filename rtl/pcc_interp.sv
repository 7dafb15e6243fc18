module pcc_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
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

  // symbol window, newest in entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        line_re[i] <= '0;
        line_im[i] <= '0;
      end
    end else if (in_valid && (in_shift || in_clear)) begin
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
  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (odd3) begin
      sum_re <= 26'(odd_a_re) + 26'(odd_b_re);
      sum_im <= 26'(odd_a_im) + 26'(odd_b_im);
    end else begin
      sum_re <= 26'(even_a_re) + 26'(even_b_re);
      sum_im <= 26'(even_a_im) + 26'(even_b_im);
    end
  end

  // round by 10, saturate, blank outside the frame
  always_ff @(posedge clk) begin
    round_re <= 16'((sum_re + 26'sd512) >>> 10);
    round_im <= 16'((sum_im + 26'sd512) >>> 10);
  end

  always_ff @(posedge clk) begin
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
