module icf_fill_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [19:0] fill_line,
  input  logic [63:0] fill_data,
  input  logic        allow,

  output logic        fill_read,
  output logic        fill_write,
  output logic [6:0]  fill_set,
  output logic [19:0] head_line,
  input  logic        entry_match,
  input  logic [2:0]  entry_index,
  input  logic [63:0] tag_row,

  output logic        tag_we,
  output logic [63:0] tag_wdata,
  output logic        data_we,
  output logic        way,
  output logic [63:0] data_wdata,

  output logic        release_valid,
  output logic [2:0]  release_entry,
  output logic        credit,
  output logic        idle
);

  import icf_pkg::*;

  logic [19:0] line_q [FILL_BUF_DEPTH];
  logic [63:0] data_q [FILL_BUF_DEPTH];
  logic        head_q;
  logic        tail_q;
  logic [1:0]  count_q;
  logic        read_q;
  logic        write_q;
  logic        credit_q;
  logic        start;
  logic [12:0] tag;
  logic        present;
  logic        match_q;
  logic [2:0]  entry_q;

  // two-entry buffer
  for (genvar e = 0; e < FILL_BUF_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [19:0] entry_line_q;
    logic [63:0] entry_data_q;

    icf_clock_gate u_gate (
      .clk     (clk),
      .enable  (fill_valid & (tail_q == 1'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line_q <= fill_line;
      entry_data_q <= fill_data;
    end

    assign line_q[e] = entry_line_q;
    assign data_q[e] = entry_data_q;
  end

  // a second fill starts as the first one writes
  assign start = allow & ~read_q & (write_q ? (count_q > 2'd1) : (count_q != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 1'b0;
      tail_q <= 1'b0;
      count_q <= 2'd0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      head_q <= head_q ^ write_q;
      tail_q <= tail_q ^ fill_valid;
      count_q <= count_q + {1'b0, fill_valid} - {1'b0, write_q};
      read_q <= start;
      write_q <= read_q;
      credit_q <= write_q;
    end
  end

  assign head_line = line_q[head_q];
  assign fill_set = head_line[6:0];
  assign tag = head_line[19:7];

  // merge into the row read in the first cycle
  assign present = (tag_row[ROW_VALID0] & (tag_row[ROW_TAG0 +: TAG_BITS] == tag)) | (tag_row[ROW_VALID1] & (tag_row[ROW_TAG1 +: TAG_BITS] == tag));
  assign way = tag_row[ROW_FIFO];

  always_comb begin
    tag_wdata = '0;
    tag_wdata[ROW_FIFO] = ~way;
    if (way) begin
      tag_wdata[ROW_VALID0] = tag_row[ROW_VALID0];
      tag_wdata[ROW_TAG0 +: TAG_BITS] = tag_row[ROW_TAG0 +: TAG_BITS];
      tag_wdata[ROW_VALID1] = 1'b1;
      tag_wdata[ROW_TAG1 +: TAG_BITS] = tag;
    end else begin
      tag_wdata[ROW_VALID0] = 1'b1;
      tag_wdata[ROW_TAG0 +: TAG_BITS] = tag;
      tag_wdata[ROW_VALID1] = tag_row[ROW_VALID1];
      tag_wdata[ROW_TAG1 +: TAG_BITS] = tag_row[ROW_TAG1 +: TAG_BITS];
    end
  end

  // the entry is looked up during the row read. No other fill can release it before the
  // write, and a miss on the line in between finds the entry and waits for it.
  always_ff @(posedge clk) begin
    if (read_q) begin
      match_q <= entry_match;
      entry_q <= entry_index;
    end
  end

  // a fill writes only for a live entry and a line not yet present
  assign tag_we = write_q & match_q & ~present;
  assign data_we = tag_we;
  assign data_wdata = data_q[head_q];

  assign release_valid = write_q & match_q;
  assign release_entry = entry_q;

  assign fill_read = read_q;
  assign fill_write = write_q;
  assign credit = credit_q;
  assign idle = (count_q == 2'd0) & ~read_q & ~write_q;

endmodule
