module icf_batch_readout
  import icf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [PARTITIONS-1:0]             offer_valid,
  input  logic [PARTITIONS*SLOT_BITS-1:0]   offer_slot,
  input  logic [PARTITIONS*KEY_BITS-1:0]    offer_key,
  input  logic [PARTITIONS*COUNT_BITS-1:0]  offer_count0,
  input  logic [PARTITIONS*COUNT_BITS-1:0]  offer_count1,
  output logic [PARTITIONS-1:0]             offer_take,
  input  logic [PARTITIONS-1:0]             offer_urgent,

  output logic [PARTITIONS-1:0]             free_valid,
  output logic [SLOT_BITS-1:0]              free_slot,
  output logic [PARTITIONS-1:0]             hold,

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
  // beats on consecutive cycles. Rows 0 to 2 are each held in a register of their own and row 3
  // is taken from the bank's output, so a batch can start every other cycle, from another group,
  // with at most one beat pushed in any cycle. A full batch is offered on the edge of its last
  // bank write, so with the port idle beat 0 is valid five edges later. A beat that finds the
  // output register held goes to the skid entry, and the read pipeline stops only while the skid
  // entry is full. This keeps batch_ready off everything but the output and skid load enables.
  // While the pipeline is stopped, the banks keep their read data, because a bank's output
  // changes only on a read.
  localparam int STAGES = 5;
  localparam int BEAT_WORD = INSTANCE_BITS + BEAT_ENTRIES + BEAT_BITS;
  localparam int INFO_BITS = KEY_BITS + 2 * COUNT_BITS;

  // read pipeline
  logic [STAGES-1:0]        stage_valid_q;
  logic [1:0]               stage_group_q [STAGES];
  logic [SLOT_BITS-1:0]     stage_slot_q [STAGES];

  logic                     offer_clk;
  logic                     row0_clk;
  logic                     row1_clk;
  logic                     row2_clk;
  logic [INFO_BITS-1:0]     offer_reg_q [PARTITIONS];
  logic                     started_q;
  logic [INFO_BITS-1:0]     offer_info_q;
  logic [INFO_BITS-1:0]     info_q;
  logic [INFO_BITS-1:0]     info_last_q;
  logic [1:0]               last_group_q;
  logic [2*BANK_BITS-1:0]   row0_q;
  logic [2*BANK_BITS-1:0]   row1_q;
  logic [2*BANK_BITS-1:0]   row2_q;

  // output register and skid entry
  logic                     out_valid_q;
  logic                     out_last_q;
  logic [BEAT_WORD-1:0]     out_q;
  logic                     skid_valid_q;
  logic                     skid_last_q;
  logic [BEAT_WORD-1:0]     skid_q;

  logic                     stall;
  logic                     can_start;
  logic [PARTITIONS-1:0]    busy;
  logic [PARTITIONS-1:0]    eligible;
  logic [PARTITIONS-1:0]    urgent;
  logic [PARTITIONS-1:0]    choice;
  logic                     start;
  logic [1:0]               pick;
  logic [PARTITIONS-1:0]    row_hot_q [4];
  logic [2*BANK_BITS-1:0]   row_rdata [4];
  logic                     push;
  logic                     out_load;
  logic                     out_clk;
  logic                     skid_load;
  logic                     skid_clk;
  logic                     push_last;
  logic [1:0]               push_group;
  logic [2*BANK_BITS-1:0]   push_even;
  logic [2*BANK_BITS-1:0]   push_odd;
  logic [COUNT_BITS-1:0]    push_count0;
  logic [COUNT_BITS-1:0]    push_count1;
  logic [KEY_BITS-1:0]      push_key;
  logic [BEAT_ENTRIES-1:0]  push_mask;
  logic [BEAT_WORD-1:0]     push_word;

  assign stall = skid_valid_q;

  // start, round robin over groups
  // A start right after another would push its beat 0 on the cycle of the first batch's beat 1,
  // and a group reads its four rows before it can start again.
  always_comb begin
    can_start = !stage_valid_q[0] & !stall;
    for (int g = 0; g < PARTITIONS; g++) begin
      busy[g] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        busy[g] = busy[g] | (stage_valid_q[k] & (stage_group_q[k] == 2'(g)));
      end
      eligible[g] = offer_valid[g] & !busy[g];
    end
    // groups with a survivor waiting for a slot go first
    urgent = eligible & offer_urgent;
    choice = (|urgent) ? urgent : eligible;
    pick = last_group_q;
    for (int i = PARTITIONS; i >= 1; i--) begin
      if (choice[2'(last_group_q + 2'(i))]) begin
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
      last_group_q <= '0;
    end
    else if (!stall) begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], start};
      if (start) begin
        last_group_q <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage_group_q[0] <= pick;
      stage_slot_q[0] <= offer_slot[pick*SLOT_BITS +: SLOT_BITS];
      for (int k = 1; k < STAGES; k++) begin
        stage_group_q[k] <= stage_group_q[k-1];
        stage_slot_q[k] <= stage_slot_q[k-1];
      end
    end
  end

  // The offers are registered every cycle, and the one taken is kept on the edge after its
  // start, so the offer's slot search stays out of the start path. It moves on as the batch
  // leaves stage 1, before the next start can overwrite it, and again as the batch leaves
  // stage 3, where the next batch may already take its place.
  always_ff @(posedge clk) begin
    for (int g = 0; g < PARTITIONS; g++) begin
      offer_reg_q[g] <= {offer_key[g*KEY_BITS +: KEY_BITS], offer_count1[g*COUNT_BITS +: COUNT_BITS], offer_count0[g*COUNT_BITS +: COUNT_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end
    else begin
      started_q <= start;
    end
  end

  icf_clock_gate u_offer_gate (
    .clk     (clk),
    .enable  (started_q),
    .scan_en (scan_en),
    .gclk    (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_info_q <= offer_reg_q[stage_group_q[0]];
  end

  // bank reads, row k of the batch in stage k
  always_comb begin
    for (int g = 0; g < PARTITIONS; g++) begin
      read_en[g] = 1'b0;
      read_addr[g*6 +: 6] = '0;
      for (int k = 0; k < 4; k++) begin
        if (stage_valid_q[k] & (stage_group_q[k] == 2'(g))) begin
          read_en[g] = !stall;
          read_addr[g*6 +: 6] = {stage_slot_q[k], 2'(k)};
        end
      end
    end
  end

  // The slot is freed on the edge that reads its first row, and the group hands it out on the
  // same edge. A new batch writes row 0 first and reaches row k only after 4k more writes to a
  // bank, while rows 1 to 3 are read on the next three edges. The group is held while the
  // pipeline is stopped with such a batch, so no write overtakes a read.
  always_comb begin
    for (int g = 0; g < PARTITIONS; g++) begin
      free_valid[g] = stage_valid_q[0] & (stage_group_q[0] == 2'(g)) & !stall;
      hold[g] = 1'b0;
      for (int k = 1; k < 4; k++) begin
        hold[g] = hold[g] | (stall & stage_valid_q[k] & (stage_group_q[k] == 2'(g)));
      end
    end
  end

  assign free_slot = stage_slot_q[0];

  // row k arrives in stage k+1; its bank pair is decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < PARTITIONS; g++) begin
          row_hot_q[k][g] <= stage_valid_q[k] & (stage_group_q[k] == 2'(g));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_rdata[k] = '0;
      for (int g = 0; g < PARTITIONS; g++) begin
        row_rdata[k] = row_rdata[k] | ({2*BANK_BITS{row_hot_q[k][g]}} & bank_rdata[g*2*BANK_BITS +: 2*BANK_BITS]);
      end
    end
  end

  // row holds
  icf_clock_gate u_row0_gate (
    .clk     (clk),
    .enable  (stage_valid_q[1] & !stall),
    .scan_en (scan_en),
    .gclk    (row0_clk)
  );

  always_ff @(posedge row0_clk) begin
    row0_q <= row_rdata[0];
    info_q <= offer_info_q;
  end

  icf_clock_gate u_row1_gate (
    .clk     (clk),
    .enable  (stage_valid_q[2] & !stall),
    .scan_en (scan_en),
    .gclk    (row1_clk)
  );

  always_ff @(posedge row1_clk) begin
    row1_q <= row_rdata[1];
  end

  icf_clock_gate u_row2_gate (
    .clk     (clk),
    .enable  (stage_valid_q[3] & !stall),
    .scan_en (scan_en),
    .gclk    (row2_clk)
  );

  always_ff @(posedge row2_clk) begin
    row2_q <= row_rdata[2];
    info_last_q <= info_q;
  end

  // beat 0 in stage 3, beat 1 in stage 4
  assign push = (stage_valid_q[3] | stage_valid_q[4]) & !stall;
  assign push_last = stage_valid_q[4];
  assign push_group = push_last ? stage_group_q[4] : stage_group_q[3];
  assign push_even = push_last ? row2_q : row0_q;
  assign push_odd = push_last ? row_rdata[3] : row1_q;
  assign {push_key, push_count1, push_count0} = push_last ? info_last_q : info_q;

  // entries fill each bank column in order
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      push_mask[e] = {push_last, 3'(e)} < push_count0[3:0] || push_count0[4];
      push_mask[e + 8] = {push_last, 3'(e)} < push_count1[3:0] || push_count1[4];
    end
  end

  assign push_word = {push_key[KEY_BITS-1:2], push_group, push_key[1:0], push_mask, push_odd[2*BANK_BITS-1:BANK_BITS], push_even[2*BANK_BITS-1:BANK_BITS], push_odd[BANK_BITS-1:0], push_even[BANK_BITS-1:0]};

  // output register and skid entry
  assign out_load = (skid_valid_q | push) & (!out_valid_q | batch_ready);
  assign skid_load = push & out_valid_q & !batch_ready;

  icf_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q : push_word;
  end

  icf_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= push_word;
    skid_last_q <= push_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end
    else if (!out_valid_q | batch_ready) begin
      out_valid_q <= skid_valid_q | push;
      out_last_q <= skid_valid_q ? skid_last_q : push & push_last;
      skid_valid_q <= 1'b0;
    end
    else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  assign batch_valid = out_valid_q;
  assign batch_last = out_last_q;
  assign {batch_instance, batch_mask, batch_data} = out_q;
  assign idle = !(|stage_valid_q) & !out_valid_q;

endmodule
