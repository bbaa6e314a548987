module icf_cand_queue #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,
  input  logic [icf_pkg::SLOTS-1:0]                          in_valid,
  input  logic [icf_pkg::SLOTS*icf_pkg::CAND_KEEP_BITS-1:0]  in_data,
  input  logic [$clog2(LANES+1)-1:0]                         take,
  output logic [LANES-1:0]                                   lane_ready,
  output logic [LANES*icf_pkg::CAND_KEEP_BITS-1:0]           head_data,
  output logic                                               empty
);

  import icf_pkg::*;

  localparam int WIDTH = CAND_KEEP_BITS;
  localparam int ROWS = CAND_QUEUE_DEPTH / SLOTS;

  logic [4:0]       head_q;
  logic [4:0]       tail_q;
  logic [5:0]       count_q;
  logic [WIDTH-1:0] bank_mem [SLOTS][ROWS];
  logic [2:0]       rank [SLOTS];
  logic [3:0]       in_count;
  logic [SLOTS-1:0] bank_we;
  logic [1:0]       bank_wrow [SLOTS];
  logic [WIDTH-1:0] bank_wdata [SLOTS];
  logic [WIDTH-1:0] window [SLOTS];
  logic [SLOTS:0]   at_least [LANES+1];

  // rank of each arriving candidate
  always_comb begin
    in_count = 4'd0;
    for (int i = 0; i < SLOTS; i++) begin
      rank[i] = in_count[2:0];
      in_count = in_count + {3'd0, in_valid[i]};
    end
  end

  // bank b takes the candidate whose position tail + rank falls in it
  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - tail_q[2:0];
      bank_wrow[b] = 2'((tail_q + {2'd0, offset}) >> 3);
      bank_we[b] = 1'b0;
      bank_wdata[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        logic pick;
        pick = in_valid[i] & (rank[i] == offset);
        bank_we[b] = bank_we[b] | pick;
        bank_wdata[b] = bank_wdata[b] | ({WIDTH{pick}} & in_data[i*WIDTH +: WIDTH]);
      end
    end
  end

  // one clock gate per row
  for (genvar b = 0; b < SLOTS; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic             row_clk;
      logic [WIDTH-1:0] row_q;

      icf_clock_gate u_gate (
        .clk     (clk),
        .enable  (bank_we[b] & (bank_wrow[b] == 2'(r))),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= bank_wdata[b];
      end

      assign bank_mem[b][r] = row_q;
    end
  end

  // stored entries at the head
  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      logic [2:0] distance;
      logic [1:0] row;
      distance = 3'(b) - head_q[2:0];
      row = 2'((head_q + {2'd0, distance}) >> 3);
      window[b] = bank_mem[b][row];
    end
  end

  // at_least[j][i] is set when at least j candidates arrive below slot i, so ranks below LANES need no adder
  always_comb begin
    at_least[0] = '1;
    for (int j = 1; j <= LANES; j++) begin
      at_least[j][0] = 1'b0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 1; j <= LANES; j++) begin
        at_least[j][i+1] = at_least[j][i] | (at_least[j-1][i] & in_valid[i]);
      end
    end
  end

  // lanes past the stored entries take arriving candidates straight from the input register
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [2:0]       bank;
      logic [WIDTH-1:0] bypass;
      logic             present;
      bank = head_q[2:0] + 3'(k);
      bypass = '0;
      present = (count_q > 6'(k));
      for (int c = 0; c <= k; c++) begin
        logic stored;
        stored = (count_q == 6'(c));
        present = present | (stored & at_least[k-c+1][SLOTS]);
        for (int i = 0; i < SLOTS; i++) begin
          logic pick;
          pick = stored & in_valid[i] & at_least[k-c][i] & ~at_least[k-c+1][i];
          bypass = bypass | ({WIDTH{pick}} & in_data[i*WIDTH +: WIDTH]);
        end
      end
      lane_ready[k] = present;
      if (6'(k) < count_q) begin
        head_data[k*WIDTH +: WIDTH] = window[bank];
      end else begin
        head_data[k*WIDTH +: WIDTH] = bypass;
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 5'd0;
      tail_q <= 5'd0;
      count_q <= 6'd0;
    end else begin
      head_q <= head_q + 5'(take);
      tail_q <= tail_q + 5'(in_count);
      count_q <= count_q + 6'(in_count) - 6'(take);
    end
  end

  assign empty = (count_q == 6'd0);

endmodule
