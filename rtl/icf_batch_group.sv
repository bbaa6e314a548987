module icf_batch_group
  import icf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    head_valid,
  input  logic [2*RAY_BITS-1:0]         head_ray,
  input  logic [2*KEY_BITS-1:0]         head_key,
  output logic [1:0]                    take_count,

  input  logic [AGE_BITS-1:0]           age_limit,
  input  logic                          flush,

  output logic [1:0]                    write_en,
  output logic [2*6-1:0]                write_addr,
  output logic [2*BANK_BITS-1:0]        write_mask,
  output logic [2*BANK_BITS-1:0]        write_data,

  output logic                          offer_valid,
  output logic [SLOT_BITS-1:0]          offer_slot,
  output logic [KEY_BITS-1:0]           offer_key,
  output logic [COUNT_BITS-1:0]         offer_count0,
  output logic [COUNT_BITS-1:0]         offer_count1,
  input  logic                          offer_take,
  output logic                          offer_urgent,

  input  logic                          free_valid,
  input  logic [SLOT_BITS-1:0]          free_slot,
  input  logic                          hold,

  output logic                          idle
);

  localparam int N = GROUP_SLOTS;
  localparam int P = PARK_DEPTH;
  localparam int PARK_BITS = $clog2(P + 1);
  localparam int ORDER_BITS = N * (N - 1) / 2;

  // bit of the age order for slots i < j: set when slot i was allocated before slot j
  function automatic int order_index(input int i, input int j);
    return i * (2 * N - i - 1) / 2 + (j - i - 1);
  endfunction

  // slot table
  logic [N-1:0]                  open_q;
  logic [N-1:0]                  closing_q;
  logic [N-1:0]                  ready_q;
  logic [N-1:0]                  reading_q;
  logic [KEY_BITS-1:0]           key_q [N];
  logic [COUNT_BITS-1:0]         count0_q [N];
  logic [COUNT_BITS-1:0]         count1_q [N];
  logic [AGE_BITS-1:0]           age_q [N];
  logic [ORDER_BITS-1:0]         order_q;
  logic                          starved_q;
  logic                          flush_q;
  logic [AGE_BITS-1:0]           limit_q;

  // survivor stage, match computed one cycle ahead
  logic [1:0]                    entry_valid_q;
  logic [RAY_BITS-1:0]           entry_ray_q [2];
  logic [KEY_BITS-1:0]           entry_key_q [2];
  logic [N-1:0]                  entry_match_q [2];
  logic                          entry_same_q;
  logic                          entry_unparked_q;

  // bank write requests, kept by entry and steered to the banks after the register
  logic [1:0]                    write_en_q;
  logic [1:0]                    write_swap_q;
  logic [SLOT_BITS-1:0]          write_slot_q [2];
  logic [3:0]                    write_column_q [2];
  logic [RAY_BITS-1:0]           write_ray_q [2];
  logic [SLOT_BITS-1:0]          bank_slot [2];
  logic [3:0]                    bank_column [2];
  logic [RAY_BITS-1:0]           bank_ray [2];

  // slot flags
  logic [N-1:0]                  busy;
  logic [N-1:0]                  free;
  logic [N-1:0]                  room0;
  logic [N-1:0]                  room1;
  logic [N-1:0]                  prefer1;
  logic [N-1:0]                  last_entry;
  logic [N-1:0]                  is15_0;
  logic [N-1:0]                  is15_1;
  logic [N-1:0]                  aged;
  logic [N-1:0]                  first_free;
  logic [N-1:0]                  second_free;
  logic                          any_free;
  logic                          two_free;
  logic [N-1:0]                  spare [2];
  logic [N-1:0]                  candidate [2];
  logic [N-1:0]                  free_slot_q [2];
  logic [1:0]                    free_valid_q;
  logic                          any_closed;
  logic [N-1:0]                  oldest_open;
  logic [N-1:0]                  oldest_ready;
  logic [N-1:0]                  evict;

  // per entry lookup
  logic [N-1:0]                  match [2];
  logic [1:0]                    hit;
  logic [1:0]                    has_room0;
  logic [1:0]                    has_room1;
  logic [1:0]                    wants1;
  logic                          at_last0;

  // placement
  logic                          same;
  logic                          place0;
  logic                          alloc0;
  logic                          bank0;
  logic                          join1;
  logic                          fresh1;
  logic                          hit1;
  logic                          slot_ok1;
  logic                          prefer0;
  logic                          prefer_1;
  logic [1:0]                    option0;
  logic [1:0]                    option1;
  logic                          keep_order;
  logic                          swap_order;
  logic                          place1;
  logic                          alloc1;
  logic                          bank1;
  logic [N-1:0]                  alloc_slot1;
  logic [N-1:0]                  slot0;
  logic [N-1:0]                  slot1;
  logic [COUNT_BITS-1:0]         column0;
  logic [COUNT_BITS-1:0]         column1;
  logic [N-1:0]                  inc0;
  logic [N-1:0]                  inc1;
  logic [N-1:0]                  alloc;
  logic [N-1:0]                  full;
  logic [N-1:0]                  fill;
  logic [N-1:0]                  matchable;
  logic [N-1:0]                  close;
  logic [N-1:0]                  take_slot;
  logic [N-1:0]                  free_slot_hot;

  // next survivor stage
  logic                          keep0;
  logic                          keep1;
  logic [N-1:0]                  head_match [2];
  logic [N-1:0]                  buffer_match [2];
  logic [N-1:0]                  park_match;
  logic                          buffer0_is_entry0;
  logic                          buffer0_is_entry1;
  logic                          park_is_entry0;
  logic                          park_is_entry1;
  logic [N-1:0]                  entry_rematch [2];
  logic                          head0_is_entry0;
  logic                          head0_is_entry1;
  logic                          head1_is_entry0;
  logic                          head1_is_entry1;
  logic                          head0_is_head1;
  logic [N-1:0]                  base_match [2];
  logic [1:0]                    same_as [2];
  logic [N-1:0]                  forward [2];
  logic [COUNT_BITS-1:0]         count0_up [N];
  logic [COUNT_BITS-1:0]         count1_up [N];
  logic [RAY_BITS-1:0]           head_ray_word [2];
  logic [KEY_BITS-1:0]           head_key_word [2];
  logic [1:0]                    next_valid;

  // park queue, oldest first
  logic [PARK_BITS-1:0]          park_count_q;
  logic [RAY_BITS-1:0]           park_ray_q [P];
  logic [KEY_BITS-1:0]           park_key_q [P];
  logic [P-1:0]                  park_bound_q;
  logic [SLOT_BITS-1:0]          park_slot_q [P];
  logic [RAY_BITS-1:0]           park_ray_next [P];
  logic [KEY_BITS-1:0]           park_key_next [P];
  logic [P-1:0]                  park_bound_next;
  logic [SLOT_BITS-1:0]          park_slot_next [P];
  logic [PARK_BITS-1:0]          park_tail;
  logic                          park_valid;
  logic                          park_room0;
  logic                          park_room1;
  logic                          head_hit;
  logic                          allow0;
  logic                          allow1;
  logic                          swap;
  logic                          park0;
  logic                          park1;
  logic                          unpark;

  // The oldest parked survivor goes ahead of the buffer when its instance has an open batch
  // with room or a slot is free or being freed. Survivors from the buffer may not take a slot
  // while any survivor is parked, so a waiting survivor is never passed over by a younger one.
  // While the readout is stopped with a freed slot of this group still being read, the group
  // places nothing, so no write reaches a row of that slot before its read.
  assign park_valid = park_count_q != '0;
  assign head_hit = park_bound_q[0] & matchable[park_slot_q[0]];
  assign unpark = park_valid & !hold & (!(entry_valid_q[0] & entry_unparked_q) | hit[0]) &
                  (head_hit | free_valid_q[0] | free_valid);
  assign allow0 = !park_valid | entry_unparked_q;
  assign allow1 = !park_valid;

  always_comb begin
    if (unpark) begin
      head_ray_word[0] = park_ray_q[0];
      head_key_word[0] = park_key_q[0];
      head_ray_word[1] = head_ray[0 +: RAY_BITS];
      head_key_word[1] = head_key[0 +: KEY_BITS];
      next_valid = {head_valid[0], 1'b1};
    end
    else begin
      for (int k = 0; k < 2; k++) begin
        head_ray_word[k] = head_ray[k*RAY_BITS +: RAY_BITS];
        head_key_word[k] = head_key[k*KEY_BITS +: KEY_BITS];
      end
      next_valid = head_valid;
    end
  end

  // per slot state
  always_comb begin
    for (int s = 0; s < N; s++) begin
      busy[s] = open_q[s] | closing_q[s] | ready_q[s] | reading_q[s];
      room0[s] = !count0_q[s][4];
      room1[s] = !count1_q[s][4];
      prefer1[s] = count1_q[s] < count0_q[s];
      is15_0[s] = count0_q[s] == 5'd15;
      is15_1[s] = count1_q[s] == 5'd15;
      last_entry[s] = (count0_q[s][4] & is15_1[s]) | (is15_0[s] & count1_q[s][4]);
      full[s] = count0_q[s][4] & count1_q[s][4];
      count0_up[s] = count0_q[s] + COUNT_BITS'(1);
      count1_up[s] = count1_q[s] + COUNT_BITS'(1);
      aged[s] = (limit_q != '0) & (age_q[s] >= limit_q);
      take_slot[s] = offer_take & (offer_slot == SLOT_BITS'(s));
      free_slot_hot[s] = free_valid & (free_slot == SLOT_BITS'(s));
    end
  end

  assign free = ~busy;
  assign matchable = open_q & ~full;
  // Two free slots are picked a cycle ahead and held in registers, so the search over the
  // table stays out of the allocation loop. A slot that the readout frees in this cycle can be
  // picked at once, because its flags and counts clear on the same edge.
  assign any_closed = |(closing_q | ready_q | reading_q);
  assign first_free = free_slot_q[0];
  assign second_free = free_slot_q[1];
  assign any_free = free_valid_q[0];
  assign two_free = free_valid_q[1];

  always_comb begin
    spare[0] = '0;
    spare[1] = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if ((free[s] | free_slot_hot[s]) & !free_slot_q[0][s] & !free_slot_q[1][s]) begin
        spare[1] = spare[0];
        spare[0] = '0;
        spare[0][s] = 1'b1;
      end
    end
  end

  // held slots not taken this cycle come first, then the spares
  always_comb begin
    if (alloc0 & alloc1) begin
      candidate[0] = spare[0];
      candidate[1] = spare[1];
    end
    else if (alloc0 | alloc1) begin
      candidate[0] = free_valid_q[1] ? free_slot_q[1] : spare[0];
      candidate[1] = free_valid_q[1] ? spare[0] : spare[1];
    end
    else begin
      candidate[0] = free_valid_q[0] ? free_slot_q[0] : spare[0];
      candidate[1] = free_valid_q[1] ? free_slot_q[1] : (free_valid_q[0] ? spare[0] : spare[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
      free_slot_q[0] <= '0;
      free_slot_q[1] <= '0;
    end
    else begin
      free_valid_q <= {|candidate[1], |candidate[0]};
      free_slot_q[0] <= candidate[0];
      free_slot_q[1] <= candidate[1];
    end
  end

  // oldest open and oldest ready slot
  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest_open[i] = open_q[i];
      oldest_ready[i] = ready_q[i];
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          if (open_q[j] & order_q[order_index(j, i)]) begin
            oldest_open[i] = 1'b0;
          end
          if (ready_q[j] & order_q[order_index(j, i)]) begin
            oldest_ready[i] = 1'b0;
          end
        end
        if (j > i) begin
          if (open_q[j] & !order_q[order_index(i, j)]) begin
            oldest_open[i] = 1'b0;
          end
          if (ready_q[j] & !order_q[order_index(i, j)]) begin
            oldest_ready[i] = 1'b0;
          end
        end
      end
    end
  end

  // Eviction acts one cycle after a survivor found no slot. By then the survivor is still
  // waiting, and the oldest open batch is closed only if nothing else will free a slot.
  assign evict = (starved_q & !(|free) & !any_closed) ? oldest_open : '0;

  // the stored match already holds the slots allocated on the last edge
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match[k] = entry_match_q[k] & matchable;
      hit[k] = |match[k];
      has_room0[k] = |(match[k] & room0);
      has_room1[k] = |(match[k] & room1);
      wants1[k] = |(match[k] & prefer1);
    end
  end

  assign at_last0 = |(match[0] & last_entry);

  // entry 1 shares the slot of entry 0, needs a new slot, or hits its own slot
  assign same = entry_valid_q[0] & entry_valid_q[1] & entry_same_q;
  assign place0 = entry_valid_q[0] & !hold & (hit[0] | (any_free & allow0));
  assign alloc0 = entry_valid_q[0] & !hold & !hit[0] & any_free & allow0;
  assign join1 = same & place0 & !(hit[0] & at_last0);
  assign fresh1 = same ? (place0 & hit[0] & at_last0) : (entry_valid_q[1] & !hit[1]);
  assign hit1 = !same & entry_valid_q[1] & hit[1];
  assign slot_ok1 = !hold & (join1 | hit1 | (fresh1 & allow1 & (alloc0 ? two_free : any_free)));

  // bank options, a new slot has room in both banks
  // Entries of one instance see the same match, so a joining entry 1 reads its room from its own flags.
  assign prefer0 = hit[0] & wants1[0];
  assign prefer_1 = hit1 & wants1[1];
  assign option0 = hit[0] ? {has_room1[0], has_room0[0]} : 2'b11;
  assign option1 = (hit[1] & !fresh1) ? {has_room1[1], has_room0[1]} : 2'b11;

  // entry 0 keeps its preferred bank if entry 1 fits in the other, else they swap
  assign keep_order = option1[!prefer0];
  assign swap_order = option0[!prefer0] & option1[prefer0];
  assign place1 = slot_ok1 & (!place0 | keep_order | swap_order);
  assign bank0 = (place1 & !keep_order) ? !prefer0 : prefer0;
  assign bank1 = !place0 ? prefer_1 : !bank0;

  assign alloc1 = place1 & fresh1;
  assign alloc_slot1 = alloc0 ? second_free : first_free;
  assign slot0 = hit[0] ? match[0] : first_free;
  assign slot1 = join1 ? slot0 : (hit1 ? match[1] : alloc_slot1);

  // bank column of each write, a new slot starts at column 0
  always_comb begin
    column0 = '0;
    column1 = '0;
    for (int s = 0; s < N; s++) begin
      if (match[0][s]) begin
        column0 = column0 | (bank0 ? count1_q[s] : count0_q[s]);
      end
      if (match[1][s]) begin
        column1 = column1 | (bank1 ? count1_q[s] : count0_q[s]);
      end
    end
    if (!hit[0]) begin
      column0 = '0;
    end
    if (!(join1 ? hit[0] : hit1)) begin
      column1 = '0;
    end
  end

  // slot updates
  always_comb begin
    for (int s = 0; s < N; s++) begin
      inc0[s] = (place0 & !bank0 & slot0[s]) | (place1 & !bank1 & slot1[s]);
      inc1[s] = (place0 & bank0 & slot0[s]) | (place1 & bank1 & slot1[s]);
      alloc[s] = (alloc0 & first_free[s]) | (alloc1 & alloc_slot1[s]);
      fill[s] = open_q[s] & (count0_q[s][4] | (inc0[s] & is15_0[s])) & (count1_q[s][4] | (inc1[s] & is15_1[s]));
      close[s] = open_q[s] & !fill[s] & (aged[s] | flush_q | evict[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      closing_q <= '0;
      ready_q <= '0;
      reading_q <= '0;
      order_q <= '1;
      starved_q <= 1'b0;
      flush_q <= 1'b0;
      limit_q <= '0;
      for (int s = 0; s < N; s++) begin
        count0_q[s] <= '0;
        count1_q[s] <= '0;
      end
    end
    else begin
      open_q <= (open_q & ~close & ~fill) | alloc;
      closing_q <= close;
      ready_q <= (ready_q & ~take_slot) | closing_q | fill;
      reading_q <= (reading_q & ~free_slot_hot) | take_slot;
      starved_q <= !hold & ((entry_valid_q[0] & !place0 & !hit[0]) | (fresh1 & !slot_ok1) |
                            (park_valid & !head_hit & !unpark & !(entry_valid_q[0] & entry_unparked_q)));
      flush_q <= flush;
      limit_q <= age_limit;
      for (int s = 0; s < N; s++) begin
        if (free_slot_hot[s]) begin
          count0_q[s] <= '0;
          count1_q[s] <= '0;
        end
        else begin
          if (inc0[s]) begin
            count0_q[s] <= count0_up[s];
          end
          if (inc1[s]) begin
            count1_q[s] <= count1_up[s];
          end
        end
      end

      // a new slot becomes the youngest, the one of entry 1 after the one of entry 0
      for (int i = 0; i < N; i++) begin
        for (int j = i + 1; j < N; j++) begin
          if (alloc1 & alloc_slot1[j]) begin
            order_q[order_index(i, j)] <= 1'b1;
          end
          else if (alloc1 & alloc_slot1[i]) begin
            order_q[order_index(i, j)] <= 1'b0;
          end
          else if (alloc0 & first_free[j]) begin
            order_q[order_index(i, j)] <= 1'b1;
          end
          else if (alloc0 & first_free[i]) begin
            order_q[order_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // ages count only while open, so they need no reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (alloc[s]) begin
        age_q[s] <= AGE_BITS'(1);
      end
      else if (open_q[s] & (age_q[s] != '1)) begin
        age_q[s] <= age_q[s] + AGE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (alloc0 & first_free[s]) begin
        key_q[s] <= entry_key_q[0];
      end
      else if (alloc1 & alloc_slot1[s]) begin
        key_q[s] <= entry_key_q[1];
      end
    end
  end

  // compares for the next cycle against the table as it stands now
  // A waiting survivor keeps its stored match. A slot open now has held its key since that match
  // was made or was allocated by a forwarded entry, so only the open mask is applied.
  assign entry_rematch[0] = entry_match_q[0] & open_q;
  assign entry_rematch[1] = entry_match_q[1] & open_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < N; s++) begin
        buffer_match[k][s] = open_q[s] & (head_key[k*KEY_BITS +: KEY_BITS] == key_q[s]);
      end
    end
    for (int s = 0; s < N; s++) begin
      park_match[s] = open_q[s] & park_bound_q[0] & (park_slot_q[0] == SLOT_BITS'(s));
    end
  end

  // Both sources of head word 0 are compared in parallel and the result is chosen by the
  // unpark. A parked survivor's open batch is the slot that it learnt, since every batch
  // opens by an allocation in the survivor stage.
  assign buffer0_is_entry0 = head_key[0 +: KEY_BITS] == entry_key_q[0];
  assign buffer0_is_entry1 = head_key[0 +: KEY_BITS] == entry_key_q[1];
  assign park_is_entry0 = park_key_q[0] == entry_key_q[0];
  assign park_is_entry1 = park_key_q[0] == entry_key_q[1];

  always_comb begin
    if (unpark) begin
      head_match[0] = park_match;
      head_match[1] = buffer_match[0];
      head0_is_entry0 = park_is_entry0;
      head0_is_entry1 = park_is_entry1;
      head1_is_entry0 = buffer0_is_entry0;
      head1_is_entry1 = buffer0_is_entry1;
      head0_is_head1 = park_key_q[0] == head_key[0 +: KEY_BITS];
    end
    else begin
      head_match[0] = buffer_match[0];
      head_match[1] = buffer_match[1];
      head0_is_entry0 = buffer0_is_entry0;
      head0_is_entry1 = buffer0_is_entry1;
      head1_is_entry0 = head_key[KEY_BITS +: KEY_BITS] == entry_key_q[0];
      head1_is_entry1 = head_key[KEY_BITS +: KEY_BITS] == entry_key_q[1];
      head0_is_head1 = head_key[0 +: KEY_BITS] == head_key[KEY_BITS +: KEY_BITS];
    end
  end

  // A survivor from the buffer with no slot moves aside into the park queue, so the survivors
  // behind it keep both banks busy. An unparked survivor that finds no place keeps entry 0.
  assign park_room0 = (park_count_q < PARK_BITS'(P)) | unpark;
  assign park_room1 = park0 ? ((park_count_q < PARK_BITS'(P - 1)) | (unpark & (park_count_q < PARK_BITS'(P))))
                            : park_room0;
  assign park0 = entry_valid_q[0] & !entry_unparked_q & !hold & !place0 & park_room0;
  assign park1 = fresh1 & !slot_ok1 & !hold & park_room1;

  // survivors that found no place and were not parked keep their position
  assign keep0 = entry_valid_q[0] & !place0 & !park0;
  assign keep1 = entry_valid_q[1] & !place1 & !park1;

  // entry 0 holds the older survivor, so a waiting entry 1 moves up unless a parked one comes in
  assign swap = !keep0 & keep1 & !unpark;

  always_comb begin
    if (!keep0 & !keep1) begin
      take_count = next_valid[1] ? 2'd2 - 2'(unpark) : {1'b0, next_valid[0] & !unpark};
    end
    else if (!keep0 | !keep1) begin
      take_count = {1'b0, next_valid[0] & !unpark};
    end
    else begin
      take_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_count_q <= '0;
    end
    else begin
      park_count_q <= park_count_q - PARK_BITS'(unpark) + PARK_BITS'(park0) + PARK_BITS'(park1);
    end
  end

  // A parked survivor learns the slot that a survivor of its instance opens, and forgets it
  // when that batch closes. A survivor that parks never has an open batch with room.
  always_comb begin
    for (int i = 0; i < P; i++) begin
      park_ray_next[i] = park_ray_q[i];
      park_key_next[i] = park_key_q[i];
      park_slot_next[i] = park_slot_q[i];
      park_bound_next[i] = park_bound_q[i] & open_q[park_slot_q[i]];
      if (alloc0 & (park_key_q[i] == entry_key_q[0])) begin
        park_bound_next[i] = 1'b1;
        park_slot_next[i] = encode(first_free);
      end
      else if (alloc1 & (park_key_q[i] == entry_key_q[1])) begin
        park_bound_next[i] = 1'b1;
        park_slot_next[i] = encode(alloc_slot1);
      end
    end

    if (unpark) begin
      for (int i = 0; i < P - 1; i++) begin
        park_ray_next[i] = park_ray_next[i + 1];
        park_key_next[i] = park_key_next[i + 1];
        park_slot_next[i] = park_slot_next[i + 1];
        park_bound_next[i] = park_bound_next[i + 1];
      end
    end

    park_tail = park_count_q - PARK_BITS'(unpark);
    for (int i = 0; i < P; i++) begin
      if (park0 & (park_tail == PARK_BITS'(i))) begin
        park_ray_next[i] = entry_ray_q[0];
        park_key_next[i] = entry_key_q[0];
        park_bound_next[i] = 1'b0;
      end
      if (park1 & ((park_tail + PARK_BITS'(park0)) == PARK_BITS'(i))) begin
        park_ray_next[i] = entry_ray_q[1];
        park_key_next[i] = entry_key_q[1];
        park_bound_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_bound_q <= '0;
    end
    else begin
      park_bound_q <= park_bound_next;
    end
    for (int i = 0; i < P; i++) begin
      park_ray_q[i] <= park_ray_next[i];
      park_key_q[i] <= park_key_next[i];
      park_slot_q[i] <= park_slot_next[i];
    end
  end

  // next match, with this cycle's allocations forwarded to entries of the same instance
  always_comb begin
    if (keep0) begin
      base_match[0] = entry_rematch[0];
      same_as[0] = {entry_same_q, 1'b1};
    end
    else if (swap) begin
      base_match[0] = entry_rematch[1];
      same_as[0] = {1'b1, entry_same_q};
    end
    else begin
      base_match[0] = head_match[0];
      same_as[0] = {head0_is_entry1, head0_is_entry0};
    end
    if (keep1 & !swap) begin
      base_match[1] = entry_rematch[1];
      same_as[1] = {1'b1, entry_same_q};
    end
    else if (keep0 | swap) begin
      base_match[1] = head_match[0];
      same_as[1] = {head0_is_entry1, head0_is_entry0};
    end
    else begin
      base_match[1] = head_match[1];
      same_as[1] = {head1_is_entry1, head1_is_entry0};
    end
    for (int k = 0; k < 2; k++) begin
      forward[k] = '0;
      if (same_as[k][0] & alloc0) begin
        forward[k] = forward[k] | first_free;
      end
      if (same_as[k][1] & alloc1) begin
        forward[k] = forward[k] | alloc_slot1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_unparked_q <= 1'b0;
    end
    else begin
      entry_valid_q[0] <= keep0 | swap | next_valid[0];
      entry_valid_q[1] <= (keep1 & !swap) | ((keep0 | swap) ? next_valid[0] : next_valid[1]);
      if (!keep0) begin
        entry_unparked_q <= unpark;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_match_q[0] <= base_match[0] | forward[0];
    entry_match_q[1] <= base_match[1] | forward[1];

    if (swap) begin
      entry_ray_q[0] <= entry_ray_q[1];
      entry_key_q[0] <= entry_key_q[1];
    end
    else if (!keep0) begin
      entry_ray_q[0] <= head_ray_word[0];
      entry_key_q[0] <= head_key_word[0];
    end

    if ((keep0 & !keep1) | swap) begin
      entry_ray_q[1] <= head_ray_word[0];
      entry_key_q[1] <= head_key_word[0];
    end
    else if (!keep1) begin
      entry_ray_q[1] <= head_ray_word[1];
      entry_key_q[1] <= head_key_word[1];
    end

    if (keep0 & keep1) begin
      entry_same_q <= entry_same_q;
    end
    else if (keep0) begin
      entry_same_q <= head0_is_entry0;
    end
    else if (keep1) begin
      entry_same_q <= head0_is_entry1;
    end
    else begin
      entry_same_q <= head0_is_head1;
    end
  end

  // bank write requests, written on the next edge
  // The bank choice settles late in the cycle, so it steers only two flops here, and the
  // rays, slots and columns are registered by entry and steered to the banks after the
  // register. Each bank sees the same word in the same cycle as with the choice made first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en_q <= '0;
    end
    else begin
      write_en_q[0] <= (place0 & !bank0) | (place1 & !bank1);
      write_en_q[1] <= (place0 & bank0) | (place1 & bank1);
    end
  end

  always_ff @(posedge clk) begin
    write_swap_q[0] <= !(place0 & !bank0);
    write_swap_q[1] <= !(place0 & bank0);
    write_slot_q[0] <= encode(slot0);
    write_slot_q[1] <= encode(slot1);
    write_column_q[0] <= column0[3:0];
    write_column_q[1] <= column1[3:0];
    write_ray_q[0] <= entry_ray_q[0];
    write_ray_q[1] <= entry_ray_q[1];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_slot[b] = write_slot_q[write_swap_q[b]];
      bank_column[b] = write_column_q[write_swap_q[b]];
      bank_ray[b] = write_ray_q[write_swap_q[b]];
    end
  end

  function automatic logic [SLOT_BITS-1:0] encode(input logic [N-1:0] hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < N; s++) begin
      if (hot[s]) begin
        index = index | SLOT_BITS'(s);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_addr[b*6 +: 6] = {bank_slot[b], bank_column[b][3:2]};
      write_data[b*BANK_BITS +: BANK_BITS] = {4{bank_ray[b]}};
      for (int p = 0; p < 4; p++) begin
        write_mask[b*BANK_BITS + p*RAY_BITS +: RAY_BITS] = {RAY_BITS{bank_column[b][1:0] == 2'(p)}};
      end
    end
  end

  assign write_en = write_en_q;

  // offer of the oldest batch ready for readout
  always_comb begin
    offer_slot = encode(oldest_ready);
    offer_key = '0;
    offer_count0 = '0;
    offer_count1 = '0;
    for (int s = 0; s < N; s++) begin
      if (oldest_ready[s]) begin
        offer_key = offer_key | key_q[s];
        offer_count0 = offer_count0 | count0_q[s];
        offer_count1 = offer_count1 | count1_q[s];
      end
    end
  end

  assign offer_valid = |ready_q;
  assign offer_urgent = starved_q;
  assign idle = !(|entry_valid_q) & !(|busy) & !park_valid;

endmodule
