module icf_miss_tracker #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [LANES-1:0]   miss,
  input  logic [LANES*20-1:0] miss_line,
  output logic [LANES*3-1:0] park_state,
  output logic [LANES*3-1:0] park_entry,

  input  logic [19:0]        fill_line,
  output logic               fill_match,
  output logic [2:0]         fill_entry,
  input  logic               release_valid,
  input  logic [2:0]         release_entry,

  input  logic               credit_in,
  output logic               request_valid,
  output logic [19:0]        request_line,

  output logic               any_free,
  output logic               empty
);

  import icf_pkg::*;

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int REQ_DEPTH = MISS_REQ_DEPTH;

  logic [ENTRIES-1:0] valid_q;
  logic [19:0]        line_q [ENTRIES];
  logic [2:0]         free_pick [LANES];
  logic [LANES-1:0]   free_found;
  logic [LANES-1:0]   allocate;
  logic [2:0]         state [LANES];
  logic [2:0]         entry [LANES];
  logic [2:0]         allocations;
  logic [19:0]        req_mem [REQ_DEPTH];
  logic [2:0]         req_head_q;
  logic [2:0]         req_tail_q;
  logic [3:0]         req_count_q;
  logic [2:0]         credit_q;
  logic               pop;
  logic               request_valid_q;
  logic [19:0]        request_line_q;

  // free entries in lane order
  always_comb begin
    logic [ENTRIES-1:0] remaining;
    remaining = ~valid_q;
    for (int k = 0; k < LANES; k++) begin
      logic seen;
      logic [2:0] index;
      seen = 1'b0;
      index = 3'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        logic first;
        first = remaining[e] & ~seen;
        index = index | ({3{first}} & 3'(e));
        seen = seen | remaining[e];
      end
      free_pick[k] = index;
      free_found[k] = seen;
      remaining[index] = 1'b0;
    end
  end

  // one entry per line, found in the entries, then in the lanes ahead, else allocated
  always_comb begin
    logic [3:0] used;
    used = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      logic [ENTRIES-1:0] match;
      logic               shared;
      logic [2:0]         match_index;
      logic [2:0]         spare;
      logic               spare_found;
      match_index = 3'd0;
      spare = 3'd0;
      spare_found = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (used == 4'(j)) begin
          spare = free_pick[j];
          spare_found = free_found[j];
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        match[e] = valid_q[e] & (line_q[e] == miss_line[k*20 +: 20]);
        match_index = match_index | ({3{match[e]}} & 3'(e));
      end
      shared = 1'b0;
      state[k] = SLOT_NO_ENTRY;
      entry[k] = 3'd0;
      allocate[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (miss[j] && !shared && (miss_line[j*20 +: 20] == miss_line[k*20 +: 20])) begin
          shared = 1'b1;
          state[k] = state[j];
          entry[k] = entry[j];
        end
      end
      if (|match) begin
        state[k] = SLOT_WAIT;
        entry[k] = match_index;
      end else if (!shared) begin
        if (miss[k] && spare_found && ((req_count_q + used) < 4'(REQ_DEPTH))) begin
          state[k] = SLOT_WAIT;
          entry[k] = spare;
          allocate[k] = 1'b1;
        end
      end
      if ((state[k] == SLOT_WAIT) && release_valid && (entry[k] == release_entry)) begin
        state[k] = SLOT_READY;
      end
      used = used + {3'd0, allocate[k]};
      park_state[k*3 +: 3] = state[k];
      park_entry[k*3 +: 3] = entry[k];
    end
    allocations = used[2:0];
  end

  // fill lookup
  always_comb begin
    fill_match = 1'b0;
    fill_entry = 3'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid_q[e] && (line_q[e] == fill_line)) begin
        fill_match = 1'b1;
        fill_entry = fill_entry | 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic set_entry;
        set_entry = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          set_entry = set_entry | (allocate[k] & (entry[k] == 3'(e)));
        end
        if (set_entry) begin
          valid_q[e] <= 1'b1;
        end else if (release_valid && (release_entry == 3'(e))) begin
          valid_q[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_we;
    logic [19:0] entry_line;
    logic        entry_clk;
    logic [19:0] entry_q;

    always_comb begin
      entry_we = 1'b0;
      entry_line = miss_line[19:0];
      for (int k = 0; k < LANES; k++) begin
        if (allocate[k] && (entry[k] == 3'(e))) begin
          entry_we = 1'b1;
          entry_line = miss_line[k*20 +: 20];
        end
      end
    end

    icf_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_we),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_line;
    end

    assign line_q[e] = entry_q;
  end

  // request queue, sent against miss credits
  assign pop = (req_count_q != 4'd0) & (credit_q != 3'd0);

  for (genvar e = 0; e < REQ_DEPTH; e++) begin : g_request
    logic        request_we;
    logic [19:0] request_word;
    logic        request_clk;
    logic [19:0] request_q;

    always_comb begin
      logic [2:0] slot;
      slot = req_tail_q;
      request_we = 1'b0;
      request_word = miss_line[19:0];
      for (int k = 0; k < LANES; k++) begin
        if (allocate[k] && (slot == 3'(e))) begin
          request_we = 1'b1;
          request_word = miss_line[k*20 +: 20];
        end
        slot = slot + {2'd0, allocate[k]};
      end
    end

    icf_clock_gate u_gate (
      .clk     (clk),
      .enable  (request_we),
      .scan_en (scan_en),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_q <= request_word;
    end

    assign req_mem[e] = request_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_head_q <= 3'd0;
      req_tail_q <= 3'd0;
      req_count_q <= 4'd0;
      credit_q <= 3'(MISS_BUF_DEPTH);
      request_valid_q <= 1'b0;
    end else begin
      req_head_q <= req_head_q + {2'd0, pop};
      req_tail_q <= req_tail_q + allocations;
      req_count_q <= req_count_q + {1'b0, allocations} - {3'd0, pop};
      credit_q <= credit_q + {2'd0, credit_in} - {2'd0, pop};
      request_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      request_line_q <= req_mem[req_head_q];
    end
  end

  assign request_valid = request_valid_q;
  assign request_line = request_line_q;
  assign any_free = ~&valid_q;
  assign empty = ~|valid_q & (req_count_q == 4'd0);

endmodule
