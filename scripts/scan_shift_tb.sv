`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;
  int         failures = 0;

  always #5 clk = ~clk;
  always #10 pclk = ~pclk;

  // functional inputs rest at zero; resets stay released, test_mode bypasses the synchronizers
  pcc_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .comp_tdata  (32'd0),
    .comp_tuser  (4'd0),
    .comp_tvalid (1'b0),
    .comp_tlast  (1'b0),
    .comp_tready (),
    .loc_tdata   (16'd0),
    .loc_tuser   (4'd0),
    .loc_tvalid  (1'b0),
    .loc_tlast   (1'b0),
    .loc_tready  (),
    .soft_tdata  (16'd0),
    .soft_tuser  (1'b0),
    .soft_tvalid (1'b0),
    .soft_tlast  (1'b0),
    .soft_tready (),
    .res_tdata   (),
    .res_tuser   (),
    .res_tvalid  (),
    .res_tlast   (),
    .res_tready  (1'b0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // one chain: drive on the falling edge, expect each bit back after length edges
  task automatic shift_chain(input int index, input int length, input bit bus_clock);
    bit         sent [$];
    bit         expected;
    bit [15:0]  lfsr;
    int         mismatches;
    int         first;

    lfsr = 16'hace1 ^ 16'(index);
    mismatches = 0;
    first = -1;
    for (int cycle = 0; cycle < 2 * length + 32; cycle++) begin
      if (bus_clock) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      if (cycle >= length) begin
        expected = sent.pop_front();
        if (scan_out[index] !== expected) begin
          if (first < 0) begin
            first = cycle;
            $display("scan: chain %0d cycle %0d: scan_out is %b, %b expected", index, cycle, scan_out[index], expected);
          end
          mismatches++;
        end
      end
      scan_in[index] = lfsr[0];
      sent.push_back(lfsr[0]);
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    if (mismatches) begin
      $error("scan: chain %0d FAIL %0d of %0d bits wrong", index, mismatches, length + 32);
      failures++;
    end else begin
      $display("scan: chain %0d pass %0d flops on %s", index, length, bus_clock ? "pclk" : "clk");
    end
  endtask

  int    lengths [CHAINS];
  string clocks [CHAINS];

  initial begin
    foreach (lengths[index]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), lengths[index]) ||
          !$value$plusargs($sformatf("clock%0d=%%s", index), clocks[index])) begin
        $fatal(1, "scan: no length or clock for chain %0d", index);
      end
    end
    for (int index = 0; index < CHAINS; index++) begin
      fork
        automatic int chain = index;
        shift_chain(chain, lengths[chain], clocks[chain] == "pclk");
      join_none
    end
    wait fork;
    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
