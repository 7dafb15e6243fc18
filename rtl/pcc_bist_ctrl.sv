module pcc_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        inject,
  input  logic [3:0]  inject_macro,
  output logic        busy,
  output logic        done,
  output logic [13:0] fail,
  output logic [15:0] bist_cmd,
  output logic [13:0] bist_inject,
  input  logic [13:0] sram_fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ENTRY,
    MARCH,
    TAIL,
    SETTLE
  } state_t;

  // march elements of March C-
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO    = 3'd1;
  localparam logic [2:0] UP_ONE     = 3'd2;
  localparam logic [2:0] DOWN_ZERO  = 3'd3;
  localparam logic [2:0] DOWN_ONE   = 3'd4;
  localparam logic [2:0] READ_ZERO  = 3'd5;

  state_t      state;
  logic [2:0]  element;
  logic [9:0]  address;
  logic        second;
  logic [1:0]  wait_count;
  logic        read_delayed;
  logic        expect_delayed;

  logic        paired;
  logic        down;
  logic        background;
  logic        op_write;
  logic        op_read;
  logic        op_data;
  logic        last_op;
  logic [14:0] command;

  // operation of the current step
  assign paired     = (element >= UP_ZERO) && (element <= DOWN_ONE);
  assign down       = (element == DOWN_ZERO) || (element == DOWN_ONE);
  assign background = (element == UP_ONE) || (element == DOWN_ONE);
  assign op_write   = (element == WRITE_ZERO) || (paired && second);
  assign op_read    = (element == READ_ZERO) || (paired && !second);
  assign op_data    = paired && (background ^ second);
  assign last_op    = (element == READ_ZERO) && (address == 10'h3FF);

  always_comb begin
    command = '0;
    case (state)
      CLEAR: begin
        command[14] = 1'b1;
      end
      ENTRY, TAIL: begin
        command[13] = 1'b1;
      end
      MARCH: begin
        command[9:0] = down ? ~address : address;
        command[10]  = op_write;
        command[11]  = op_read;
        command[12]  = op_data;
        command[13]  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // broadcast register; the check of a read follows it by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd       <= '0;
      read_delayed   <= 1'b0;
      expect_delayed <= 1'b0;
    end else begin
      bist_cmd[13:0] <= command[13:0];
      bist_cmd[14]   <= command[14] | read_delayed;
      bist_cmd[15]   <= expect_delayed;
      read_delayed   <= bist_cmd[11];
      expect_delayed <= bist_cmd[12];
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= WRITE_ZERO;
      address     <= '0;
      second      <= 1'b0;
      wait_count  <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      fail        <= '0;
      bist_inject <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            busy  <= 1'b1;
            done  <= 1'b0;
            fail  <= '0;
            for (int i = 0; i < 14; i++) begin
              bist_inject[i] <= inject && (inject_macro == 4'(i));
            end
          end
        end
        CLEAR: begin
          state <= ENTRY;
        end
        ENTRY: begin
          state   <= MARCH;
          element <= WRITE_ZERO;
          address <= '0;
          second  <= 1'b0;
        end
        MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second  <= 1'b0;
            address <= address + 10'd1;
            if (address == 10'h3FF) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state      <= TAIL;
            wait_count <= 2'd1;
          end
        end
        TAIL: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state      <= SETTLE;
            wait_count <= 2'd2;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= sram_fail;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
