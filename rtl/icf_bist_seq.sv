module icf_bist_seq
  import icf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_pulse,

  output logic [3:0]            part_bist_start,
  input  logic [3:0]            part_bist_done,
  input  logic [15:0]           part_bist_fail,

  output logic                  hold_input,
  output logic                  flush_req,
  input  logic                  top_idle,

  output logic                  bank_bist_en,
  output logic                  bank_bist_wen,
  output logic [5:0]            bank_bist_addr,
  output logic [63:0]           bank_bist_wdata,
  output logic                  bank_bist_ren,
  input  logic [BANKS*64-1:0]   bank_rdata,

  output logic                  bist_busy,
  output logic                  bist_done,
  output logic [23:0]           bist_fail
);

  localparam int HOLD_CYCLES = 8;
  localparam int DRAIN_CYCLES = 4;
  localparam logic [5:0] LAST_ROW = 6'd63;
  localparam logic [63:0] CHECKER = {32{2'b10}};

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CLEAR,
    WAIT,
    FLUSH,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] wait_count;

  // march position
  logic       background;
  logic [2:0] element;
  logic [5:0] row;
  logic       write_step;

  // march c- elements (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0)
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b0;
    descending = 1'b0;
    case (element)
      3'd0: begin
        has_read = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        descending = 1'b1;
      end
      default: begin
        has_write = 1'b0;
      end
    endcase
  end

  logic write_now;
  logic row_last;
  logic element_last;
  logic march_last;
  logic step_last;

  assign write_now = write_step || !has_read;
  assign row_last = descending ? (row == '0) : (row == LAST_ROW);
  assign element_last = element == 3'd5;
  assign march_last = background && element_last && row_last;
  assign step_last = write_now || !has_write;

  // the second background is a checkerboard, whose rows alternate
  logic pattern_checker;
  logic pattern_value;

  assign pattern_checker = background;
  assign pattern_value = (write_now ? write_value : read_value) ^ (background & row[0]);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      row <= '0;
      write_step <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_pulse) begin
            state <= HOLD;
            wait_count <= '0;
          end
        end
        HOLD: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(HOLD_CYCLES - 1)) begin
            state <= CLEAR;
          end
        end
        // done flags of the previous run are still on their way back
        CLEAR: begin
          if (part_bist_done == '0) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (part_bist_done == '1) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (top_idle) begin
            state <= MARCH;
            background <= 1'b0;
            element <= '0;
            row <= '0;
            write_step <= 1'b0;
          end
        end
        MARCH: begin
          if (!step_last) begin
            write_step <= 1'b1;
          end else begin
            write_step <= 1'b0;
            if (march_last) begin
              state <= DRAIN;
              wait_count <= '0;
            end else if (row_last) begin
              if (element_last) begin
                background <= 1'b1;
                element <= '0;
                row <= '0;
              end else begin
                element <= element + 1'b1;
                row <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ROW : '0;
              end
            end else if (descending) begin
              row <= row - 1'b1;
            end else begin
              row <= row + 1'b1;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // control outputs
  logic start_now;
  logic finish_now;

  assign start_now = (state == HOLD) && (wait_count == 4'(HOLD_CYCLES - 1));
  assign finish_now = (state == DRAIN) && (wait_count == 4'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_bist_start <= '0;
      flush_req <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      part_bist_start <= {4{start_now}};
      flush_req <= ((state == WAIT) && (part_bist_done == '1)) || ((state == FLUSH) && !top_idle);
      if ((state == IDLE) && bist_pulse) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
      end else if (finish_now) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  assign hold_input = bist_busy;

  // bank port, the same to all eight banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_bist_en <= 1'b0;
      bank_bist_wen <= 1'b0;
      bank_bist_ren <= 1'b0;
    end else begin
      bank_bist_en <= (state == MARCH) || ((state == DRAIN) && !finish_now);
      bank_bist_wen <= (state == MARCH) && write_now;
      bank_bist_ren <= (state == MARCH) && !write_now;
    end
  end

  logic issue_checker;
  logic issue_value;

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      bank_bist_addr <= row;
      issue_checker <= pattern_checker;
      issue_value <= pattern_value;
    end
  end

  assign bank_bist_wdata = {64{issue_value}} ^ (issue_checker ? CHECKER : '0);

  // read check, one cycle after the macro takes the read
  logic        check_valid;
  logic        check_checker;
  logic        check_value;
  logic [63:0] check_expected;
  logic [7:0]  bank_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= bank_bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    check_checker <= issue_checker;
    check_value <= issue_value;
  end

  assign check_expected = {64{check_value}} ^ (check_checker ? CHECKER : '0);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    assign bank_mismatch[bank] = bank_rdata[bank*64 +: 64] != check_expected;
  end

  // fail vector, partition p at [4p+3:4p] and bank b at bit 16+b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if ((state == IDLE) && bist_pulse) begin
      bist_fail <= '0;
    end else begin
      if ((state == WAIT) && (part_bist_done == '1)) begin
        bist_fail[15:0] <= part_bist_fail;
      end
      if (check_valid) begin
        bist_fail[23:16] <= bist_fail[23:16] | bank_mismatch;
      end
    end
  end

endmodule
