`timescale 1ns/1ps

module bist_gate_tb;

  localparam int MACROS = 14;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BIST_CTRL = 12'h004;
  localparam logic [11:0] BIST_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h50434302;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int POLL_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         comp_tready;
  wire         loc_tready;
  wire         soft_tready;
  wire         res_tvalid;
  longint      cycle = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  // pclk at 50 MHz in step with clk, unless +pclk_half_ps and +pclk_delay_ps
  // set a period and a start that sweep the phase between the two clocks
  int pclk_half_ps = 10000;
  int pclk_delay_ps = 0;

  initial begin
    void'($value$plusargs("pclk_half_ps=%d", pclk_half_ps));
    void'($value$plusargs("pclk_delay_ps=%d", pclk_delay_ps));
    #(pclk_delay_ps * 1ps);
    forever #(pclk_half_ps * 1ps) pclk = ~pclk;
  end

  always @(posedge clk) cycle++;

  // streams idle, scan off; only APB moves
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
    .res_tuser   (),
    .res_tvalid  (res_tvalid),
    .res_tlast   (),
    .res_tready  (1'b1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    ()
  );

  task automatic error(input string message);
    errors++;
    $error("bist: %s", message);
  endtask

  // one access, driven on the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;

    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $fatal(1, "bist: APB access to %h never completes", address);
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      error($sformatf("APB access to %h answered with pslverr %b", address, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0, value);
  endtask

  // stuck-at-1 on bit 0 of one macro's read data
  task automatic stick_read_bit(input int macro);
    case (macro)
      0:  force dut.\g_sram[0].u_sram.u_macro .A_DOUT[0] = 1'b1;
      1:  force dut.\g_sram[1].u_sram.u_macro .A_DOUT[0] = 1'b1;
      2:  force dut.\g_sram[2].u_sram.u_macro .A_DOUT[0] = 1'b1;
      3:  force dut.\g_sram[3].u_sram.u_macro .A_DOUT[0] = 1'b1;
      4:  force dut.\g_sram[4].u_sram.u_macro .A_DOUT[0] = 1'b1;
      5:  force dut.\g_sram[5].u_sram.u_macro .A_DOUT[0] = 1'b1;
      6:  force dut.\g_sram[6].u_sram.u_macro .A_DOUT[0] = 1'b1;
      7:  force dut.\g_sram[7].u_sram.u_macro .A_DOUT[0] = 1'b1;
      8:  force dut.\g_sram[8].u_sram.u_macro .A_DOUT[0] = 1'b1;
      9:  force dut.\g_sram[9].u_sram.u_macro .A_DOUT[0] = 1'b1;
      10: force dut.\g_sram[10].u_sram.u_macro .A_DOUT[0] = 1'b1;
      11: force dut.\g_sram[11].u_sram.u_macro .A_DOUT[0] = 1'b1;
      12: force dut.\g_sram[12].u_sram.u_macro .A_DOUT[0] = 1'b1;
      13: force dut.\g_sram[13].u_sram.u_macro .A_DOUT[0] = 1'b1;
      default: $fatal(1, "bist: no macro %0d", macro);
    endcase
  endtask

  task automatic free_read_bit(input int macro);
    case (macro)
      0:  release dut.\g_sram[0].u_sram.u_macro .A_DOUT[0];
      1:  release dut.\g_sram[1].u_sram.u_macro .A_DOUT[0];
      2:  release dut.\g_sram[2].u_sram.u_macro .A_DOUT[0];
      3:  release dut.\g_sram[3].u_sram.u_macro .A_DOUT[0];
      4:  release dut.\g_sram[4].u_sram.u_macro .A_DOUT[0];
      5:  release dut.\g_sram[5].u_sram.u_macro .A_DOUT[0];
      6:  release dut.\g_sram[6].u_sram.u_macro .A_DOUT[0];
      7:  release dut.\g_sram[7].u_sram.u_macro .A_DOUT[0];
      8:  release dut.\g_sram[8].u_sram.u_macro .A_DOUT[0];
      9:  release dut.\g_sram[9].u_sram.u_macro .A_DOUT[0];
      10: release dut.\g_sram[10].u_sram.u_macro .A_DOUT[0];
      11: release dut.\g_sram[11].u_sram.u_macro .A_DOUT[0];
      12: release dut.\g_sram[12].u_sram.u_macro .A_DOUT[0];
      13: release dut.\g_sram[13].u_sram.u_macro .A_DOUT[0];
      default: $fatal(1, "bist: no macro %0d", macro);
    endcase
  endtask

  // roles from the register map: composite 0 to 7, local 8 to 11, soft 12 and 13
  function automatic string role(input int macro);
    if (macro < 8) begin
      return $sformatf("composite bank %0d", macro / 4);
    end else if (macro < 12) begin
      return $sformatf("local bank %0d", (macro - 8) / 2);
    end
    return $sformatf("soft bank %0d", macro - 12);
  endfunction

  string rows [MACROS];

  // start from APB, poll until done, compare every flag with the expected set
  task automatic run_bist(input string name, input logic [31:0] control, input logic [13:0] expected);
    logic [31:0] status;
    longint      start_cycle;
    longint      poll_cycle;
    longint      done_cycle;
    int          polls;
    int          busy_seen;

    apb_write(BIST_CTRL, control);
    start_cycle = cycle;
    polls = 0;
    busy_seen = 0;
    do begin
      poll_cycle = cycle;
      apb_read(BIST_STATUS, status);
      polls++;
      if (status[16] === 1'b1) begin
        busy_seen++;
      end
      if (polls > POLL_LIMIT) begin
        $fatal(1, "bist: run %s never shows done", name);
      end
    end while (status[17] !== 1'b1);
    done_cycle = cycle;

    if (!busy_seen) begin
      error($sformatf("run %s: BIST_STATUS never showed busy", name));
    end
    if (status[16] !== 1'b0) begin
      error($sformatf("run %s: busy %b with done", name, status[16]));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("bist: run %s macro %0d g_sram[%0d].u_sram.u_macro row %s role %s flag %b expected %b%s",
        name, macro, macro, rows[macro], role(macro), status[macro], expected[macro],
        status[macro] === expected[macro] ? "" : " MISMATCH");
      if (status[macro] !== expected[macro]) begin
        error($sformatf("run %s: macro %0d flag %b, %b expected", name, macro, status[macro], expected[macro]));
      end
    end
    $display("bist: run %s BIST_STATUS %h, %0d cycles of clk from the start write to the read that showed done (the read began %0d cycles earlier), %0d polls",
      name, status, done_cycle - start_cycle, done_cycle - poll_cycle, polls);
  endtask

  int faults [$];
  int injects [$];

  // a list of macro numbers, separated by commas
  task automatic macro_list(input string name, ref int macros [$]);
    string list;
    int    macro;

    if (!$value$plusargs({name, "=%s"}, list)) begin
      return;
    end
    foreach (list[index]) begin
      if (list[index] == ",") begin
        list[index] = " ";
      end
    end
    while (list.len() > 0) begin
      if ($sscanf(list, "%d", macro) != 1 || macro < 0 || macro >= MACROS) begin
        $fatal(1, "bist: cannot read +%s", name);
      end
      macros.push_back(macro);
      while (list.len() > 0 && list[0] != " ") begin
        list = list.substr(1, list.len() - 1);
      end
      while (list.len() > 0 && list[0] == " ") begin
        list = list.substr(1, list.len() - 1);
      end
    end
  endtask

  string sdf_file = "";
  string sdf_values;

  // delays of the routed layout, when +sdf names a file
  task automatic annotate();
    int file;

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      return;
    end
    if (!$value$plusargs("sdf_values=%s", sdf_values) || (sdf_values != "MINIMUM" && sdf_values != "MAXIMUM")) begin
      $fatal(1, "bist: +sdf needs +sdf_values=MINIMUM or MAXIMUM");
    end
    file = $fopen(sdf_file, "r");
    if (file == 0) begin
      $fatal(1, "bist: cannot read %s", sdf_file);
    end
    $fclose(file);
    $sdf_annotate(sdf_file, dut, , , sdf_values);
    $display("bist: %s delays from %s", sdf_values, sdf_file);
  endtask

  initial begin
    logic [31:0] value;
    int          runs;

    annotate();
    for (int index = 0; index < MACROS; index++) begin
      if (!$value$plusargs($sformatf("row%0d=%%s", index), rows[index])) begin
        $fatal(1, "bist: no row for macro %0d", index);
      end
    end
    macro_list("faults", faults);
    macro_list("injects", injects);

    // both resets for eight pclk cycles, then the synchronizers
    repeat (8) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (sdf_file != "") begin
      $display("bist: resets released at %0d ps", longint'($realtime * 1000));
    end
    repeat (8) @(negedge pclk);

    apb_read(ID, value);
    if (value !== ID_VALUE) begin
      error($sformatf("ID reads %h, %h expected", value, ID_VALUE));
    end
    apb_read(BIST_STATUS, value);
    if (value !== 32'h0) begin
      error($sformatf("BIST_STATUS reads %h after reset", value));
    end

    run_bist("clean", 32'h1, 14'h0);
    foreach (faults[index]) begin
      stick_read_bit(faults[index]);
      run_bist($sformatf("stuck%0d", faults[index]), 32'h1, 14'(1) << faults[index]);
      free_read_bit(faults[index]);
    end

    // the block's own injection through BIST_CTRL bits 8 and 15 to 12
    foreach (injects[index]) begin
      run_bist($sformatf("inject%0d", injects[index]), 32'h101 | (32'(injects[index]) << 12), 14'(1) << injects[index]);
    end
    runs = 1 + faults.size() + injects.size();

    if (comp_tready !== 1'b1 || loc_tready !== 1'b1 || soft_tready !== 1'b1 || res_tvalid !== 1'b0) begin
      error($sformatf("streams after BIST: comp_tready %b loc_tready %b soft_tready %b res_tvalid %b",
        comp_tready, loc_tready, soft_tready, res_tvalid));
    end

    if (errors) begin
      $display("BIST FAIL %0d errors in %0d runs", errors, runs);
    end else begin
      $display("BIST PASS %0d runs, every flag as expected", runs);
    end
    $finish;
  end

endmodule
