module pcc_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [15:0] bist_cmd,
  input  logic        bist_inject,
  input  logic [31:0] read_data,
  output logic        macro_bist_en,
  output logic        macro_bist_men,
  output logic        macro_bist_wen,
  output logic        macro_bist_ren,
  output logic [9:0]  macro_bist_addr,
  output logic [31:0] macro_bist_din,
  output logic        fail
);

  // broadcast fields
  localparam int ADDRESS = 0;
  localparam int WRITE   = 10;
  localparam int READ    = 11;
  localparam int DATA    = 12;
  localparam int ENABLE  = 13;
  localparam int CHECK   = 14;
  localparam int EXPECT  = 15;

  logic [15:0] command;
  logic        inject;
  logic        clear;
  logic        mismatch;
  logic        collar_clk;

  // the controller's busy spans the clear, the march and the check of the last read,
  // and the command register returns to zero before it falls
  pcc_clock_gate u_collar_gate (
    .clk     (clk),
    .en      (active | ~rst_n),
    .test_en (scan_en),
    .gclk    (collar_clk)
  );

  // second stage of the broadcast, at the macro
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
      inject  <= 1'b0;
    end else begin
      command <= bist_cmd;
      inject  <= bist_inject;
    end
  end

  assign macro_bist_en   = command[ENABLE];
  assign macro_bist_wen  = command[WRITE];
  assign macro_bist_ren  = command[READ];
  assign macro_bist_men  = command[WRITE] | command[READ];
  assign macro_bist_addr = command[ADDRESS +: 10];
  assign macro_bist_din  = {{31{command[DATA]}}, command[DATA] ^ inject};

  // a check arrives two cycles after its read, when the word is in the read register;
  // a check with the port disabled clears the flag at the start of a run
  assign clear    = command[CHECK] & ~command[ENABLE];
  assign mismatch = |(read_data ^ {32{command[EXPECT]}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (command[CHECK] && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
