module pcc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         root_clk,
  input  logic         unit_en,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  output logic [23:0]  freq,
  output logic [2:0]   res_shift,
  output logic [31:0]  diag_floor,
  output logic [12:0]  pass_guard,
  output logic [3:0]   solve_iter,
  input  logic         frame_swap,

  output logic         bist_start,
  output logic         bist_inject,
  output logic [3:0]   bist_inject_macro,
  input  logic [13:0]  bist_fail,
  input  logic         bist_busy,
  input  logic         bist_done,

  input  logic         pass_active,
  input  logic [1:0]   pass_number,
  input  logic         work_tag,
  input  logic         work_present,
  input  logic         bist_pending,
  input  logic [12:0]  comp_fill,

  input  logic         ev_stall,
  input  logic [1:0]   ev_soft_drop,
  input  logic         ev_tlast_comp,
  input  logic         ev_tlast_loc,
  input  logic         ev_tlast_soft,
  input  logic         ev_edge,
  input  logic         ev_frame_drop,
  input  logic         ev_swap,
  input  logic [15:0]  last_pass_cycles,

  input  logic [159:0] taps_re,
  input  logic [159:0] taps_im
);

  localparam logic [31:0] IDENTIFIER = 32'h5043_4302;

  // register words
  localparam logic [9:0] ID               = 10'h000;
  localparam logic [9:0] BIST_CTRL        = 10'h001;
  localparam logic [9:0] BIST_STATUS      = 10'h002;
  localparam logic [9:0] STATUS           = 10'h003;
  localparam logic [9:0] FREQ             = 10'h004;
  localparam logic [9:0] RES_SHIFT        = 10'h005;
  localparam logic [9:0] DIAG_FLOOR       = 10'h006;
  localparam logic [9:0] PASS_GUARD       = 10'h007;
  localparam logic [9:0] SOLVE_ITER       = 10'h008;
  localparam logic [9:0] CNT_STALL        = 10'h00C;
  localparam logic [9:0] CNT_SOFT_DROP    = 10'h00D;
  localparam logic [9:0] CNT_TLAST        = 10'h00E;
  localparam logic [9:0] CNT_EDGE         = 10'h00F;
  localparam logic [9:0] CNT_FRAME_DROP   = 10'h010;
  localparam logic [9:0] CNT_FRAMES       = 10'h011;
  localparam logic [9:0] LAST_PASS_CYCLES = 10'h012;
  localparam logic [9:0] TAP_FIRST        = 10'h020;

  localparam logic [2:0]  RES_SHIFT_MAX    = 3'd4;
  localparam logic [31:0] DIAG_FLOOR_RESET = 32'h0000_0400;
  localparam logic [12:0] PASS_GUARD_RESET = 13'h04B0;
  localparam logic [3:0]  SOLVE_ITER_RESET = 4'd4;

  logic [9:0]  word;
  logic        write;
  logic        shadow_clk;
  logic        active_clk;

  logic [23:0] freq_shadow;
  logic [2:0]  res_shift_shadow;
  logic [31:0] diag_floor_shadow;
  logic [12:0] pass_guard_shadow;
  logic [3:0]  solve_iter_shadow;

  logic [15:0] count_stall;
  logic [15:0] count_soft_drop;
  logic [7:0]  count_tlast_comp;
  logic [7:0]  count_tlast_loc;
  logic [7:0]  count_tlast_soft;
  logic [15:0] count_edge;
  logic [15:0] count_frame_drop;
  logic [15:0] count_frames;

  assign word    = reg_addr[11:2];
  assign write   = reg_req && reg_write;

  // read and error decode
  always_comb begin
    reg_rdata = '0;
    reg_err   = 1'b0;
    begin
      case (word)
        ID: begin
          reg_rdata = IDENTIFIER;
          reg_err   = reg_write;
        end
        BIST_CTRL: begin
          reg_rdata = {16'd0, bist_inject_macro, 3'd0, bist_inject, 8'd0};
        end
        BIST_STATUS: begin
          reg_rdata = {14'd0, bist_done && !bist_pending, bist_busy || bist_pending, 2'd0, bist_fail & {14{!bist_pending}}};
          reg_err   = reg_write;
        end
        STATUS: begin
          reg_rdata = {3'd0, comp_fill, 10'd0, bist_pending | bist_busy, work_present, work_tag, pass_number, pass_active};
          reg_err   = reg_write;
        end
        FREQ: begin
          reg_rdata = {8'd0, freq_shadow};
        end
        RES_SHIFT: begin
          reg_rdata = {29'd0, res_shift_shadow};
        end
        DIAG_FLOOR: begin
          reg_rdata = diag_floor_shadow;
        end
        PASS_GUARD: begin
          reg_rdata = {19'd0, pass_guard_shadow};
        end
        SOLVE_ITER: begin
          reg_rdata = {28'd0, solve_iter_shadow};
        end
        CNT_STALL: begin
          reg_rdata = {16'd0, count_stall};
        end
        CNT_SOFT_DROP: begin
          reg_rdata = {16'd0, count_soft_drop};
        end
        CNT_TLAST: begin
          reg_rdata = {8'd0, count_tlast_soft, count_tlast_loc, count_tlast_comp};
        end
        CNT_EDGE: begin
          reg_rdata = {16'd0, count_edge};
        end
        CNT_FRAME_DROP: begin
          reg_rdata = {16'd0, count_frame_drop};
        end
        CNT_FRAMES: begin
          reg_rdata = {16'd0, count_frames};
        end
        LAST_PASS_CYCLES: begin
          reg_rdata = {16'd0, last_pass_cycles};
          reg_err   = reg_write;
        end
        default: begin
          reg_err = 1'b1;
          for (int i = 0; i < 10; i++) begin
            if (word == TAP_FIRST + 10'(i)) begin
              reg_rdata = {taps_im[16 * i +: 16], taps_re[16 * i +: 16]};
              reg_err   = reg_write;
            end
          end
        end
      endcase
    end
  end

  // frame parameters, shadow and active; the gates open in reset, as the unit gates do,
  // so that the asynchronous reset also acts at an edge
  pcc_clock_gate u_shadow_gate (
    .clk     (root_clk),
    .en      (unit_en & (write | ~rst_n)),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_shadow       <= '0;
      res_shift_shadow  <= '0;
      diag_floor_shadow <= DIAG_FLOOR_RESET;
      pass_guard_shadow <= PASS_GUARD_RESET;
      solve_iter_shadow <= SOLVE_ITER_RESET;
    end else begin
      case (word)
        FREQ: begin
          freq_shadow <= reg_wdata[23:0];
        end
        RES_SHIFT: begin
          res_shift_shadow <= (reg_wdata[2:0] > RES_SHIFT_MAX) ? RES_SHIFT_MAX : reg_wdata[2:0];
        end
        DIAG_FLOOR: begin
          diag_floor_shadow <= reg_wdata;
        end
        PASS_GUARD: begin
          pass_guard_shadow <= reg_wdata[12:0];
        end
        SOLVE_ITER: begin
          solve_iter_shadow <= (reg_wdata[3:0] == 4'd0) ? 4'd1 : reg_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // a swap takes the shadow as it stood before a write in the same cycle
  pcc_clock_gate u_active_gate (
    .clk     (root_clk),
    .en      (unit_en & (frame_swap | ~rst_n)),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq       <= '0;
      res_shift  <= '0;
      diag_floor <= DIAG_FLOOR_RESET;
      pass_guard <= PASS_GUARD_RESET;
      solve_iter <= SOLVE_ITER_RESET;
    end else begin
      freq       <= freq_shadow;
      res_shift  <= res_shift_shadow;
      diag_floor <= diag_floor_shadow;
      pass_guard <= pass_guard_shadow;
      solve_iter <= solve_iter_shadow;
    end
  end

  // memory test control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start        <= 1'b0;
      bist_inject       <= 1'b0;
      bist_inject_macro <= '0;
    end else begin
      bist_start <= write && (word == BIST_CTRL) && reg_wdata[0];
      if (write && (word == BIST_CTRL)) begin
        bist_inject       <= reg_wdata[8];
        bist_inject_macro <= reg_wdata[15:12];
      end
    end
  end

  // event counters, saturating; an access to a counter's address restarts it
  // from the events of its own cycle (specification, section Event counters)
  function automatic logic [15:0] add_wide(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] add_narrow(input logic [7:0] count, input logic increment);
    return (count == 8'hFF) ? count : count + {7'd0, increment};
  endfunction

  logic restart_stall;
  logic restart_soft_drop;
  logic restart_tlast;
  logic restart_edge;
  logic restart_frame_drop;
  logic restart_frames;

  assign restart_stall      = reg_req && (word == CNT_STALL);
  assign restart_soft_drop  = reg_req && (word == CNT_SOFT_DROP);
  assign restart_tlast      = reg_req && (word == CNT_TLAST);
  assign restart_edge       = reg_req && (word == CNT_EDGE);
  assign restart_frame_drop = reg_req && (word == CNT_FRAME_DROP);
  assign restart_frames     = reg_req && (word == CNT_FRAMES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_stall      <= '0;
      count_soft_drop  <= '0;
      count_tlast_comp <= '0;
      count_tlast_loc  <= '0;
      count_tlast_soft <= '0;
      count_edge       <= '0;
      count_frame_drop <= '0;
      count_frames     <= '0;
    end else begin
      count_stall      <= restart_stall ? {15'd0, ev_stall} : add_wide(count_stall, {1'b0, ev_stall});
      count_soft_drop  <= restart_soft_drop ? {14'd0, ev_soft_drop} : add_wide(count_soft_drop, ev_soft_drop);
      count_tlast_comp <= restart_tlast ? {7'd0, ev_tlast_comp} : add_narrow(count_tlast_comp, ev_tlast_comp);
      count_tlast_loc  <= restart_tlast ? {7'd0, ev_tlast_loc} : add_narrow(count_tlast_loc, ev_tlast_loc);
      count_tlast_soft <= restart_tlast ? {7'd0, ev_tlast_soft} : add_narrow(count_tlast_soft, ev_tlast_soft);
      count_edge       <= restart_edge ? {15'd0, ev_edge} : add_wide(count_edge, {1'b0, ev_edge});
      count_frame_drop <= restart_frame_drop ? {15'd0, ev_frame_drop} : add_wide(count_frame_drop, {1'b0, ev_frame_drop});
      count_frames     <= restart_frames ? {15'd0, ev_swap} : add_wide(count_frames, {1'b0, ev_swap});
    end
  end

endmodule
