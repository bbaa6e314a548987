module icf_surv_return #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [LANES-1:0]                       surv_valid,
  input  logic [LANES*icf_pkg::RAY_BITS-1:0]      surv_ray,
  input  logic [LANES*icf_pkg::INSTANCE_BITS-1:0] surv_instance,
  output logic [LANES-1:0]                       surv_credit,

  output logic [1:0]                             head_valid,
  output logic [2*icf_pkg::RAY_BITS-1:0]          head_ray,
  output logic [2*icf_pkg::KEY_BITS-1:0]          head_key,
  input  logic [1:0]                             take_count,

  output logic                                   idle
);

  localparam int RAY_BITS = icf_pkg::RAY_BITS;
  localparam int KEY_BITS = icf_pkg::KEY_BITS;
  localparam int DEPTH = icf_pkg::SURV_BUF_DEPTH;
  localparam int ENTRY_BITS = RAY_BITS + KEY_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;
  localparam int OWED_BITS = $clog2(DEPTH) + 1;

  // Survivors are spread over the banks in arrival order, so every bank takes at most one write
  // and gives at most one read a cycle, and the pooled credits never overfill a bank.
  localparam int BANKS = (LANES <= 2) ? 2 : 4;
  localparam int BANK_DEPTH = DEPTH / BANKS;
  localparam int SELECT_BITS = $clog2(BANKS);
  localparam int INDEX_BITS = $clog2(BANK_DEPTH);
  // entries a bank looks ahead of its read index for the four positions behind the head
  localparam int AHEAD = (4 + BANKS - 1) / BANKS;

  logic [SELECT_BITS-1:0]  write_bank_q;
  logic [SELECT_BITS-1:0]  read_bank_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [LANES-1:0]        credit_q;
  logic                    owed_empty;

  logic [ENTRY_BITS-1:0]   lane_entry [LANES];
  logic [SELECT_BITS-1:0]  lane_bank [LANES];
  logic [1:0]              lane_rank [LANES];
  logic [COUNT_BITS-1:0]   arrivals;
  logic [ENTRY_BITS-1:0]   arrival [2];
  logic [ENTRY_BITS-1:0]   bank_ahead [BANKS][AHEAD];
  logic [ENTRY_BITS-1:0]   ahead [4];
  logic [ENTRY_BITS-1:0]   stored_q [2];
  logic [ENTRY_BITS-1:0]   stored [2];
  logic [ENTRY_BITS-1:0]   head [2];
  logic [BANKS-1:0]        bank_write;
  logic [ENTRY_BITS-1:0]   bank_word [BANKS];
  logic [BANKS-1:0]        bank_read;

  // the key drops instance bits 3:2, which equal the group index
  always_comb begin
    arrivals = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_entry[i] = {surv_instance[i*24+4 +: 20], surv_instance[i*24 +: 2], surv_ray[i*RAY_BITS +: RAY_BITS]};
      lane_rank[i] = arrivals[1:0];
      lane_bank[i] = write_bank_q + SELECT_BITS'(arrivals);
      arrivals = arrivals + COUNT_BITS'(surv_valid[i]);
    end
  end

  // first two arrivals of this cycle
  always_comb begin
    arrival[0] = '0;
    arrival[1] = '0;
    for (int i = 0; i < LANES; i++) begin
      if (surv_valid[i] & (lane_rank[i] == 2'd0)) begin
        arrival[0] = lane_entry[i];
      end
      if (surv_valid[i] & (lane_rank[i] == 2'd1)) begin
        arrival[1] = lane_entry[i];
      end
    end
  end

  // bank write select
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_word[b] = lane_entry[0];
      for (int i = 0; i < LANES; i++) begin
        if (surv_valid[i] & (lane_bank[i] == SELECT_BITS'(b))) begin
          bank_write[b] = 1'b1;
          bank_word[b] = lane_entry[i];
        end
      end
    end
  end

  // the take count arrives late, so each bank only compares it with its place behind the head
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = ((read_bank_q == SELECT_BITS'(b)) & (take_count != 2'd0))
                   | ((SELECT_BITS'(read_bank_q + SELECT_BITS'(1)) == SELECT_BITS'(b)) & take_count[1]);
    end
  end

  // Every arrival is written, and the read side steps over arrivals taken straight from the
  // survivor return register, so the write side never waits for the batch table's decision.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [ENTRY_BITS-1:0] entry_word [BANK_DEPTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q <= '0;
      end
      else begin
        if (bank_write[b]) begin
          write_index_q <= write_index_q + INDEX_BITS'(1);
        end
        if (bank_read[b]) begin
          read_index_q <= read_index_q + INDEX_BITS'(1);
        end
      end
    end

    for (genvar e = 0; e < BANK_DEPTH; e++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] entry_q;

      icf_clock_gate u_gate (
        .clk     (clk),
        .enable  (bank_write[b] & (write_index_q == INDEX_BITS'(e))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= bank_word[b];
      end

      assign entry_word[e] = entry_q;
    end

    // the entries at and behind the bank's read index, with this cycle's write
    // forwarded when it lands there
    for (genvar o = 0; o < AHEAD; o++) begin : g_ahead
      logic [INDEX_BITS-1:0] ahead_index;

      assign ahead_index = read_index_q + INDEX_BITS'(o);
      assign bank_ahead[b][o] = (bank_write[b] & (write_index_q == ahead_index)) ? bank_word[b]
                                                                                 : entry_word[ahead_index];
    end
  end

  // The stored heads are registered so that the batch table's lookup starts from a flop.
  // Positions 0 to 3 behind the head come from the pointers alone, and the late take count
  // only picks two of them. A position that holds no survivor is never used.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ahead[p] = bank_ahead[SELECT_BITS'(read_bank_q + SELECT_BITS'(p))][p / BANKS];
    end
  end

  always_ff @(posedge clk) begin
    stored_q[0] <= ahead[{1'b0, take_count}];
    stored_q[1] <= ahead[{1'b0, take_count} + 3'd1];
  end

  // heads, bypassed from the survivor return register while the buffer holds fewer than two
  assign stored[0] = stored_q[0];
  assign stored[1] = stored_q[1];

  always_comb begin
    head[0] = (count_q != '0) ? stored[0] : arrival[0];
    if (count_q > COUNT_BITS'(1)) begin
      head[1] = stored[1];
    end
    else if (count_q == COUNT_BITS'(1)) begin
      head[1] = arrival[0];
    end
    else begin
      head[1] = arrival[1];
    end
    head_valid[0] = (count_q != '0) | (arrivals != '0);
    head_valid[1] = (count_q + arrivals) > COUNT_BITS'(1);
    for (int k = 0; k < 2; k++) begin
      head_ray[k*RAY_BITS +: RAY_BITS] = head[k][RAY_BITS-1:0];
      head_key[k*KEY_BITS +: KEY_BITS] = head[k][ENTRY_BITS-1:RAY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank_q <= '0;
      read_bank_q <= '0;
      count_q <= '0;
    end
    else begin
      write_bank_q <= write_bank_q + SELECT_BITS'(arrivals);
      read_bank_q <= read_bank_q + SELECT_BITS'(take_count);
      count_q <= count_q + arrivals - COUNT_BITS'(take_count);
    end
  end

  // credits return as survivors leave, at most one a lane each cycle
  if (LANES >= 2) begin : g_direct
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end
      else begin
        for (int i = 0; i < LANES; i++) begin
          credit_q[i] <= take_count > 2'(i);
        end
      end
    end

    assign owed_empty = 1'b1;
  end
  else begin : g_owed
    logic [OWED_BITS-1:0] owed_q;
    logic [OWED_BITS-1:0] owed_total;

    assign owed_total = owed_q + OWED_BITS'(take_count);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q <= '0;
        credit_q <= '0;
      end
      else begin
        owed_q <= (owed_total != '0) ? owed_total - OWED_BITS'(1) : '0;
        credit_q <= owed_total != '0;
      end
    end

    assign owed_empty = owed_q == '0;
  end

  assign surv_credit = credit_q;
  assign idle = (count_q == '0) & !(|surv_valid) & owed_empty;

endmodule
