module pcc_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_en,
  input  logic        scan_en,
  input  logic        start,
  input  logic [20:0] value,
  output logic        done,
  output logic [20:0] quotient,
  output logic [4:0]  shift
);

  logic [4:0]  lead_zeros;
  logic [20:0] divisor;
  logic [21:0] remainder;
  logic [21:0] difference;
  logic [4:0]  count;
  logic        busy;
  logic        divide_clk;

  // normalize
  always_comb begin
    lead_zeros = 5'd20;
    for (int b = 0; b < 21; b++) begin
      if (value[b]) begin
        lead_zeros = 5'(20 - b);
      end
    end
  end

  assign difference = remainder - {1'b0, divisor};

  // restoring division of 2^40, one quotient bit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 5'd20;
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  pcc_clock_gate u_divide_gate (
    .clk     (root_clk),
    .en      (unit_en & (start | busy | ~rst_n)),
    .test_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      divisor <= value << lead_zeros;
      shift <= lead_zeros;
      remainder <= 22'h100000;
    end else begin
      if (!difference[21]) begin
        quotient <= {quotient[19:0], 1'b1};
        remainder <= {difference[20:0], 1'b0};
      end else begin
        quotient <= {quotient[19:0], 1'b0};
        remainder <= {remainder[20:0], 1'b0};
      end
    end
  end

endmodule
