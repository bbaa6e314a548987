module icf_bist_engine #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                drained,
  input  logic [LANES*64-1:0] data_rdata,
  input  logic [LANES*64-1:0] tag_rdata,

  output logic                bist_en,
  output logic                bist_data_ce,
  output logic                bist_tag_ce,
  output logic                bist_we,
  output logic [7:0]          bist_addr,
  output logic [63:0]         bist_wdata,

  output logic                issue_enable,
  output logic                init_done,
  output logic                bist_done,
  output logic [3:0]          bist_fail
);

  // march C- elements (up w0) (up r0 w1) (up r1 w0) (down r0 w1) (down r1 w0) (up r0)
  localparam logic [1:0] INIT = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] MARCH = 2'd3;

  logic [1:0] state_q;
  logic [2:0] element_q;
  logic [7:0] addr_q;
  logic       phase_q;
  logic       after_bist_q;
  logic       pending_q;
  logic       check_q;
  logic       check_tag_q;
  logic       expect_q;
  logic       done_q;
  logic [3:0] fail_q;
  logic       init_done_q;
  logic       down;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       reading;
  logic       writing;
  logic       step;
  logic       last_addr;
  logic [3:0] mismatch;

  // element decode
  always_comb begin
    down = (element_q == 3'd3) | (element_q == 3'd4);
    has_read = (element_q != 3'd0);
    has_write = (element_q != 3'd5);
    read_value = (element_q == 3'd2) | (element_q == 3'd4);
    write_value = (element_q == 3'd1) | (element_q == 3'd3);
  end

  assign reading = (state_q == MARCH) & has_read & ~phase_q;
  assign writing = (state_q == MARCH) & has_write & (phase_q | ~has_read);
  assign step = ~has_read | ~has_write | phase_q;
  assign last_addr = down ? (addr_q == 8'd0) : (addr_q == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= INIT;
      element_q <= 3'd0;
      addr_q <= 8'd0;
      phase_q <= 1'b0;
      after_bist_q <= 1'b0;
      pending_q <= 1'b0;
      done_q <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      if (start) begin
        done_q <= 1'b0;
      end
      case (state_q)
        INIT: begin
          addr_q <= addr_q + 8'd1;
          if (addr_q[6:0] == 7'h7f) begin
            state_q <= IDLE;
            addr_q <= 8'd0;
            done_q <= after_bist_q;
            after_bist_q <= 1'b0;
          end
          if (start) begin
            pending_q <= 1'b1;
          end
        end
        IDLE: begin
          if (start || pending_q) begin
            state_q <= DRAIN;
            pending_q <= 1'b0;
          end
        end
        DRAIN: begin
          if (drained) begin
            state_q <= MARCH;
            element_q <= 3'd0;
            addr_q <= 8'd0;
            phase_q <= 1'b0;
          end
        end
        default: begin
          phase_q <= has_read & has_write & ~phase_q;
          if (step) begin
            addr_q <= down ? addr_q - 8'd1 : addr_q + 8'd1;
            if (last_addr) begin
              element_q <= element_q + 3'd1;
              addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 8'hff : 8'd0;
              if (element_q == 3'd5) begin
                state_q <= INIT;
                after_bist_q <= 1'b1;
              end
            end
          end
        end
      endcase
      init_done_q <= (state_q == IDLE) & ~start & ~pending_q;
    end
  end

  // compare one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      check_tag_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q <= reading;
      check_tag_q <= reading & ~addr_q[7];
      expect_q <= read_value;
    end
  end

  always_comb begin
    mismatch = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      logic data_bad;
      logic tag_bad;
      data_bad = check_q & (data_rdata[k*64 +: 64] != {64{expect_q}});
      tag_bad = check_tag_q & (tag_rdata[k*64 +: 64] != {64{expect_q}});
      if (k == 0) begin
        mismatch[0] = data_bad;
        mismatch[2] = tag_bad;
      end else begin
        mismatch[1] = mismatch[1] | data_bad;
        mismatch[3] = mismatch[3] | tag_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 4'd0;
    end else if ((state_q == IDLE) && (start || pending_q)) begin
      fail_q <= 4'd0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  // memory side
  assign bist_en = (state_q == INIT) | (state_q == MARCH);
  assign bist_data_ce = reading | writing;
  assign bist_tag_ce = (state_q == INIT) | ((reading | writing) & ~addr_q[7]);
  assign bist_we = (state_q == INIT) | writing;
  assign bist_addr = addr_q;
  assign bist_wdata = {64{writing & write_value}};

  assign issue_enable = (state_q == IDLE) | (state_q == DRAIN);
  assign init_done = init_done_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule
