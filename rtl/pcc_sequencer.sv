module pcc_sequencer #(
  parameter int LANES = 5,
  parameter int CREDITS = 25
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_en,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic [1:0]         pass_start_number,
  output logic               pass_done,
  output logic               edge_req,

  output logic               step_valid,
  output logic [12:0]        step_t,
  output logic [1:0]         step_kind,
  output logic [2:0]         step_sweep,
  output logic               comp_rd_valid,
  output logic [11:0]        comp_rd_index,

  input  logic               res_credit,
  input  logic               res_last_done,

  input  logic               gather_start,
  output logic               gather_shift,
  input  logic signed [40:0] chain_re,
  input  logic signed [40:0] chain_im,

  output logic               corr_wr,
  output logic [4:0]         corr_index,
  output logic signed [40:0] corr_re,
  output logic signed [40:0] corr_im,
  output logic               solve_start,
  output logic [1:0]         solve_pass,
  input  logic               solve_done,

  output logic               busy
);

  localparam int SWEEPS_X = (10 + LANES - 1) / LANES;
  localparam int SWEEPS_S = (19 + LANES - 1) / LANES;
  localparam int DELAY_CORR = 6;
  localparam int DELAY_CANCEL = (LANES == 4) ? 14 : 13;
  localparam int LAST_STEP = 4105;
  localparam int FIRST_OUTPUT = 10;

  localparam logic [1:0] KIND_CORR_X = 2'd0;
  localparam logic [1:0] KIND_CORR_S = 2'd1;
  localparam logic [1:0] KIND_CANCEL = 2'd2;

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_CORR = 3'd1;
  localparam logic [2:0] S_DRAIN = 3'd2;
  localparam logic [2:0] S_SOLVE = 3'd3;
  localparam logic [2:0] S_CANCEL = 3'd4;
  localparam logic [2:0] S_FINISH = 3'd5;

  logic [2:0]  state;
  logic [12:0] t;
  logic [2:0]  sweep;
  logic [2:0]  sweeps;
  logic [1:0]  kind;
  logic        reest;
  logic [5:0]  credits;
  logic        gap;
  logic        issue;
  logic        output_step;
  logic        cancel_mode;

  logic [DELAY_CANCEL:1] read_valid;
  logic [DELAY_CANCEL:1] read_first;
  logic                  read_tap_valid;
  logic                  read_tap_first;

  logic        gather_active;
  logic [2:0]  gather_count;
  logic [2:0]  gather_sweep;
  logic [3:0]  gathers_done;
  logic [5:0]  lane_index;
  logic [5:0]  corr_limit;

  logic        step_clk;
  logic        first_clk;
  logic        index_clk;
  logic        gather_clk;

  // step issue
  assign output_step = (t >= 13'(FIRST_OUTPUT));
  assign issue = (state == S_CORR) || (state == S_CANCEL && (!output_step || (credits != 6'd0 && !gap)));
  assign cancel_mode = (state == S_CANCEL) || (state == S_FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      t <= '0;
      sweep <= '0;
      sweeps <= '0;
      kind <= KIND_CORR_X;
      reest <= 1'b0;
      solve_pass <= '0;
      gap <= 1'b0;
      solve_start <= 1'b0;
      edge_req <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      edge_req <= 1'b0;
      step_valid <= issue;
      gap <= issue && state == S_CANCEL && output_step && LANES == 4;
      if (issue) begin
        t <= (t == 13'(LAST_STEP)) ? 13'd0 : t + 13'd1;
      end
      case (state)
        S_IDLE: begin
          if (pass_start) begin
            state <= S_CORR;
            t <= '0;
            sweep <= '0;
            reest <= (pass_start_number != 2'd0);
            solve_pass <= pass_start_number;
            kind <= (pass_start_number == 2'd0) ? KIND_CORR_X : KIND_CORR_S;
            sweeps <= (pass_start_number == 2'd0) ? 3'(SWEEPS_X) : 3'(SWEEPS_S);
          end
        end
        S_CORR: begin
          if (t == 13'(LAST_STEP)) begin
            if (sweep == sweeps - 3'd1) begin
              state <= S_DRAIN;
            end else begin
              sweep <= sweep + 3'd1;
            end
          end
        end
        S_DRAIN: begin
          if (gathers_done == 4'(sweeps) && !gather_active && !corr_wr) begin
            state <= S_SOLVE;
            solve_start <= 1'b1;
          end
        end
        S_SOLVE: begin
          if (solve_done) begin
            state <= S_CANCEL;
            kind <= KIND_CANCEL;
            edge_req <= 1'b1;
            t <= '0;
          end
        end
        S_CANCEL: begin
          if (issue && t == 13'(LAST_STEP)) begin
            state <= S_FINISH;
          end
        end
        default: begin
          if (res_last_done) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  pcc_clock_gate u_step_gate (
    .clk     (root_clk),
    .en      (unit_en & (issue | ~rst_n)),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_t <= t;
    step_kind <= kind;
    step_sweep <= sweep;
  end

  assign pass_done = res_last_done && state == S_FINISH;

  // residual buffer entries, reserved when an output step is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 6'(CREDITS);
    end else begin
      credits <= credits - 6'(issue && state == S_CANCEL && output_step) + 6'(res_credit);
    end
  end

  // composite reads follow the step by a fixed delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      comp_rd_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[DELAY_CANCEL-1:1], issue && output_step};
      comp_rd_valid <= read_tap_valid;
    end
  end

  // the marker line is empty for most of a sweep, and shifting it then changes nothing
  pcc_clock_gate u_first_gate (
    .clk     (root_clk),
    .en      (unit_en & (((t == 13'(FIRST_OUTPUT)) | (|read_first)) | ~rst_n)),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    read_first <= {read_first[DELAY_CANCEL-1:1], t == 13'(FIRST_OUTPUT)};
  end

  pcc_clock_gate u_index_gate (
    .clk     (root_clk),
    .en      (unit_en & (read_tap_valid | ~rst_n)),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    comp_rd_index <= read_tap_first ? 12'd0 : comp_rd_index + 12'd1;
  end

  assign read_tap_valid = cancel_mode ? read_valid[DELAY_CANCEL] : read_valid[DELAY_CORR];
  assign read_tap_first = cancel_mode ? read_first[DELAY_CANCEL] : read_first[DELAY_CORR];

  // gather along the lane chain, last lane first
  assign corr_limit = reest ? 6'd29 : 6'd10;
  assign lane_index = (reest ? 6'd10 : 6'd0) + 6'(gather_sweep) * 6'(LANES) + 6'(LANES - 1) - 6'(gather_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_active <= 1'b0;
      gather_count <= '0;
      gather_sweep <= '0;
      gathers_done <= '0;
      gather_shift <= 1'b0;
      corr_wr <= 1'b0;
    end else begin
      corr_wr <= 1'b0;
      if (state == S_IDLE) begin
        gathers_done <= '0;
        gather_sweep <= '0;
      end
      if (gather_start) begin
        gather_active <= 1'b1;
        gather_count <= '0;
        gather_shift <= (LANES > 1);
      end else if (gather_active) begin
        corr_wr <= (lane_index < corr_limit);
        gather_count <= gather_count + 3'd1;
        gather_shift <= (4'(gather_count) + 4'd2 < 4'(LANES));
        if (gather_count == 3'(LANES - 1)) begin
          gather_active <= 1'b0;
          gather_sweep <= gather_sweep + 3'd1;
          gathers_done <= gathers_done + 4'd1;
        end
      end
    end
  end

  pcc_clock_gate u_gather_gate (
    .clk     (root_clk),
    .en      (unit_en & (gather_active | ~rst_n)),
    .test_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    corr_index <= lane_index[4:0];
    corr_re <= chain_re;
    corr_im <= chain_im;
  end

  assign busy = (state != S_IDLE) | pass_start | gather_active | corr_wr | (|read_valid) | comp_rd_valid | step_valid;

endmodule
