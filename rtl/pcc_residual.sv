module pcc_residual #(
  parameter int DEPTH = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_en,
  input  logic               scan_en,
  input  logic [2:0]         res_shift,
  input  logic [1:0]         pass_number,
  input  logic               work_tag,

  input  logic               y_valid,
  input  logic signed [21:0] y_re,
  input  logic signed [21:0] y_im,
  input  logic [31:0]        r_word,

  output logic [23:0]        res_tdata,
  output logic [2:0]         res_tuser,
  output logic               res_tvalid,
  output logic               res_tlast,
  input  logic               res_tready,

  output logic               credit,
  output logic               last_done,
  output logic               busy
);

  localparam int PW = $clog2(DEPTH);

  logic               diff_valid;
  logic [3:0]         round_bias;
  logic signed [23:0] diff_re;
  logic signed [23:0] diff_im;
  logic [11:0]        sample;
  logic [11:0]        out_re;
  logic [11:0]        out_im;
  logic [24:0]        buffer [DEPTH];
  logic [PW-1:0]      write_ptr;
  logic [PW-1:0]      read_ptr;
  logic [24:0]        head;
  logic [PW:0]        fill;
  logic               take;
  logic               load;
  logic               diff_clk;
  logic               data_clk;

  // subtract
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= y_valid;
    end
  end

  // the rounding constant of the shift is added with the subtraction
  always_ff @(posedge clk) begin
    case (res_shift)
      3'd1: round_bias <= 4'd1;
      3'd2: round_bias <= 4'd2;
      3'd3: round_bias <= 4'd4;
      3'd4: round_bias <= 4'd8;
      default: round_bias <= 4'd0;
    endcase
  end

  pcc_clock_gate u_diff_gate (
    .clk     (root_clk),
    .en      (unit_en & (y_valid | ~rst_n)),
    .test_en (scan_en),
    .gclk    (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    diff_re <= 24'($signed(r_word[15:0])) - 24'(y_re) + 24'(round_bias);
    diff_im <= 24'($signed(r_word[31:16])) - 24'(y_im) + 24'(round_bias);
  end

  // shift and saturate
  function automatic logic [11:0] scale(input logic signed [23:0] value, input logic [2:0] shift);
    logic signed [23:0] shifted;
    shifted = value >>> shift;
    if (shifted > 24'sd2047) begin
      return 12'h7FF;
    end else if (shifted < -24'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  assign out_re = scale(diff_re, res_shift);
  assign out_im = scale(diff_im, res_shift);

  // output buffer, entries reserved by the sequencer
  assign take = res_tvalid & res_tready;
  assign load = (fill != '0) & (~res_tvalid | res_tready);

  // read_ptr wraps at DEPTH - 1; the guard gives the read past it a value
  assign head = (read_ptr < PW'(DEPTH)) ? buffer[read_ptr] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      sample <= '0;
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      credit <= 1'b0;
      last_done <= 1'b0;
    end else begin
      if (diff_valid) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        sample <= sample + 12'd1;
      end
      if (load) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        res_tlast <= head[24];
      end
      fill <= fill + (PW+1)'(diff_valid) - (PW+1)'(load);
      if (load) begin
        res_tvalid <= 1'b1;
      end else if (take) begin
        res_tvalid <= 1'b0;
      end
      credit <= take;
      last_done <= take & res_tlast;
    end
  end

  // one gate for each entry, opened only for its own write
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [24:0] entry;

    pcc_clock_gate u_entry_gate (
      .clk     (root_clk),
      .en      (unit_en & ((diff_valid & (write_ptr == PW'(k))) | ~rst_n)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {sample == 12'd4095, out_im, out_re};
    end

    assign buffer[k] = entry;
  end

  pcc_clock_gate u_data_gate (
    .clk     (root_clk),
    .en      (unit_en & (load | ~rst_n)),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_tdata <= head[23:0];
  end

  assign res_tuser = {pass_number, work_tag};
  assign busy = diff_valid | (fill != '0) | res_tvalid | credit | last_done;

endmodule
