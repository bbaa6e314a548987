module icf_replay_queue #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     any_entry_free,

  output logic [LANES-1:0]                         pick_valid,
  output logic [LANES*5-1:0]                       pick_slot,
  output logic [LANES*icf_pkg::CAND_KEEP_BITS-1:0] pick_data,
  input  logic [LANES-1:0]                         pick_take,

  input  logic [LANES-1:0]                         done_valid,
  input  logic [LANES-1:0]                         done_hit,
  input  logic [LANES-1:0]                         done_replay,
  input  logic [LANES*5-1:0]                       done_slot,
  input  logic [LANES*icf_pkg::CAND_KEEP_BITS-1:0] done_cand,
  input  logic [LANES*3-1:0]                       done_state,
  input  logic [LANES*3-1:0]                       done_entry,

  input  logic                                     release_valid,
  input  logic [2:0]                               release_entry,

  output logic [5:0]                               free_count,
  output logic                                     empty
);

  import icf_pkg::*;

  localparam int WIDTH = CAND_KEEP_BITS;
  localparam int DEPTH = REPLAY_DEPTH;

  logic [2:0]       state_q [DEPTH];
  logic [2:0]       entry_q [DEPTH];
  logic [WIDTH-1:0] data_q [DEPTH];
  logic [5:0]       free_count_q;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] ready_next;
  logic [LANES-1:0] pick_valid_next;
  logic [4:0]       pick_slot_next [LANES];
  logic [LANES-1:0] pick_valid_q;
  logic [4:0]       pick_slot_q [LANES];
  logic [4:0]       free_pick [LANES];
  logic [4:0]       free_pick_next [LANES];
  logic [2:0]       hits_q;
  logic [4:0]       target [LANES];
  logic [LANES-1:0] park_new;
  logic [LANES-1:0] slot_freed;
  logic [2:0]       state_next [DEPTH];
  logic [2:0]       entry_next [DEPTH];
  logic [DEPTH-1:0] data_we;
  logic [WIDTH-1:0] data_next [DEPTH];
  logic [2:0]       new_parks;
  logic [2:0]       hits;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      ready[s] = (state_q[s] == SLOT_READY) | ((state_q[s] == SLOT_NO_ENTRY) & any_entry_free);
      free[s] = (state_q[s] == SLOT_FREE);
    end
  end

  // picks are registered a cycle ahead so that issue starts from flops. A slot made
  // ready by its own park waits one more cycle.
  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      logic taken;
      taken = 1'b0;
      for (int g = 0; g < LANES; g++) begin
        taken = taken | (pick_take[g] & (pick_slot_q[g] == 5'(s)));
      end
      ready_next[s] = (ready[s] & ~taken) | (release_valid & (state_q[s] == SLOT_WAIT) & (entry_q[s] == release_entry));
    end
  end

  // one pick per lane group, lowest ready slot of slots s with s % LANES == g
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      logic seen;
      logic [4:0] slot;
      seen = 1'b0;
      slot = 5'd0;
      for (int s = g; s < DEPTH; s += LANES) begin
        logic first;
        first = ready_next[s] & ~seen;
        slot = slot | ({5{first}} & 5'(s));
        seen = seen | ready_next[s];
      end
      pick_valid_next[g] = seen;
      pick_slot_next[g] = slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= '0;
    end else begin
      pick_valid_q <= pick_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < LANES; g++) begin
      pick_slot_q[g] <= pick_slot_next[g];
    end
  end

  // a group's pick can only name a slot of that group
  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      logic [WIDTH-1:0] data;
      data = '0;
      for (int s = g; s < DEPTH; s += LANES) begin
        data = data | ({WIDTH{pick_slot_q[g] == 5'(s)}} & data_q[s]);
      end
      pick_valid[g] = pick_valid_q[g];
      pick_slot[g*5 +: 5] = pick_slot_q[g];
      pick_data[g*WIDTH +: WIDTH] = data;
    end
  end

  // free slots for new candidates are registered a cycle ahead. A slot freed by a hit
  // is offered one cycle later, and free_count follows the same rule.
  always_comb begin
    logic [DEPTH-1:0] remaining;
    for (int s = 0; s < DEPTH; s++) begin
      logic taken;
      taken = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        taken = taken | (park_new[k] & (target[k] == 5'(s)));
      end
      remaining[s] = free[s] & ~taken;
    end
    for (int k = 0; k < LANES; k++) begin
      logic seen;
      logic [4:0] slot;
      seen = 1'b0;
      slot = 5'd0;
      for (int s = 0; s < DEPTH; s++) begin
        logic first;
        first = remaining[s] & ~seen;
        slot = slot | ({5{first}} & 5'(s));
        seen = seen | remaining[s];
      end
      free_pick_next[k] = slot;
      remaining[slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        free_pick[k] <= 5'(k);
      end else begin
        free_pick[k] <= free_pick_next[k];
      end
    end
  end

  always_comb begin
    logic [2:0] used;
    used = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      logic [4:0] spare;
      spare = 5'd0;
      for (int j = 0; j < LANES; j++) begin
        if (used == 3'(j)) begin
          spare = free_pick[j];
        end
      end
      park_new[k] = done_valid[k] & ~done_hit[k] & ~done_replay[k];
      slot_freed[k] = done_valid[k] & done_hit[k] & done_replay[k];
      target[k] = done_replay[k] ? done_slot[k*5 +: 5] : spare;
      used = used + {2'd0, park_new[k]};
    end
    new_parks = used;
  end

  always_comb begin
    hits = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      hits = hits + {2'd0, slot_freed[k]};
    end
  end

  // slot updates from fill release, issue and the data stage
  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      state_next[s] = state_q[s];
      entry_next[s] = entry_q[s];
      data_we[s] = 1'b0;
      data_next[s] = done_cand[0 +: WIDTH];
      if (release_valid && (state_q[s] == SLOT_WAIT) && (entry_q[s] == release_entry)) begin
        state_next[s] = SLOT_READY;
      end
      for (int g = 0; g < LANES; g++) begin
        if (pick_take[g] && (pick_slot_q[g] == 5'(s))) begin
          state_next[s] = SLOT_FLIGHT;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (done_valid[k] && (done_replay[k] || !done_hit[k]) && (target[k] == 5'(s))) begin
          state_next[s] = done_hit[k] ? SLOT_FREE : done_state[k*3 +: 3];
          entry_next[s] = done_entry[k*3 +: 3];
          data_we[s] = ~done_replay[k];
          data_next[s] = done_cand[k*WIDTH +: WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        state_q[s] <= SLOT_FREE;
      end
      free_count_q <= 6'(DEPTH);
      hits_q <= 3'd0;
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        state_q[s] <= state_next[s];
      end
      free_count_q <= free_count_q + 6'(hits_q) - 6'(new_parks);
      hits_q <= hits;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      entry_q[s] <= entry_next[s];
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot_q;

    icf_clock_gate u_gate (
      .clk     (clk),
      .enable  (data_we[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= data_next[s];
    end

    assign data_q[s] = slot_q;
  end

  assign free_count = free_count_q;
  assign empty = ((free_count_q + 6'(hits_q)) == 6'(DEPTH));

endmodule
