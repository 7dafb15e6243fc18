`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        comp_tready;
  logic        loc_tready;
  logic        soft_tready;
  logic [2:0]  res_tuser;
  logic        res_tvalid;
  logic        res_tlast;
  logic        apb_pready;
  logic        apb_pslverr;
  int          unknown = 0;

  always #5 clk = ~clk;
  always #10 pclk = ~pclk;

  // every input known and idle; the registers start unknown
  pcc_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .comp_tdata  (32'd0),
    .comp_tuser  (4'd0),
    .comp_tvalid (1'b0),
    .comp_tlast  (1'b0),
    .comp_tready (comp_tready),
    .loc_tdata   (16'd0),
    .loc_tuser   (4'd0),
    .loc_tvalid  (1'b0),
    .loc_tlast   (1'b0),
    .loc_tready  (loc_tready),
    .soft_tdata  (16'd0),
    .soft_tuser  (1'b0),
    .soft_tvalid (1'b0),
    .soft_tlast  (1'b0),
    .soft_tready (soft_tready),
    .res_tdata   (),
    .res_tuser   (res_tuser),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (1'b0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    ()
  );

  int first [string];
  int cycles [string];

  task automatic check(input string name, input logic [2:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (!cycles.exists(name)) begin
        first[name] = cycle;
        cycles[name] = 0;
      end
      cycles[name]++;
      unknown++;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check("comp_tready", {2'b00, comp_tready}, cycle);
      check("loc_tready", {2'b00, loc_tready}, cycle);
      check("soft_tready", {2'b00, soft_tready}, cycle);
      check("res_tvalid", {2'b00, res_tvalid}, cycle);
      check("res_tlast", {2'b00, res_tlast}, cycle);
      check("res_tuser", res_tuser, cycle);
      check("apb_pready", {2'b00, apb_pready}, cycle);
      check("apb_pslverr", {2'b00, apb_pslverr}, cycle);
    end
    foreach (cycles[name]) begin
      $display("xsim: %s unknown in %0d of %0d cycles, first in cycle %0d", name, cycles[name], IDLE_CYCLES, first[name]);
    end
    if (unknown) begin
      $error("xsim: %0d control outputs unknown after reset", cycles.size());
      $display("XSIM FAIL");
    end else begin
      $display("XSIM PASS %0d cycles after reset, no control output unknown", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
