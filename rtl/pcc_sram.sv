module pcc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_active,
  input  logic [15:0] bist_cmd,
  input  logic        bist_inject,
  output logic        bist_fail
);

  logic [31:0] macro_dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [31:0] bist_din;
  logic        read_issued;
  logic        read_clk;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // a read sampled at this edge, on the port that the macro selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else if (bist_en) begin
      read_issued <= bist_men & bist_ren;
    end else begin
      read_issued <= men & ren;
    end
  end

  // A_DOUT holds the last word read, so the read register loads only in the cycle after a read
  pcc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_issued | ~rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // read register, straight from the macro pins
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  pcc_bist_collar u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .active          (bist_active),
    .bist_cmd        (bist_cmd),
    .bist_inject     (bist_inject),
    .read_data       (dout),
    .macro_bist_en   (bist_en),
    .macro_bist_men  (bist_men),
    .macro_bist_wen  (bist_wen),
    .macro_bist_ren  (bist_ren),
    .macro_bist_addr (bist_addr),
    .macro_bist_din  (bist_din),
    .fail            (bist_fail)
  );

endmodule
