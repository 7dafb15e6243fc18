module pcc_apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  // the slave answers from the request on, so the access phase needs no decode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic [11:2] address;
  logic [31:0] write_data;
  logic        write;
  logic        clk_run_async;
  logic        clk_down;
  logic        ack_low;

  logic        request_low;
  logic        armed;
  logic        ack;
  logic [31:0] response_data;
  logic        response_err;

  logic        response_clk;

  // clk domain reset seen from pclk: set at once by rst_n, then two pclk flops not reset by it
  pcc_reset_sync u_clk_run (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_run_async)
  );

  pcc_sync u_clk_down (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (~clk_run_async),
    .q     (clk_down)
  );

  // the low level is synchronized, so that a side leaving reset takes the other as busy
  pcc_sync u_ack_low (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (~ack),
    .q     (ack_low)
  );

  pcc_sync u_request_low (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (~request),
    .q     (request_low)
  );

  // pclk side
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && clk_down) begin
            state       <= DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (apb_psel && ack_low) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!ack_low) begin
            state       <= DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_err;
            apb_prdata  <= response_data;
          end else if (clk_down) begin
            state       <= DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        default: begin
          state       <= IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // request registers, held while the request is up
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel && !clk_down && ack_low) begin
      address    <= apb_paddr[11:2];
      write_data <= apb_pwdata;
      write      <= apb_pwrite;
    end
  end

  // word addresses; the byte offset is ignored
  assign reg_addr  = {address, 2'b00};
  assign reg_wdata = write_data;
  assign reg_write = write;

  // clk side
  assign reg_req = armed && !request_low && !ack;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (request_low) begin
        armed <= 1'b1;
        ack   <= 1'b0;
      end else if (reg_req) begin
        ack   <= 1'b1;
      end
    end
  end

  // the response is not reset by rst_n: pclk may still take it after a reset that follows the acknowledge
  pcc_clock_gate u_response_gate (
    .clk     (clk),
    .en      (reg_req),
    .test_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= reg_rdata;
    response_err  <= reg_err;
  end

endmodule
