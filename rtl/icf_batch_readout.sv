module icf_batch_readout
  import icf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PARTITIONS-1:0]             offer_valid,
  input  logic [PARTITIONS*SLOT_BITS-1:0]   offer_slot,
  input  logic [PARTITIONS*KEY_BITS-1:0]    offer_key,
  input  logic [PARTITIONS*COUNT_BITS-1:0]  offer_count0,
  input  logic [PARTITIONS*COUNT_BITS-1:0]  offer_count1,
  output logic [PARTITIONS-1:0]             offer_take,

  output logic [PARTITIONS-1:0]             free_valid,
  output logic [SLOT_BITS-1:0]              free_slot,

  output logic [PARTITIONS-1:0]             read_en,
  output logic [PARTITIONS*6-1:0]           read_addr,
  input  logic [BANKS*BANK_BITS-1:0]        bank_rdata,

  output logic                              batch_valid,
  input  logic                              batch_ready,
  output logic                              batch_last,
  output logic [INSTANCE_BITS-1:0]          batch_instance,
  output logic [BEAT_ENTRIES-1:0]           batch_mask,
  output logic [BEAT_BITS-1:0]              batch_data,

  output logic                              idle
);

  // A batch is read over four cycles, one row of both group banks a cycle, and leaves as two
  // beats, beat 1 two cycles after beat 0. A full batch is offered on the edge of its last bank
  // write, so with the port idle beat 0 is valid four edges later (start, two row reads, push).
  // A new batch starts at least three cycles after the last, so at most one row is captured and
  // one beat is pushed in any cycle.
  localparam int STAGES = 5;
  localparam int DEPTH = OUT_FIFO_DEPTH;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int BEAT_WORD = 1 + INSTANCE_BITS + BEAT_ENTRIES + BEAT_BITS;

  // read pipeline
  logic [STAGES-1:0]        stage_valid_q;
  logic [1:0]               stage_group_q [STAGES];
  logic [SLOT_BITS-1:0]     stage_slot_q [STAGES];
  logic [STAGES-1:0]        stage_info_q;
  logic                     info_next_q;
  logic [KEY_BITS-1:0]      info_key_q [2];
  logic [COUNT_BITS-1:0]    info_count0_q [2];
  logic [COUNT_BITS-1:0]    info_count1_q [2];
  logic [1:0]               last_group_q;
  logic [2*BANK_BITS-1:0]   hold_q;

  // output fifo, entry 0 drives the port
  logic [BEAT_WORD-1:0]     fifo_q [DEPTH];
  logic [LEVEL_BITS-1:0]    level_q;

  logic [LEVEL_BITS:0]      pending;
  logic                     can_start;
  logic [PARTITIONS-1:0]    eligible;
  logic                     start;
  logic [1:0]               pick;
  logic [1:0]               capture_group;
  logic                     capture;
  logic                     push;
  logic                     push_last;
  logic [1:0]               push_group;
  logic                     push_info;
  logic [2*BANK_BITS-1:0]   capture_rdata;
  logic [2*BANK_BITS-1:0]   push_rdata;
  logic [COUNT_BITS-1:0]    push_count0;
  logic [COUNT_BITS-1:0]    push_count1;
  logic [KEY_BITS-1:0]      push_key;
  logic [BEAT_ENTRIES-1:0]  push_mask;
  logic [BEAT_WORD-1:0]     push_word;
  logic                     pop;

  // start, round robin over groups
  always_comb begin
    pending = '0;
    if (stage_valid_q[2]) begin
      pending = pending + (LEVEL_BITS + 1)'(2);
    end
    if (stage_valid_q[3]) begin
      pending = pending + (LEVEL_BITS + 1)'(1);
    end
    if (stage_valid_q[4]) begin
      pending = pending + (LEVEL_BITS + 1)'(1);
    end
    can_start = !stage_valid_q[0] & !stage_valid_q[1] & ((LEVEL_BITS + 1)'(level_q) + pending <= (LEVEL_BITS + 1)'(DEPTH - 2));
    for (int g = 0; g < PARTITIONS; g++) begin
      eligible[g] = offer_valid[g] & !(stage_valid_q[2] & (stage_group_q[2] == 2'(g)));
    end
    pick = last_group_q;
    for (int i = PARTITIONS; i >= 1; i--) begin
      if (eligible[2'(last_group_q + 2'(i))]) begin
        pick = 2'(last_group_q + 2'(i));
      end
    end
    start = can_start & (|eligible);
    for (int g = 0; g < PARTITIONS; g++) begin
      offer_take[g] = start & (pick == 2'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      info_next_q <= 1'b0;
      last_group_q <= '0;
    end
    else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], start};
      if (start) begin
        info_next_q <= !info_next_q;
        last_group_q <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_group_q[0] <= pick;
    stage_slot_q[0] <= offer_slot[pick*SLOT_BITS +: SLOT_BITS];
    stage_info_q[0] <= info_next_q;
    for (int k = 1; k < STAGES; k++) begin
      stage_group_q[k] <= stage_group_q[k-1];
      stage_slot_q[k] <= stage_slot_q[k-1];
      stage_info_q[k] <= stage_info_q[k-1];
    end
    if (start) begin
      info_key_q[info_next_q] <= offer_key[pick*KEY_BITS +: KEY_BITS];
      info_count0_q[info_next_q] <= offer_count0[pick*COUNT_BITS +: COUNT_BITS];
      info_count1_q[info_next_q] <= offer_count1[pick*COUNT_BITS +: COUNT_BITS];
    end
  end

  // bank reads, row k of the batch in stage k
  always_comb begin
    for (int g = 0; g < PARTITIONS; g++) begin
      read_en[g] = 1'b0;
      read_addr[g*6 +: 6] = '0;
      for (int k = 0; k < 4; k++) begin
        if (stage_valid_q[k] & (stage_group_q[k] == 2'(g))) begin
          read_en[g] = 1'b1;
          read_addr[g*6 +: 6] = {stage_slot_q[k], 2'(k)};
        end
      end
    end
  end

  // free the slot once its last row has been read
  always_comb begin
    for (int g = 0; g < PARTITIONS; g++) begin
      free_valid[g] = stage_valid_q[4] & (stage_group_q[4] == 2'(g));
    end
  end

  assign free_slot = stage_slot_q[4];

  // even rows are held, odd rows complete a beat
  assign capture = stage_valid_q[1] | stage_valid_q[3];
  assign capture_group = stage_valid_q[1] ? stage_group_q[1] : stage_group_q[3];
  assign push = stage_valid_q[2] | stage_valid_q[4];
  assign push_last = stage_valid_q[4];
  assign push_group = stage_valid_q[2] ? stage_group_q[2] : stage_group_q[4];
  assign push_info = stage_valid_q[2] ? stage_info_q[2] : stage_info_q[4];
  assign capture_rdata = bank_rdata[capture_group*2*BANK_BITS +: 2*BANK_BITS];
  assign push_rdata = bank_rdata[push_group*2*BANK_BITS +: 2*BANK_BITS];

  always_ff @(posedge clk) begin
    if (capture) begin
      hold_q <= capture_rdata;
    end
  end

  assign push_key = info_key_q[push_info];
  assign push_count0 = info_count0_q[push_info];
  assign push_count1 = info_count1_q[push_info];

  // entries fill each bank column in order
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      push_mask[e] = {push_last, 3'(e)} < push_count0[3:0] || push_count0[4];
      push_mask[e + 8] = {push_last, 3'(e)} < push_count1[3:0] || push_count1[4];
    end
  end

  assign push_word = {push_last, push_key[KEY_BITS-1:2], push_group, push_key[1:0], push_mask, push_rdata[2*BANK_BITS-1:BANK_BITS], hold_q[2*BANK_BITS-1:BANK_BITS], push_rdata[BANK_BITS-1:0], hold_q[BANK_BITS-1:0]};

  // output fifo
  assign pop = batch_valid & batch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
    end
    else begin
      level_q <= level_q + LEVEL_BITS'(push) - LEVEL_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pop) begin
        if (push & (level_q == LEVEL_BITS'(e + 1))) begin
          fifo_q[e] <= push_word;
        end
        else if (e < DEPTH - 1) begin
          fifo_q[e] <= fifo_q[(e + 1) % DEPTH];
        end
      end
      else if (push & (level_q == LEVEL_BITS'(e))) begin
        fifo_q[e] <= push_word;
      end
    end
  end

  assign batch_valid = level_q != '0;
  assign {batch_last, batch_instance, batch_mask, batch_data} = fifo_q[0];
  assign idle = !(|stage_valid_q) & (level_q == '0);

endmodule
