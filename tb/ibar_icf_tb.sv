module ibar_icf_tb;

  // timing and sizes from the specification
  localparam int RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int INIT_CYCLES = 128;
  localparam int READY_AFTER_RESET = 150;
  localparam int R_OUT = 4;
  localparam int HIT_WRITE_EDGES = 11;
  localparam int HIT_LATENCY_LIMIT = 13;
  localparam int REQ_CREDITS = 4;
  localparam int FILL_CREDITS = 4;

  // transfers may still happen at this many edges of a reset, counted from its first low edge
  localparam int RESET_GRACE = 2;
  localparam int APB_RESET_GRACE = 1;

  // core cycles that a command takes from its apb write to the end of its handshake
  localparam int SWEEP_CYCLES = 72;

  // a BIST without traffic marches 256 partition rows, initializes 128 tag rows and then
  // marches 64 bank rows with two backgrounds, March C- taking ten cycles a row
  localparam int BANK_MARCH_CYCLES = 2 * 10 * 64;
  localparam int BIST_MIN_CYCLES = 10 * 256 + 128 + BANK_MARCH_CYCLES;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h1CF0_0001;

  localparam int MODE_NONE = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_NEW_INSTANCE = 3;
  localparam int MODE_STREAM = 4;
  localparam int MODE_PAIRS = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_SCRIPT = 3;
  localparam int READY_WINDOW = 4;

  // sustained rate, counted in windows after the batch ages have spread
  localparam int RATE_WARM_CYCLES = 2000;
  localparam int RATE_WINDOWS = 6;
  localparam int RATE_WINDOW_CYCLES = 1000;
  localparam int RATE_SEEDS = 3;

  // clocks and ports
  real period_ns = 0.94118;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic rst_n = 1'b0;
  logic [7:0] cand_valid = '0;
  logic [447:0] cand_data = '0;
  logic cand_ready;
  logic batch_valid;
  logic batch_ready = 1'b0;
  logic batch_last;
  logic [23:0] batch_instance;
  logic [15:0] batch_mask;
  logic [255:0] batch_data;
  logic l1_req_valid;
  logic [21:0] l1_req_line;
  logic l1_req_credit = 1'b0;
  logic l1_fill_valid = 1'b0;
  logic [21:0] l1_fill_line = '0;
  logic [63:0] l1_fill_data = '0;
  logic l1_fill_credit;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  ibar_icf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .batch_valid(batch_valid),
    .batch_ready(batch_ready),
    .batch_last(batch_last),
    .batch_instance(batch_instance),
    .batch_mask(batch_mask),
    .batch_data(batch_data),
    .l1_req_valid(l1_req_valid),
    .l1_req_line(l1_req_line),
    .l1_req_credit(l1_req_credit),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_line(l1_fill_line),
    .l1_fill_data(l1_fill_data),
    .l1_fill_credit(l1_fill_credit),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int unsigned seed = 1;
  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 200000;
  logic [63:0] prng_state = 64'h0;

  // sampled outputs
  logic s_cand_ready = 1'b0;
  logic s_batch_valid = 1'b0;
  logic s_batch_last = 1'b0;
  logic [23:0] s_batch_instance = '0;
  logic [15:0] s_batch_mask = '0;
  logic [255:0] s_batch_data = '0;
  logic s_l1_req_valid = 1'b0;
  logic [21:0] s_l1_req_line = '0;
  logic s_l1_fill_credit = 1'b0;

  // core reset
  // at power-up the core reset is held until the apb reset has seen four
  // apb_clk edges, so that no unknown apb command reaches the core
  int rst_hold = 32'h7FFF_FFFF;
  int rst_low_count = 0;
  int since_rise = 0;
  bit started = 1'b0;
  bit ready_since_rise = 1'b0;
  bit bist_after_reset = 1'b0;
  bit previous_ready = 1'b0;
  longint unsigned release_after = 0;
  longint unsigned release_edge = 0;
  int ready_low_count = 0;

  // candidate driver
  logic [7:0] queue_valid[$];
  logic [447:0] queue_data[$];
  int queue_expire[$];
  int gen_mode = MODE_NONE;
  int gen_left = 0;
  int gen_density = 100;
  bit probe_enable = 1'b0;
  logic [15:0] next_ray = 16'h0;
  logic [23:0] workload_instance[64];
  logic [23:0] pool[$];
  int stream_cursor[4];
  logic [23:0] stream_instance[4][$];
  longint unsigned stream_word = 0;
  int pair_order[4][16];

  // scoreboard
  int expected[logic [39:0]];
  bit culled[logic [39:0]];
  longint unsigned accept_edges[logic [39:0]];
  int outstanding = 0;
  longint unsigned accepted_total = 0;
  longint unsigned survivors_total = 0;
  longint unsigned dropped_by_reset = 0;
  longint unsigned last_activity = 0;
  longint unsigned last_accept_edge = 0;

  // batch port
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit in_batch = 1'b0;
  logic [23:0] first_instance = '0;
  logic [15:0] first_mask = '0;
  logic [255:0] first_data = '0;
  int first_count = 0;
  bit held = 1'b0;
  logic held_last = 1'b0;
  logic [23:0] held_instance = '0;
  logic [15:0] held_mask = '0;
  logic [255:0] held_data = '0;
  bit previous_valid = 1'b0;
  longint unsigned first_valid_edge = 0;
  bit first_seen = 1'b0;
  longint unsigned last_batch_valid_edge = 0;
  longint unsigned batches_total = 0;
  longint unsigned entries_total = 0;
  int batch_sizes[$];
  longint unsigned batch_first_edges[$];
  logic [23:0] batch_instances[$];
  longint unsigned batch_oldest = 0;
  longint unsigned batch_oldest_edges[$];

  // scripted stall, counted from the first valid beat
  int stall_offset = 0;
  int stall_length = 0;
  int stall_count = -1;

  // stall from a given edge, for stall_length edges
  longint unsigned stall_from = 0;

  // beats of the readout test
  bit beat_log_on = 1'b0;
  longint unsigned beat_edges[$];
  logic [296:0] beat_words[$];

  // measurement window
  bit window_on = 1'b0;
  longint unsigned window_taken[$];
  longint unsigned window_cycles = 0;
  longint unsigned window_ready_low = 0;
  longint unsigned window_accepted = 0;
  longint unsigned window_survivors = 0;
  longint unsigned window_batches = 0;
  longint unsigned window_entries = 0;

  // ray order across the batches of each instance, for streams of hits
  bit order_check = 1'b0;
  logic [15:0] order_last[logic [23:0]];
  int order_partial[logic [23:0]];

  // l1 model
  int block_credits = REQ_CREDITS;
  int fill_credits = FILL_CREDITS;
  logic [21:0] pending_line[$];
  longint unsigned pending_due[$];
  longint unsigned credit_due[$];
  logic [21:0] inject_line[$];
  bit in_flight[logic [21:0]];
  bit accessed[logic [21:0]];
  int phase_requests[logic [21:0]];
  int phase_request_total = 0;
  longint unsigned requests_total = 0;
  longint unsigned fills_total = 0;
  int fill_latency = 12;
  int fill_jitter = 0;
  int fill_gap = 0;
  int credit_delay = 2;
  bit hold_credits = 1'b0;
  bit hold_fills = 1'b0;
  bit fill_any_order = 1'b0;
  bit withheld[logic [21:0]];
  longint unsigned next_fill_cycle = 0;
  bit bogus_link = 1'b0;
  logic [12:0] mirror_tag[4][128][2];
  bit mirror_valid[4][128][2];
  bit mirror_victim[4][128];

  // apb
  int apb_kind_queue[$];
  logic [11:0] apb_address_queue[$];
  logic [31:0] apb_wdata_queue[$];
  int apb_length_queue[$];
  int apb_issued = 0;
  int apb_done = 0;
  logic [31:0] apb_rdata_result[int];
  logic apb_slverr_result[int];
  int apb_low_edges = 0;
  int apb_high_edges = 100;
  localparam int AGE_LIMIT_RESET = 1024;
  logic [31:0] age_limit_written = AGE_LIMIT_RESET;
  logic [23:0] age_instance = 24'h0;
  longint unsigned age_write_edge = 0;

  // clock phases for the reset sweeps
  realtime last_clk_rise_ns = 0.0;
  realtime clk_step_ns = 0.0;
  realtime apb_shift_ns = 0.0;

  // test mode: each partition's memories as one tag row and one data word, the last ones written
  bit bank_bypass = 1'b0;
  logic [63:0] model_tags[4];
  logic [63:0] model_data[4];
  bit model_data_known[4];
  logic [15:0] model_record[logic [39:0]];
  logic [21:0] step_misses[$];

  // pseudo-random numbers, the same in every simulator
  function automatic void reseed(int unsigned value, string name);
    prng_state = {32'h9E37_79B9, 32'(value)} ^ {name.len(), 32'h1CF0_0001};
    void'(rand32());
  endfunction

  function automatic logic [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[31:0] ^ prng_state[63:32];
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  // instance records held by the l1
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h5A17_C3E1;
    x = x * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [15:0] record(logic [23:0] instance_id);
    logic [31:0] h;
    h = mix({8'd0, instance_id});
    return {h[15:13], h[12] & h[20], h[11], h[10] & h[19], h[9] & h[18], h[8] & h[16] & h[17], h[7:0]};
  endfunction

  function automatic logic [63:0] line_data(logic [21:0] line);
    return {record({line, 2'd3}), record({line, 2'd2}), record({line, 2'd1}), record({line, 2'd0})};
  endfunction

  // cull rule
  function automatic logic survive(logic [7:0] ray_mask, logic [7:0] flags, logic [15:0] rec);
    logic opaque;
    logic skipped;
    logic cull;
    if (flags[0])
      opaque = 1'b1;
    else if (flags[1])
      opaque = 1'b0;
    else if (rec[9])
      opaque = 1'b1;
    else if (rec[10])
      opaque = 1'b0;
    else
      opaque = rec[11];
    skipped = rec[12] ? flags[5] : flags[4];
    cull = opaque ? flags[2] : flags[3];
    return ((ray_mask & rec[7:0]) != 8'd0) && !rec[8] && !skipped && !cull;
  endfunction

  function automatic logic [23:0] make_instance(int tag, int set_index, int partition, int index);
    return {tag[12:0], set_index[6:0], partition[1:0], index[1:0]};
  endfunction

  // kind 0: visible with a nonzero mask, 1: hidden, 2: any
  function automatic bit record_fits(logic [15:0] rec, int kind);
    case (kind)
      0: return !rec[8] && rec[7:0] != 8'd0;
      1: return rec[8];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [23:0] find_instance(int partition, int set_index, int index, int kind, int start_tag);
    logic [23:0] candidate_id;
    for (int step = 0; step < 8192; step++) begin
      candidate_id = make_instance((start_tag + step) % 8192, set_index, partition, index);
      if (record_fits(record(candidate_id), kind))
        return candidate_id;
    end
    return make_instance(start_tag, set_index, partition, index);
  endfunction

  // a line whose four records have exactly the given number of hidden ones and no empty mask
  function automatic logic [21:0] find_line(int partition, int set_index, int hidden_count, int start_tag);
    logic [23:0] first;
    logic [15:0] rec;
    int hidden;
    bit empty;
    for (int step = 0; step < 8192; step++) begin
      first = make_instance((start_tag + step) % 8192, set_index, partition, 0);
      hidden = 0;
      empty = 1'b0;
      for (int index = 0; index < 4; index++) begin
        rec = record(first | 24'(index));
        hidden += int'(rec[8]);
        empty |= rec[7:0] == 8'd0;
      end
      if (hidden == hidden_count && !empty)
        return first[23:2];
    end
    return first[23:2];
  endfunction

  // a mask that meets the record's, so only the flags decide
  function automatic logic [7:0] meeting_mask(logic [23:0] instance_id);
    logic [15:0] rec;
    logic [7:0] rec_mask;
    rec = record(instance_id);
    rec_mask = rec[7:0];
    return 8'(rand32()) | (rec_mask & (~rec_mask + 8'd1));
  endfunction

  function automatic logic [55:0] make_candidate(logic [23:0] instance_id, logic [7:0] ray_mask, logic [7:0] flags);
    logic [55:0] word;
    word = {flags, ray_mask, instance_id, next_ray};
    next_ray = next_ray + 16'd1;
    return word;
  endfunction

  function automatic logic [7:0] random_flags();
    logic [7:0] flags;
    flags = 8'(rand32());
    for (int position = 0; position < 6; position++)
      if (rand_below(4) != 0)
        flags[position] = 1'b0;
    return flags;
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_bench();
    $display("accepted %0d candidates, %0d survivors, %0d batches, %0d requests, %0d fills",
             accepted_total, survivors_total, batches_total, requests_total, fills_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // scoreboard
  function automatic void accept_candidate(logic [55:0] word);
    logic [39:0] key;
    logic [15:0] rec;
    key = {word[39:16], word[15:0]};
    rec = model_record.exists(key) ? model_record[key] : record(word[39:16]);
    accessed[word[39:18]] = 1'b1;
    accepted_total++;
    if (window_on)
      window_accepted++;
    if (survive(word[47:40], word[55:48], rec)) begin
      if (expected.exists(key)) begin
        expected[key] = expected[key] + 1;
      end else begin
        expected[key] = 1;
        accept_edges[key] = cycle + 1;
      end
      outstanding++;
      survivors_total++;
      if (window_on)
        window_survivors++;
    end else begin
      culled[key] = 1'b1;
    end
  endfunction

  function automatic void take_entry(logic [23:0] instance_id, logic [15:0] ray);
    logic [39:0] key;
    key = {instance_id, ray};
    if (expected.exists(key)) begin
      outstanding--;
      if (accept_edges[key] < batch_oldest)
        batch_oldest = accept_edges[key];
      if (expected[key] == 1) begin
        expected.delete(key);
        accept_edges.delete(key);
      end else begin
        expected[key] = expected[key] - 1;
      end
    end else if (culled.exists(key)) begin
      fail($sformatf("ray %04h of instance %06h was culled but appears in a batch", ray, instance_id));
    end else begin
      fail($sformatf("ray %04h of instance %06h appears in a batch but is not outstanding", ray, instance_id));
    end
  endfunction

  function automatic void clear_scoreboard();
    dropped_by_reset += outstanding;
    expected.delete();
    culled.delete();
    accept_edges.delete();
    accessed.delete();
    outstanding = 0;
    in_batch = 1'b0;
    first_seen = 1'b0;
    held = 1'b0;
  endfunction

  // the block's lines as the ports see them
  function automatic void mirror_clear();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 128; s++) begin
        mirror_valid[p][s][0] = 1'b0;
        mirror_valid[p][s][1] = 1'b0;
        mirror_tag[p][s][0] = '0;
        mirror_tag[p][s][1] = '0;
        mirror_victim[p][s] = 1'b0;
      end
  endfunction

  function automatic bit mirror_present(logic [21:0] line);
    int p;
    int s;
    p = int'(line[1:0]);
    s = int'(line[8:2]);
    return (mirror_valid[p][s][0] && mirror_tag[p][s][0] == line[21:9])
        || (mirror_valid[p][s][1] && mirror_tag[p][s][1] == line[21:9]);
  endfunction

  function automatic void mirror_fill(logic [21:0] line);
    int p;
    int s;
    int way;
    p = int'(line[1:0]);
    s = int'(line[8:2]);
    if (mirror_present(line))
      return;
    way = int'(mirror_victim[p][s]);
    mirror_tag[p][s][way] = line[21:9];
    mirror_valid[p][s][way] = 1'b1;
    mirror_victim[p][s] = !mirror_victim[p][s];
  endfunction

  function automatic void l1_reset();
    block_credits = REQ_CREDITS;
    fill_credits = FILL_CREDITS;
    pending_line.delete();
    pending_due.delete();
    credit_due.delete();
    inject_line.delete();
    in_flight.delete();
    withheld.delete();
    mirror_clear();
  endfunction

  // one core cycle at the falling edge: outputs are sampled, inputs for the next rising edge are set
  always @(negedge clk) begin
    core_step();
  end

  task automatic core_step();
    logic previous_rst;
    cycle++;
    s_cand_ready = cand_ready;
    s_batch_valid = batch_valid;
    s_batch_last = batch_last;
    s_batch_instance = batch_instance;
    s_batch_mask = batch_mask;
    s_batch_data = batch_data;
    s_l1_req_valid = l1_req_valid;
    s_l1_req_line = l1_req_line;
    s_l1_fill_credit = l1_fill_credit;

    previous_rst = rst_n;
    rst_n = rst_hold == 0;
    if (rst_hold > 0)
      rst_hold--;
    if (!rst_n) begin
      rst_low_count++;
      since_rise = 0;
    end else begin
      rst_low_count = 0;
      since_rise++;
    end

    if (!rst_n && rst_low_count == RESET_GRACE + 1) begin
      clear_scoreboard();
      started = 1'b1;
    end
    if (!started) begin
      batch_ready = 1'b0;
      cand_valid = 8'd0;
      return;
    end
    if (!rst_n && rst_low_count > RESET_GRACE) begin
      if (s_cand_ready)
        fail("cand_ready is high during the core reset");
      if (s_batch_valid)
        fail("batch_valid is high during the core reset");
      if (s_l1_req_valid)
        fail("l1_req_valid is high during the core reset");
      if (s_l1_fill_credit)
        fail("l1_fill_credit is high during the core reset");
    end
    if (rst_n && since_rise <= INIT_CYCLES + 1 && s_cand_ready)
      fail($sformatf("cand_ready is high %0d cycles after the core reset, before tag initialization can end", since_rise));
    if (since_rise == 1)
      ready_since_rise = 1'b0;
    if (rst_n && s_cand_ready)
      ready_since_rise = 1'b1;
    if (rst_n && since_rise == READY_AFTER_RESET + 1 && !ready_since_rise && !bist_after_reset)
      fail($sformatf("cand_ready is still low %0d cycles after rst_n rises", READY_AFTER_RESET));
    if (rst_n && !s_cand_ready)
      ready_low_count++;
    if (rst_n && s_cand_ready && !previous_ready && release_edge == 0 && cycle > release_after)
      release_edge = cycle;
    previous_ready = rst_n && s_cand_ready;

    batch_step(previous_rst);
    l1_step();
    cand_step();

    if (window_on) begin
      window_cycles++;
      if (!s_cand_ready)
        window_ready_low++;
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles (%0d survivors outstanding)", cycle, outstanding));
      finish_bench();
    end
  endtask

  // batch port
  task automatic batch_step(logic previous_rst);
    logic ready;
    bit in_reset;
    in_reset = !rst_n && rst_low_count > RESET_GRACE;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_SCRIPT: begin
        if (stall_count < 0 && s_batch_valid)
          stall_count = 0;
        ready = stall_count < stall_offset || stall_count >= stall_offset + stall_length;
        if (stall_count >= 0)
          stall_count++;
      end
      READY_WINDOW: ready = cycle + 1 < stall_from || cycle + 1 >= stall_from + longint'(stall_length);
      default: ready = rand_below(100) < ready_percent;
    endcase

    if (held && rst_n && previous_rst) begin
      if (!s_batch_valid)
        fail("batch_valid fell before batch_ready");
      else if (s_batch_last != held_last || s_batch_instance != held_instance || s_batch_mask != held_mask
               || s_batch_data != held_data)
        fail("batch outputs changed while batch_ready was low");
    end

    if (s_batch_valid && !in_batch && !first_seen) begin
      first_valid_edge = cycle;
      first_seen = 1'b1;
    end
    if (s_batch_valid)
      last_batch_valid_edge = cycle;
    previous_valid = s_batch_valid;

    if (s_batch_valid && ready && !in_reset)
      take_beat();

    held = s_batch_valid && !ready;
    held_last = s_batch_last;
    held_instance = s_batch_instance;
    held_mask = s_batch_mask;
    held_data = s_batch_data;
    batch_ready = ready;
  endtask

  task automatic take_beat();
    int count;
    logic [15:0] column0;
    logic [15:0] column1;
    last_activity = cycle;
    count = $countones(s_batch_mask);
    if (beat_log_on) begin
      beat_edges.push_back(cycle);
      beat_words.push_back({s_batch_last, s_batch_instance, s_batch_mask, s_batch_data});
    end
    if (!in_batch)
      batch_oldest = '1;
    if (!bank_bypass)
      for (int entry = 0; entry < 16; entry++)
        if (s_batch_mask[entry])
          take_entry(s_batch_instance, s_batch_data[16 * entry +: 16]);
    if (!in_batch) begin
      if (s_batch_last)
        fail($sformatf("batch_last on the first beat of instance %06h", s_batch_instance));
      in_batch = 1'b1;
      first_seen = 1'b0;
      first_instance = s_batch_instance;
      first_mask = s_batch_mask;
      first_data = s_batch_data;
      first_count = count;
      return;
    end
    in_batch = 1'b0;
    if (!s_batch_last)
      fail($sformatf("second beat of instance %06h without batch_last", s_batch_instance));
    if (s_batch_instance != first_instance)
      fail($sformatf("batch_instance changes from %06h to %06h within a batch", first_instance, s_batch_instance));
    column0 = {s_batch_mask[7:0], first_mask[7:0]};
    column1 = {s_batch_mask[15:8], first_mask[15:8]};
    if ((column0 & (column0 + 16'd1)) != 16'd0 || (column1 & (column1 + 16'd1)) != 16'd0)
      fail($sformatf("batch masks %04h %04h of instance %06h do not fill each column from entry 0",
                     first_mask, s_batch_mask, first_instance));
    if (first_count + count == 0)
      fail($sformatf("empty batch of instance %06h", first_instance));
    if (bank_bypass)
      check_bypass_batch(first_instance, column0, column1, first_data, s_batch_data);
    batches_total++;
    entries_total += first_count + count;
    batch_sizes.push_back(first_count + count);
    batch_first_edges.push_back(first_valid_edge);
    batch_instances.push_back(first_instance);
    batch_oldest_edges.push_back(batch_oldest);
    if (order_check)
      check_batch_order(first_instance, first_mask, first_data, s_batch_mask, s_batch_data);
    if (window_on) begin
      window_batches++;
      window_entries += first_count + count;
    end
  endtask

  // hits of one instance keep their order from the port to the group, so each of its batches
  // starts after the last ray of the batch before
  function automatic void check_batch_order(logic [23:0] instance_id, logic [15:0] mask0, logic [255:0] data0,
                                            logic [15:0] mask1, logic [255:0] data1);
    logic [15:0] ray;
    logic [15:0] lowest;
    logic [15:0] highest;
    int size;
    lowest = '1;
    highest = '0;
    size = 0;
    for (int entry = 0; entry < 32; entry++) begin
      if (!(entry < 16 ? mask0[entry] : mask1[entry - 16]))
        continue;
      ray = entry < 16 ? data0[16 * entry +: 16] : data1[16 * (entry - 16) +: 16];
      lowest = ray < lowest ? ray : lowest;
      highest = ray > highest ? ray : highest;
      size++;
    end
    if (order_last.exists(instance_id) && lowest <= order_last[instance_id])
      fail($sformatf("batch of instance %06h holds rays %04h to %04h, but ray %04h of an earlier batch has already left",
                     instance_id, lowest, highest, order_last[instance_id]));
    order_last[instance_id] = highest;
    if (size < 32)
      order_partial[instance_id] = order_partial.exists(instance_id) ? order_partial[instance_id] + 1 : 1;
  endfunction

  // every survivor still in the block is younger than the rays of its instance that have left,
  // and none was accepted at or before the given edge
  function automatic void check_held(longint unsigned last_edge, string what);
    foreach (expected[key]) begin
      if (order_last.exists(key[39:16]) && key[15:0] <= order_last[key[39:16]])
        fail($sformatf("%s: ray %04h of instance %06h is still in the block after its ray %04h has left", what,
                       key[15:0], key[39:16], order_last[key[39:16]]));
      if (accept_edges[key] <= last_edge)
        fail($sformatf("%s: ray %04h of instance %06h, accepted at edge %0d, is still in the block", what,
                       key[15:0], key[39:16], accept_edges[key]));
    end
  endfunction

  // in test mode every read of a bank returns the bank's last write data, so all four reads of a
  // bank agree and the lane of a column's last entry holds one of the batch's rays
  function automatic void check_bypass_batch(logic [23:0] instance_id, logic [15:0] column0, logic [15:0] column1,
                                             logic [255:0] beat0, logic [255:0] beat1);
    logic [63:0] words[2][4];
    logic [15:0] last[2];
    logic [15:0] rays[$];
    int count[2];
    bit found;
    count[0] = $countones(column0);
    count[1] = $countones(column1);
    for (int bank = 0; bank < 2; bank++) begin
      words[bank][0] = beat0[128 * bank +: 64];
      words[bank][1] = beat0[128 * bank + 64 +: 64];
      words[bank][2] = beat1[128 * bank +: 64];
      words[bank][3] = beat1[128 * bank + 64 +: 64];
      for (int read = 1; read < 4; read++)
        if (words[bank][read] != words[bank][0])
          fail($sformatf("test mode: column %0d of instance %06h reads %016h and then %016h within one readout",
                         bank, instance_id, words[bank][0], words[bank][read]));
    end

    foreach (expected[key])
      if (key[39:16] == instance_id)
        for (int copy = 0; copy < expected[key]; copy++)
          rays.push_back(key[15:0]);
    if (rays.size() != count[0] + count[1])
      fail($sformatf("test mode: batch of instance %06h has %0d entries, %0d survivors are outstanding",
                     instance_id, count[0] + count[1], rays.size()));

    for (int bank = 0; bank < 2; bank++) begin
      if (count[bank] == 0)
        continue;
      last[bank] = words[bank][0][16 * ((count[bank] - 1) % 4) +: 16];
      found = 1'b0;
      foreach (rays[index])
        found |= rays[index] == last[bank];
      if (!found)
        fail($sformatf("test mode: column %0d of instance %06h holds %04h where its last entry goes, not a ray of the batch",
                       bank, instance_id, last[bank]));
    end
    if (count[0] > 0 && count[1] > 0 && last[0] == last[1])
      fail($sformatf("test mode: both columns of instance %06h end in ray %04h", instance_id, last[0]));

    foreach (rays[index])
      take_entry(instance_id, rays[index]);
  endfunction

  // l1 model
  function automatic void send_fill(logic [21:0] line);
    l1_fill_valid = 1'b1;
    l1_fill_line = line;
    l1_fill_data = line_data(line);
    fill_credits--;
    fills_total++;
    last_activity = cycle;
    if (in_flight.exists(line)) begin
      in_flight.delete(line);
      mirror_fill(line);
    end
    next_fill_cycle = cycle + 1 + longint'(fill_gap);
  endfunction

  task automatic l1_step();
    bit link_reset;
    logic [21:0] line;
    int pick;
    link_reset = !rst_n;

    if (s_l1_req_valid && !link_reset) begin
      line = s_l1_req_line;
      requests_total++;
      last_activity = cycle;
      if (block_credits == 0)
        fail($sformatf("l1 request for line %06h without a request credit", line));
      else
        block_credits--;
      if (in_flight.exists(line))
        fail($sformatf("second l1 request for line %06h while its first is in flight", line));
      if (!accessed.exists(line))
        fail($sformatf("l1 request for line %06h that no accepted candidate uses", line));
      in_flight[line] = 1'b1;
      if (phase_requests.exists(line))
        phase_requests[line] = phase_requests[line] + 1;
      else
        phase_requests[line] = 1;
      phase_request_total++;
      pending_line.push_back(line);
      pending_due.push_back(cycle + longint'(fill_latency) + longint'(fill_jitter > 0 ? rand_below(fill_jitter + 1) : 0));
      credit_due.push_back(cycle + longint'(credit_delay));
    end
    if (s_l1_fill_credit && !link_reset) begin
      last_activity = cycle;
      if (fill_credits >= FILL_CREDITS)
        fail("l1_fill_credit beyond the fill credit count");
      else
        fill_credits++;
    end

    l1_req_credit = 1'b0;
    l1_fill_valid = 1'b0;
    l1_fill_line = 22'(rand32());
    l1_fill_data = {rand32(), rand32()};
    if (link_reset) begin
      l1_reset();
    end else begin
      if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        l1_req_credit = 1'b1;
        block_credits++;
      end
      if (!hold_fills && fill_credits > 0 && cycle >= next_fill_cycle) begin
        if (inject_line.size() > 0) begin
          send_fill(inject_line.pop_front());
        end else if (pending_line.size() > 0) begin
          pick = fill_any_order ? rand_below(pending_line.size()) : 0;
          while (pick < pending_line.size() && withheld.exists(pending_line[pick]))
            pick++;
          if (pick < pending_line.size() && pending_due[pick] <= cycle) begin
            line = pending_line[pick];
            pending_line.delete(pick);
            pending_due.delete(pick);
            send_fill(line);
          end
        end
      end
    end
    // the block ignores the link until tag initialization ends, so these count for nothing
    if (bogus_link && rst_n) begin
      bogus_link = 1'b0;
      l1_req_credit = 1'b1;
      l1_fill_valid = 1'b1;
      l1_fill_line = pool.size() > 0 ? pool[0][23:2] : 22'h15;
      l1_fill_data = line_data(l1_fill_line);
    end
  endtask

  // candidate port
  task automatic cand_step();
    logic [447:0] data;
    if (queue_valid.size() == 0 && gen_left > 0) begin
      make_word(gen_mode);
      gen_left--;
    end
    if (queue_valid.size() == 0 && probe_enable)
      make_probe();

    if (queue_valid.size() > 0) begin
      cand_valid = queue_valid[0];
      cand_data = queue_data[0];
      if (s_cand_ready && (rst_n || rst_low_count <= RESET_GRACE)) begin
        for (int slot = 0; slot < 8; slot++)
          if (queue_valid[0][slot])
            accept_candidate(queue_data[0][56 * slot +: 56]);
        if (queue_valid[0] != 8'd0) begin
          last_activity = cycle;
          last_accept_edge = cycle + 1;
        end
        void'(queue_valid.pop_front());
        void'(queue_data.pop_front());
        void'(queue_expire.pop_front());
      end else if (queue_expire[0] > 0) begin
        queue_expire[0] = queue_expire[0] - 1;
        if (queue_expire[0] == 0) begin
          void'(queue_valid.pop_front());
          void'(queue_data.pop_front());
          void'(queue_expire.pop_front());
        end
      end
    end else begin
      cand_valid = 8'd0;
      for (int part = 0; part < 14; part++)
        data[32 * part +: 32] = rand32();
      cand_data = data;
    end
  endtask

  function automatic void push_word(logic [7:0] valid, logic [447:0] data, int expire);
    queue_valid.push_back(valid);
    queue_data.push_back(data);
    queue_expire.push_back(expire);
  endfunction

  // a candidate offered for one cycle only, to see that nothing is taken while cand_ready is low
  function automatic void make_probe();
    logic [447:0] data;
    logic [23:0] instance_id;
    instance_id = find_instance(rand_below(4), rand_below(128), rand_below(4), 0, rand_below(8192));
    for (int slot = 0; slot < 8; slot++)
      data[56 * slot +: 56] = make_candidate(instance_id, 8'hFF, 8'h00);
    push_word(8'hFF, data, 1);
  endfunction

  // each partition's 16 instances in pairs, in a new order every 64 words
  function automatic void draw_pair_order();
    int pick;
    int swap;
    /* verilator unroll_disable */
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 16; index++)
        pair_order[part][index] = index;
      for (int index = 15; index > 0; index--) begin
        pick = rand_below(index + 1);
        swap = pair_order[part][index];
        pair_order[part][index] = pair_order[part][pick];
        pair_order[part][pick] = swap;
      end
    end
  endfunction

  function automatic void make_word(int mode);
    logic [447:0] data;
    logic [7:0] valid;
    int owner[8];
    int turn[4];
    int swap;
    int pick;
    int part;
    int culled;
    logic [23:0] instance_id;
    valid = 8'd0;
    for (int part_index = 0; part_index < 14; part_index++)
      data[32 * part_index +: 32] = rand32();
    case (mode)
      MODE_WORKLOAD, MODE_PAIRS: begin
        for (int slot = 0; slot < 8; slot++)
          owner[slot] = slot / 2;
        for (int slot = 7; slot > 0; slot--) begin
          pick = rand_below(slot + 1);
          swap = owner[slot];
          owner[slot] = owner[pick];
          owner[pick] = swap;
        end
        if (mode == MODE_PAIRS && stream_word % 64 == 0)
          draw_pair_order();

        // one slot a word is culled by a zero ray mask
        culled = rand_below(8);
        turn = '{0, 0, 0, 0};
        for (int slot = 0; slot < 8; slot++) begin
          part = owner[slot];
          if (mode == MODE_PAIRS) begin
            pick = pair_order[part][2 * int'(stream_word % 64 / 8) + turn[part]];
            turn[part]++;
          end else begin
            pick = rand_below(16);
          end
          instance_id = workload_instance[16 * part + pick];
          data[56 * slot +: 56] = make_candidate(instance_id, slot == culled ? 8'h00 : meeting_mask(instance_id),
                                                 {2'(rand32()), 4'b0000, 2'(rand32())});
        end
        stream_word++;
        valid = 8'hFF;
      end
      MODE_RANDOM: begin
        for (int slot = 0; slot < 8; slot++)
          if (rand_below(100) < gen_density && pool.size() > 0) begin
            instance_id = pool[rand_below(pool.size())];
            valid[slot] = 1'b1;
            data[56 * slot +: 56] = make_candidate(instance_id,
                                                   rand_below(8) == 0 ? 8'(rand32()) : meeting_mask(instance_id),
                                                   random_flags());
          end
      end
      MODE_NEW_INSTANCE: begin
        for (int slot = 0; slot < 8; slot++) begin
          part = slot / 2;
          instance_id = stream_instance[part][stream_cursor[part]];
          stream_cursor[part] = (stream_cursor[part] + 1) % stream_instance[part].size();
          data[56 * slot +: 56] = make_candidate(instance_id, meeting_mask(instance_id), 8'h00);
        end
        valid = 8'hFF;
      end
      default: begin
      end
    endcase
    push_word(valid, data, 0);
  endfunction

  always @(posedge clk) begin
    clk_step_ns = $realtime - last_clk_rise_ns;
    last_clk_rise_ns = $realtime;
  end

  // command word against the core's handshake, from the RTL's own names
  bit command_watch = 1'b0;
  string command_step = "";
  bit hierarchy_known = 1'b0;
  realtime request_fall_ns = 0.0;
  realtime core_release_ns = 0.0;

`ifdef RTL_HIERARCHY
  // RTL_HIERARCHY is set by tests/rtl_hierarchy/run.sh alone, since a netlist keeps none of these names.
  initial hierarchy_known = 1'b1;

  // the core loads core_command from held at any edge where it sees the request and has not
  // acknowledged it, so held must stay still for that whole time
  always @(dut.u_apb_regs.u_cmd_sync.held) begin
    if (command_watch)
      assert (!dut.u_apb_regs.u_cmd_sync.request_sync || dut.u_apb_regs.u_cmd_sync.acknowledge)
      else fail($sformatf("%s: held changes to %0d while the core's request_sync is high and its acknowledge low",
                          command_step == "" ? "apb command word" : command_step, dut.u_apb_regs.u_cmd_sync.held));
  end

  always @(negedge dut.u_apb_regs.u_cmd_sync.request)
    request_fall_ns = $realtime;

  always @(posedge dut.core_rst_n)
    core_release_ns = $realtime;
`endif

  // apb
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == ADDR_AGE_LIMIT)
      age_write_edge = cycle;
  end

  // one process drives the apb port; tasks queue their transfers to it
  localparam int APB_READ = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_RESET_WRITE = 2;

  initial begin
    int kind;
    int length;
    int waits;
    logic [11:0] address;
    logic [31:0] wdata;
    forever begin
      @(negedge apb_clk);
      if (apb_kind_queue.size() == 0)
        continue;
      kind = apb_kind_queue.pop_front();
      address = apb_address_queue.pop_front();
      wdata = apb_wdata_queue.pop_front();
      length = apb_length_queue.pop_front();
      if (kind == APB_RESET_WRITE) begin
        apb_rst_n = 1'b0;
        repeat (length) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = kind != APB_READ;
      apb_paddr = address;
      apb_pwdata = kind != APB_READ ? wdata : rand32();
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      #1;
      while (apb_pready !== 1'b1 && waits < 64) begin
        @(negedge apb_clk);
        #1;
        waits++;
      end
      if (apb_pready !== 1'b1)
        fail($sformatf("apb transfer to %03h never completes", address));
      if (!apb_rst_n && apb_low_edges + 1 > APB_RESET_GRACE)
        fail($sformatf("apb transfer to %03h completes while apb_rst_n is low", address));
      if (apb_rst_n && apb_high_edges == 0)
        fail($sformatf("apb transfer to %03h completes at the first apb_clk edge after apb_rst_n rises", address));
      apb_rdata_result[apb_done] = apb_prdata;
      apb_slverr_result[apb_done] = apb_pslverr;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(rand32());
      apb_pwdata = rand32();
      apb_done++;
    end
  end

  task automatic apb_transfer(input int kind, input logic [11:0] address, input logic [31:0] wdata, input int length,
                              output logic [31:0] rdata, output logic slverr);
    int ticket;
    ticket = apb_issued;
    apb_issued++;
    apb_kind_queue.push_back(kind);
    apb_address_queue.push_back(address);
    apb_wdata_queue.push_back(wdata);
    apb_length_queue.push_back(length);
    wait (apb_done > ticket);
    rdata = apb_rdata_result[ticket];
    slverr = apb_slverr_result[ticket];
    apb_rdata_result.delete(ticket);
    apb_slverr_result.delete(ticket);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(APB_WRITE, address, value, 0, rdata, slverr);
    if (slverr)
      fail($sformatf("apb_pslverr on a write to %03h", address));
    if (address == ADDR_AGE_LIMIT)
      age_limit_written = value & 32'hFFF;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    logic slverr;
    apb_transfer(APB_READ, address, 32'd0, 0, value, slverr);
    if (slverr)
      fail($sformatf("apb_pslverr on a read of %03h", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("apb read of %03h gives %08h, expected %08h under mask %08h", address, rdata, value, mask));
  endtask

  task automatic apb_status(output logic [31:0] value);
    apb_read(ADDR_STATUS, value);
  endtask

  task automatic flush();
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic set_age_limit(int limit);
    apb_write(ADDR_AGE_LIMIT, limit);
    repeat (60) @(posedge clk);
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!s_cand_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!s_cand_ready)
      fail($sformatf("cand_ready is still low %0d cycles later", limit));
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((queue_valid.size() > 0 || gen_left > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (queue_valid.size() > 0 || gen_left > 0)
      fail($sformatf("candidates still waiting at the port after %0d cycles", limit));
  endtask

  // nothing moves at any port for the given number of cycles
  task automatic wait_quiet(int quiet, int limit);
    int waited;
    waited = 0;
    while (waited < limit && (queue_valid.size() > 0 || gen_left > 0 || pending_line.size() > 0
                              || inject_line.size() > 0 || cycle < last_activity + longint'(quiet))) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the block is still busy after %0d cycles", limit));
  endtask

  // every survivor must come out; batches still open are flushed
  task automatic drain(int limit);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      cycles(50);
      waited += 50;
      if (waited % 400 == 0)
        flush();
    end
    if (outstanding > 0) begin
      fail($sformatf("%0d survivors never appear in a batch", outstanding));
      foreach (expected[key]) begin
        note($sformatf("missing ray %04h of instance %06h", key[15:0], key[39:16]));
        break;
      end
    end
    wait_quiet(30, limit);
  endtask

  task automatic start_core();
    while (!started || rst_hold > 0)
      @(posedge clk);
    wait_ready(1000);
    command_watch = 1'b1;
  endtask

  task automatic core_reset(int length);
    rst_hold = length;
    cycles(length + 1);
  endtask

  function automatic void clear_batches();
    batch_sizes.delete();
    batch_first_edges.delete();
    batch_instances.delete();
    batch_oldest_edges.delete();
  endfunction

  // checks the lines requested since clear_requests against the mirror's prediction
  function automatic void clear_requests();
    phase_requests.delete();
    phase_request_total = 0;
  endfunction

  function automatic void expect_requests(logic [21:0] lines[$], string what);
    int total;
    total = 0;
    foreach (lines[index]) begin
      if (!phase_requests.exists(lines[index]))
        fail($sformatf("%s: line %06h is never requested", what, lines[index]));
      else if (phase_requests[lines[index]] != 1)
        fail($sformatf("%s: line %06h is requested %0d times", what, lines[index], phase_requests[lines[index]]));
      if (phase_requests.exists(lines[index]))
        total += phase_requests[lines[index]];
    end
    if (phase_request_total != total)
      fail($sformatf("%s: %0d requests for lines that should hit", what, phase_request_total - total));
  endfunction

  // one candidate in one slot
  task automatic send_one(logic [23:0] instance_id, logic [7:0] ray_mask, logic [7:0] flags, int slot);
    logic [447:0] data;
    data = '0;
    data[56 * slot +: 56] = make_candidate(instance_id, ray_mask, flags);
    push_word(8'd1 << slot, data, 0);
  endtask

  // one culled candidate per line brings the lines in without opening a batch
  task automatic warm_lines(logic [21:0] lines[$]);
    foreach (lines[index])
      send_one({lines[index], 2'd0}, 8'h00, 8'h00, index % 8);
    wait_sent(20000);
    wait_quiet(40, 20000);
  endtask

  function automatic void build_pool(int lines_per_partition, int sets_per_partition, int start_tag);
    logic [21:0] line;
    pool.delete();
    /* verilator unroll_disable */
    for (int partition = 0; partition < 4; partition++)
      for (int count = 0; count < lines_per_partition; count++) begin
        line = make_instance(start_tag + 37 * count + 5 * partition, 16 + (count % sets_per_partition) * 3, partition, 0)
               >> 2;
        /* verilator unroll_disable */
        for (int index = 0; index < 4; index++)
          pool.push_back({line, 2'(index)});
      end
  endfunction

  // random link behaviour
  task automatic randomize_link();
    fill_latency = 6 + rand_below(40);
    fill_jitter = rand_below(20);
    fill_gap = rand_below(3);
    credit_delay = 1 + rand_below(8);
    fill_any_order = rand_below(2) == 0;
  endtask

  task automatic link_defaults();
    fill_latency = 12;
    fill_jitter = 0;
    fill_gap = 0;
    credit_delay = 2;
    hold_credits = 1'b0;
    hold_fills = 1'b0;
    fill_any_order = 1'b0;
  endtask

  // quiet groups of candidates from a file written by the model; each group's requests are checked
  task automatic run_cache_sequence(string path);
    logic [31:0] words[0:255];
    logic [447:0] data;
    logic [7:0] valid;
    logic [21:0] wanted[$];
    logic [21:0] line;
    int slot;
    int group;
    /* verilator unroll_disable */
    for (int index = 0; index < 256; index++)
      words[index] = 32'hFFFF_FFFF;
    $readmemh(path, words);
    clear_requests();
    valid = 8'd0;
    data = '0;
    slot = 0;
    group = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < 256 && words[index] !== 32'hFFFF_FFFF; index++) begin
      line = words[index][23:2];
      if (words[index][28]) begin
        inject_line.push_back(line);
      end else begin
        data[56 * slot +: 56] = make_candidate(words[index][23:0], 8'hFF, 8'h00);
        valid[slot] = 1'b1;
        slot++;
        if (!words[index][29] || slot == 8) begin
          push_word(valid, data, 0);
          valid = 8'd0;
          data = '0;
          slot = 0;
        end
        if (words[index][30] && mirror_present(line))
          fail($sformatf("cache sequence: the model expects a miss on line %06h that the bench holds as present", line));
      end
      if (words[index][30])
        wanted.push_back(line);
      if (words[index][31]) begin
        wait_sent(2000);
        wait_quiet(60, 5000);
        expect_requests(wanted, $sformatf("cache sequence group %0d", group));
        clear_requests();
        wanted.delete();
        group++;
      end
    end
    note($sformatf("cache sequence: %0d groups checked", group));
  endtask

  // tests
  task automatic test_workload();
    logic [21:0] lines[$];
    logic [21:0] line;
    longint unsigned worst;
    string counts;
    /* verilator unroll_disable */
    for (int group = 0; group < 4; group++)
      for (int count = 0; count < 4; count++) begin
        line = find_line(group, 40 + 9 * count, 0, 100 * count + 7 * group);
        lines.push_back(line);
        /* verilator unroll_disable */
        for (int index = 0; index < 4; index++)
          workload_instance[16 * group + 4 * count + index] = {line, 2'(index)};
      end
    start_core();
    warm_lines(lines);
    clear_requests();

    gen_mode = MODE_WORKLOAD;
    gen_left = 100000;
    run_windows(RATE_WARM_CYCLES, RATE_WINDOWS, RATE_WINDOW_CYCLES);
    gen_left = 0;
    wait_sent(20000);
    if (phase_request_total != 0)
      fail($sformatf("workload: %0d l1 requests after warm-up, all candidates should hit", phase_request_total));

    // the worst window is the figure
    worst = window_taken[0];
    counts = "";
    foreach (window_taken[index]) begin
      worst = window_taken[index] < worst ? window_taken[index] : worst;
      counts = {counts, $sformatf(" %0d", window_taken[index])};
    end
    $display("FIGURE candidates_per_kcycle %0d", worst * 1000 / RATE_WINDOW_CYCLES);
    $display("workload windows of %0d cycles:%s candidates", RATE_WINDOW_CYCLES, counts);
    $display("workload windows: %0d cycles, %0d accepted, survive fraction %0.3f (%0d of %0d), cand_ready low in %0d cycles",
             window_cycles, window_accepted, real'(window_survivors) / real'(window_accepted),
             window_survivors, window_accepted, window_ready_low);
    if (window_batches > 0)
      $display("workload windows: %0d batches closed, mean entries %0.2f", window_batches,
               real'(window_entries) / real'(window_batches));
    drain(20000);
  endtask

  task automatic test_latency();
    logic [23:0] instance_id;
    logic [447:0] data;
    longint unsigned start_edge;
    int latency;
    instance_id = find_instance(2, 77, 1, 0, 300);
    start_core();
    set_age_limit(0);
    send_one(instance_id, 8'h00, 8'h00, 0);
    wait_sent(100);
    wait_quiet(40, 2000);
    clear_batches();
    /* verilator unroll_disable */
    for (int beat = 0; beat < 16; beat++) begin
      data = rand32();
      data[56 * 3 +: 56] = make_candidate(instance_id, 8'hFF, 8'h00);
      data[56 * 6 +: 56] = make_candidate(instance_id, 8'hFF, 8'h00);
      push_word(8'b0100_1000, data, 0);
    end
    wait_sent(100);
    start_edge = last_accept_edge;
    wait_quiet(30, 2000);
    if (batch_sizes.size() != 1 || batch_sizes[0] != 32) begin
      fail($sformatf("latency: expected one batch of 32 entries, saw %0d batches", batch_sizes.size()));
    end else begin
      latency = int'(batch_first_edges[$] - start_edge) - R_OUT;
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (latency > HIT_LATENCY_LIMIT)
        fail($sformatf("hit latency %0d cycles is over the limit of %0d", latency, HIT_LATENCY_LIMIT));
      if (latency != HIT_WRITE_EDGES)
        fail($sformatf("a hit without contention is written %0d edges after its port transfer, expected %0d", latency,
                       HIT_WRITE_EDGES));
    end
    drain(5000);
    test_survivor_rate();
    test_survivor_flush();
  endtask

  // survivor path between the partitions and their groups
  function automatic void window_clear();
    window_cycles = 0;
    window_ready_low = 0;
    window_accepted = 0;
    window_survivors = 0;
    window_batches = 0;
    window_entries = 0;
  endfunction

  // windows back to back after a warm-up, each window's candidates in window_taken
  task automatic run_windows(int warm_cycles, int count, int length);
    longint unsigned taken_before;
    window_taken.delete();
    cycles(warm_cycles);
    window_clear();
    window_on = 1'b1;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      taken_before = window_accepted;
      cycles(length);
      window_taken.push_back(window_accepted - taken_before);
    end
    window_on = 1'b0;
  endtask

  function automatic void order_start();
    order_last.delete();
    order_partial.delete();
    order_check = 1'b1;
  endfunction

  // Both candidates of partition g in a word are of one instance, taken in turn from the first
  // counts[g] records of line g. Every candidate then hits and survives, and both columns of a
  // batch fill together, so no survivor waits for a bank.
  task automatic start_pairs(int counts[4], int start_tag);
    logic [21:0] lines[$];
    for (int part = 0; part < 4; part++) begin
      lines.push_back(find_line(part, 30 + 5 * part, 0, start_tag + 29 * part));
      stream_instance[part].delete();
      stream_cursor[part] = 0;
      for (int index = 0; index < counts[part]; index++)
        repeat (2)
          stream_instance[part].push_back({lines[part], 2'(index)});
    end
    warm_lines(lines);
    clear_batches();
    next_ray = 16'h0;
    order_start();
    gen_mode = MODE_NEW_INSTANCE;
  endtask

  // two survivors a cycle from every partition, the survivor credit loop's full rate
  task automatic test_survivor_rate();
    int counts[4];
    int partial;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    set_age_limit(0);
    counts = '{1, 2, 3, 4};
    start_pairs(counts, 4100);

    gen_left = 2200;
    cycles(100);
    window_clear();
    window_on = 1'b1;
    cycles(2000);
    window_on = 1'b0;
    note($sformatf("survivor rate: %0d candidates and %0d survivors in %0d cycles, cand_ready low in %0d",
                   window_accepted, window_survivors, window_cycles, window_ready_low));
    if (window_ready_low != 0 || window_accepted != 8 * window_cycles)
      fail($sformatf("survivor rate: %0d candidates in %0d cycles with cand_ready low in %0d, expected eight a cycle",
                     window_accepted, window_cycles, window_ready_low));
    if (window_survivors != window_accepted)
      fail($sformatf("survivor rate: only %0d of %0d candidates survive", window_survivors, window_accepted));
    wait_sent(1000);
    wait_quiet(30, 2000);

    // full batches only, until the flush
    partial = 0;
    foreach (batch_sizes[index])
      if (batch_sizes[index] != 32)
        partial++;
    if (partial != 0 || batch_sizes.size() < 8 * 2000 / 32 - 8)
      fail($sformatf("survivor rate: %0d batches leave, %0d of them below 32 entries, before the flush",
                     batch_sizes.size(), partial));
    drain(5000);
    order_check = 1'b0;
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  // Each trial's stream is one word longer, so the flushes land across the tail of a stream
  // and catch survivors in the channel and return registers.
  task automatic test_survivor_flush();
    int counts[4];
    int partial;
    longint unsigned flush_edge;
    string what;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    set_age_limit(0);
    counts = '{1, 1, 2, 3};
    start_pairs(counts, 4300);

    partial = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 24; trial++) begin
      what = $sformatf("survivor flush, trial %0d", trial);
      order_partial.delete();
      gen_left = 24 + trial;
      cycles(8);
      flush_edge = cycle;
      flush();
      wait_sent(1000);
      wait_quiet(30, 2000);
      check_held(flush_edge - longint'(HIT_LATENCY_LIMIT), what);
      foreach (order_partial[key]) begin
        partial += order_partial[key];
        if (order_partial[key] > 1)
          fail($sformatf("%s: one flush closes %0d batches of instance %06h", what, order_partial[key], key));
      end
      note($sformatf("%s: %0d survivors open new batches after the flush", what, outstanding));
    end
    if (partial == 0)
      fail("survivor flush: no flush closes a batch");

    flush();
    wait_empty(2000, "survivor flush, last flush");
    order_check = 1'b0;
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  // BIST commands on a stream of hits, the second with the survivors backed up into the
  // partitions by a stopped batch port
  task automatic test_survivor_bist();
    int counts[4];
    logic [31:0] status;
    longint unsigned command_cycle;
    string what;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    set_age_limit(0);
    counts = '{1, 2, 3, 4};
    start_pairs(counts, 4500);

    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      what = trial == 0 ? "BIST on a stream of hits" : "BIST with the survivor path backed up";
      gen_left = 100000;
      cycles(150);
      if (trial == 1) begin
        stall_from = cycle + 1;
        stall_length = 700;
        ready_mode = READY_WINDOW;
        cycles(400);
        if (s_cand_ready)
          fail($sformatf("%s: cand_ready is still high after batch_ready has been low for 400 cycles", what));
      end
      apb_write(ADDR_CTRL, 32'h2);
      command_cycle = cycle;
      watch_release();
      fork
        wait_bist(command_cycle, status);
        begin
          // withdraw what the hold stopped, so that every survivor counted was taken before the BIST
          cycles(150);
          gen_left = 0;
          queue_valid.delete();
          queue_data.delete();
          queue_expire.delete();
        end
      join
      ready_mode = READY_ALWAYS;
      check_bist_length(command_cycle, what);
      if (status[3])
        fail($sformatf("%s: STATUS.BIST_FAIL is set", what));
      if (outstanding != 0)
        fail($sformatf("%s: %0d survivors are still in the block when BIST_DONE reads 1", what, outstanding));
      if (release_edge != 0 && last_batch_valid_edge + longint'(BANK_MARCH_CYCLES) > release_edge)
        fail($sformatf("%s: a beat leaves %0d cycles before cand_ready rises, within the banks' march", what,
                       release_edge - last_batch_valid_edge));
      note($sformatf("%s: the last beat leaves %0d cycles before cand_ready rises", what,
                     release_edge - last_batch_valid_edge));
      wait_ready(400);
    end
    order_check = 1'b0;
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  task automatic test_miss();
    logic [21:0] lines[$];
    logic [21:0] line;
    logic [447:0] data;
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic [447:0] burst[$];
    int rerequests;
    start_core();

    // two candidates of one cold line at the head, in every pair of slots
    clear_requests();
    /* verilator unroll_disable */
    for (int pair = 0; pair < 28; pair++) begin
      line = make_instance(200 + pair, 4 * pair + 1, pair % 4, 0) >> 2;
      lines.push_back(line);
      data = '0;
      data[56 * (pair % 7) +: 56] = make_candidate({line, 2'd1}, 8'hFF, 8'h00);
      data[56 * (pair % 7 + 1) +: 56] = make_candidate({line, 2'(pair % 4)}, 8'hFF, 8'h00);
      push_word(8'b11 << (pair % 7), data, 0);
      if (pair % 3 == 0) begin
        data = '0;
        data[56 * 7 +: 56] = make_candidate({line, 2'd2}, 8'(rand32()), 8'h00);
        push_word(8'h80, data, 0);
      end
    end
    // eight candidates of one cold line in one cycle
    line = make_instance(300, 9, 3, 0) >> 2;
    lines.push_back(line);
    data = '0;
    /* verilator unroll_disable */
    for (int slot = 0; slot < 8; slot++)
      data[56 * slot +: 56] = make_candidate({line, 2'(slot % 4)}, 8'hFF, 8'h00);
    push_word(8'hFF, data, 0);
    wait_sent(2000);
    wait_quiet(60, 5000);
    expect_requests(lines, "one cold line at the queue head");
    drain(5000);

    // more cold lines to one partition than there are miss entries, behind a slow l1
    fill_latency = 60;
    credit_delay = 6;
    clear_requests();
    lines.delete();
    /* verilator unroll_disable */
    for (int count = 0; count < 14; count++) begin
      line = make_instance(400 + count, 60 + count, 2, 0) >> 2;
      lines.push_back(line);
    end
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++)
      for (int count = 0; count < 14; count += 2) begin
        data = '0;
        data[56 * round +: 56] = make_candidate({lines[count], 2'(round)}, 8'hFF, random_flags());
        data[56 * (round + 4) +: 56] = make_candidate({lines[count + 1], 2'(round)}, 8'hFF, random_flags());
        push_word(8'h11 << round, data, 0);
      end
    wait_sent(5000);
    wait_quiet(80, 20000);
    expect_requests(lines, "fourteen cold lines to one partition");
    drain(5000);

    // a replayed candidate whose line is evicted before it replays
    link_defaults();
    rerequests = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      a = find_instance(3, 100 + trial, 0, 0, 1000);
      b = find_instance(3, 100 + trial, 1, 2, 2000);
      c = find_instance(3, 100 + trial, 2, 2, 3000);
      fill_latency = 30;
      fill_gap = trial;
      clear_requests();
      /* verilator unroll_disable */
      for (int count = 0; count < 12; count++) begin
        data = '0;
        data[56 * 0 +: 56] = make_candidate(a, 8'hFF, random_flags());
        data[56 * 5 +: 56] = make_candidate(a, 8'hFF, random_flags());
        push_word(8'h21, data, 0);
      end
      send_one(b, 8'hFF, random_flags(), 2);
      send_one(c, 8'hFF, random_flags(), 3);
      /* verilator unroll_disable */
      for (int count = 0; count < 12; count++) begin
        data = '0;
        data[56 * 1 +: 56] = make_candidate(a, 8'hFF, random_flags());
        data[56 * 4 +: 56] = make_candidate(a ^ 24'd3, 8'hFF, random_flags());
        push_word(8'h12, data, 0);
      end
      wait_sent(5000);
      wait_quiet(80, 10000);
      if (phase_requests.exists(a[23:2]) && phase_requests[a[23:2]] > 1)
        rerequests += phase_requests[a[23:2]] - 1;
      drain(10000);
    end
    note($sformatf("miss: line requested again after its eviction %0d times in 4 trials", rerequests));

    // a cold line in every candidate, so new misses park while earlier ones replay
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      link_defaults();
      fill_latency = 8 + 10 * trial;
      fill_jitter = 4 * trial;
      fill_any_order = trial % 2 == 1;
      clear_requests();
      lines.delete();
      /* verilator unroll_disable */
      for (int count = 0; count < 40; count++) begin
        data = '0;
        /* verilator unroll_disable */
        for (int partition = 0; partition < 4; partition++) begin
          a = find_instance(partition, (2 * count + 5 * trial) % 128, count % 4, 0, 1200 + 97 * trial);
          lines.push_back(a[23:2]);
          data[56 * (2 * partition) +: 56] = make_candidate(a, meeting_mask(a), 8'h00);
          if (count % 5 != 4) begin
            b = find_instance(partition, (2 * count + 5 * trial + 1) % 128, (count + 1) % 4, 0, 1200 + 97 * trial);
            lines.push_back(b[23:2]);
          end else begin
            b = a;
          end
          data[56 * (2 * partition + 1) +: 56] = make_candidate(b, meeting_mask(b), 8'h00);
        end
        push_word(8'hFF, data, 0);
      end
      wait_sent(5000);
      wait_quiet(80, 20000);
      expect_requests(lines, $sformatf("cold line in every candidate, trial %0d", trial));
      drain(10000);
    end

    // places 0 to 24 wait on one line and place 25 on another, whose fill comes first. The replay
    // from place 25 keeps its place, and a new miss that parks beside it must not take it.
    /* verilator unroll_disable */
    for (int trial = 0; trial < 12; trial++) begin
      link_defaults();
      fill_latency = 1;
      clear_requests();
      lines.delete();
      /* verilator unroll_disable */
      for (int count = 0; count < 13; count++) begin
        data = '0;
        /* verilator unroll_disable */
        for (int partition = 0; partition < 4; partition++) begin
          a = find_instance(partition, (6 * trial) % 128, 1, 0, 5000 + 40 * trial);
          b = find_instance(partition, (6 * trial + 1) % 128, 2, 0, 5000 + 40 * trial);
          if (count == 0) begin
            lines.push_back(a[23:2]);
            lines.push_back(b[23:2]);
            withheld[a[23:2]] = 1'b1;
            withheld[b[23:2]] = 1'b1;
          end
          data[56 * (2 * partition) +: 56] = make_candidate(a, meeting_mask(a), 8'h00);
          data[56 * (2 * partition + 1) +: 56] = count < 12 ? make_candidate(a, meeting_mask(a), 8'h00)
                                                          : make_candidate(b, meeting_mask(b), 8'h00);
        end
        push_word(8'hFF, data, 0);
      end
      wait_sent(1000);
      cycles(40);

      // new misses from 8 cycles before the fill to 14 after it, two cycles later in each trial
      burst.delete();
      /* verilator unroll_disable */
      for (int count = 0; count < 4; count++) begin
        data = '0;
        /* verilator unroll_disable */
        for (int partition = 0; partition < 4; partition++) begin
          c = find_instance(partition, (6 * trial + 2 + count) % 128, count, 0, 5000 + 40 * trial);
          lines.push_back(c[23:2]);
          data[56 * (2 * partition) +: 56] = make_candidate(c, meeting_mask(c), 8'h00);
        end
        burst.push_back(data);
      end
      if (trial < 4) begin
        foreach (burst[index])
          push_word(8'h55, burst[index], 0);
        cycles(8 - 2 * trial);
      end
      /* verilator unroll_disable */
      for (int partition = 0; partition < 4; partition++)
        withheld.delete(lines[2 * partition + 1]);
      if (trial >= 4) begin
        cycles(2 * trial - 8);
        foreach (burst[index])
          push_word(8'h55, burst[index], 0);
      end
      wait_sent(1000);
      cycles(40);
      withheld.delete();
      wait_quiet(60, 5000);
      expect_requests(lines, $sformatf("replay from place 25, trial %0d", trial));
      drain(5000);
    end

    // random misses behind a jittery l1
    link_defaults();
    fill_latency = 20;
    fill_jitter = 30;
    credit_delay = 5;
    build_pool(24, 6, 3000);
    gen_mode = MODE_RANDOM;
    gen_density = 40;
    gen_left = 1500;
    drain(30000);
  endtask

  task automatic test_fill_order();
    logic [23:0] b;
    logic [23:0] c;
    logic [23:0] d;
    logic [23:0] e;
    logic [447:0] data;
    start_core();
    fill_latency = 20;
    run_cache_sequence("tests/cases/cache_sequence.hex");
    drain(5000);

    // lookups in flight while fills rewrite their set
    b = find_instance(0, 50, 0, 0, 10);
    c = find_instance(0, 50, 1, 2, 20);
    d = find_instance(0, 50, 2, 0, 30);
    e = find_instance(0, 50, 3, 2, 40);
    fill_latency = 8;
    /* verilator unroll_disable */
    for (int count = 0; count < 600; count++) begin
      data = '0;
      data[56 * (count % 4) +: 56] = make_candidate(count % 2 ? b : c, 8'(rand32()), random_flags());
      data[56 * (count % 4 + 4) +: 56] = make_candidate(count % 3 ? c : b, 8'(rand32()), random_flags());
      if (count % 50 == 25)
        data[56 * (count % 4 + 4) +: 56] = make_candidate(count % 100 == 25 ? d : e, 8'(rand32()), random_flags());
      push_word(8'h11 << (count % 4), data, 0);
    end
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++)
      inject_line.push_back(b[23:2]);
    drain(20000);

    // lines whose tags differ from a resident line's in exactly one bit, for each way and tag bit
    core_reset(RESET_CYCLES);
    wait_ready(READY_AFTER_RESET);
    link_defaults();
    near_tag_round(0);
    near_tag_round(1);
    near_tag_round(2);
    near_tag_round(3);
  endtask

  // sets 8 + k hold the base line in way 0, sets 24 + k hold it in way 1 behind a filler
  function automatic logic [21:0] near_tag_line(int partition, int bit_index, int way, int kind);
    logic [12:0] tag;
    tag = 13'h0B5A;
    if (kind == 1)
      tag ^= 13'd1 << bit_index;
    if (kind == 2)
      tag = ~tag;
    return {tag, 7'(8 + 16 * way + bit_index), 2'(partition)};
  endfunction

  // round 0 fills base and filler lines, 1 the near lines of way 0 and base lines of way 1,
  // 2 the near lines of way 1, and round 3 expects every base and near line to hit
  task automatic near_tag_round(int round);
    logic [21:0] sent[$];
    logic [21:0] wanted[$];
    logic [21:0] line;
    clear_requests();
    /* verilator unroll_disable */
    for (int partition = 0; partition < 4; partition++)
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        sent.delete();
        case (round)
          0: begin
            sent.push_back(near_tag_line(partition, bit_index, 0, 0));
            sent.push_back(near_tag_line(partition, bit_index, 1, 2));
          end
          1: begin
            sent.push_back(near_tag_line(partition, bit_index, 0, 1));
            sent.push_back(near_tag_line(partition, bit_index, 1, 0));
          end
          2: sent.push_back(near_tag_line(partition, bit_index, 1, 1));
          default: begin
            for (int way = 0; way < 2; way++)
              for (int kind = 0; kind < 2; kind++)
                sent.push_back(near_tag_line(partition, bit_index, way, kind));
          end
        endcase
        foreach (sent[index]) begin
          line = sent[index];
          send_one({line, 2'(bit_index % 4)}, 8'hFF, 8'h00, (bit_index + index) % 8);
          if (round < 3)
            wanted.push_back(line);
        end
      end
    wait_sent(5000);
    wait_quiet(60, 10000);
    expect_requests(wanted, $sformatf("near tags round %0d", round));
    drain(5000);
  endtask

  task automatic test_batch_stall();
    logic [21:0] lines[$];
    build_pool(12, 12, 500);
    start_core();
    gen_mode = MODE_RANDOM;
    gen_density = 90;
    gen_left = 3500;
    cycles(600);
    ready_mode = READY_LOW;
    ready_low_count = 0;
    cycles(2000);
    if (s_cand_ready)
      fail("cand_ready is still high after batch_ready has been low for 2000 cycles");
    note($sformatf("batch_ready low for 2000 cycles: cand_ready low in %0d of them", ready_low_count));
    ready_mode = READY_ALWAYS;
    drain(30000);

    // a new instance in every candidate
    /* verilator unroll_disable */
    for (int part = 0; part < 4; part++) begin
      stream_instance[part].delete();
      stream_cursor[part] = 0;
      /* verilator unroll_disable */
      for (int count = 0; count < 64; count++)
        for (int index = 0; index < 4; index++)
          stream_instance[part].push_back(make_instance(700 + count, (count * 2 + part) % 128, part, index));
    end
    /* verilator unroll_disable */
    for (int part = 0; part < 4; part++)
      for (int count = 0; count < 64; count++)
        lines.push_back(stream_instance[part][4 * count][23:2]);
    fill_latency = 10;
    credit_delay = 1;
    warm_lines(lines);
    // one batch a survivor, so the batch port sets the pace
    gen_mode = MODE_NEW_INSTANCE;
    gen_left = 300;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    cycles(800);
    ready_mode = READY_LOW;
    cycles(300);
    ready_mode = READY_ALWAYS;
    drain(30000);

    test_readout();
    test_readout_reuse();
    test_readout_stall();
    test_rout();
    test_readout_rank();
  endtask

  // full batches that close on one edge in each group, slots 2g and 2g + 1 feeding group g.
  // The rays start from one number in every burst, so each batch's beats repeat exactly.
  task automatic readout_burst(logic [23:0] instances[8], int words);
    logic [447:0] data;
    next_ray = 16'hB000;
    clear_batches();
    beat_edges.delete();
    beat_words.delete();
    stall_count = -1;
    beat_log_on = 1'b1;
    /* verilator unroll_disable */
    for (int count = 0; count < words; count++) begin
      data = '0;
      for (int slot = 0; slot < 8; slot++)
        data[56 * slot +: 56] = make_candidate(instances[slot], meeting_mask(instances[slot]), 8'h00);
      push_word(8'hFF, data, 0);
    end
    wait_sent(1000);
    wait_quiet(30, 2000);
    beat_log_on = 1'b0;
    if (outstanding != 0)
      fail($sformatf("readout: %0d survivors of the burst never leave", outstanding));
    if (batch_sizes.size() != words / 4 || beat_edges.size() != words / 2)
      fail($sformatf("readout: %0d batches in %0d beats, expected %0d full batches", batch_sizes.size(),
                     beat_edges.size(), words / 4));
    foreach (batch_sizes[index])
      if (batch_sizes[index] != 32)
        fail($sformatf("readout: a batch of instance %06h leaves with %0d entries", batch_instances[index],
                       batch_sizes[index]));
  endtask

  task automatic test_readout();
    logic [23:0] instances[8];
    logic [21:0] lines[$];
    logic [271:0] reference[logic [24:0]];
    logic [296:0] word;
    int batches;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    for (int group = 0; group < 4; group++)
      lines.push_back(find_line(group, 120 + group, 0, 2500 + 61 * group));
    warm_lines(lines);

    // with batch_ready high, one batch a group and then two, each beat on the edge after the one before
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      for (int group = 0; group < 4; group++) begin
        instances[2 * group] = {lines[group], 2'd0};
        instances[2 * group + 1] = {lines[group], 2'(pass)};
      end
      readout_burst(instances, 16 * (pass + 1));
      for (int index = 1; index < beat_edges.size(); index++)
        if (beat_edges[index] != beat_edges[index - 1] + 1)
          fail($sformatf("readout, %0d batches a group: beat %0d of the burst leaves %0d cycles after beat %0d",
                         pass + 1, index, beat_edges[index] - beat_edges[index - 1], index - 1));
    end

    // the same eight batches with batch_ready dropped at each beat of the burst
    // A one-cycle drop already fills the skid entry, because the next beat follows at once, and a
    // three-cycle drop also stops the read pipeline.
    reference.delete();
    foreach (beat_words[index])
      reference[beat_words[index][296:272]] = beat_words[index][271:0];
    batches = beat_words.size() / 2;
    ready_mode = READY_SCRIPT;
    /* verilator unroll_disable */
    for (int length = 1; length <= 3; length += 2)
      for (int offset = 0; offset < 2 * batches; offset++) begin
        stall_offset = offset;
        stall_length = length;
        readout_burst(instances, 32);
        foreach (beat_words[index]) begin
          word = beat_words[index];
          if (!reference.exists(word[296:272]) || reference[word[296:272]] != word[271:0])
            fail($sformatf("readout, batch_ready low for %0d cycles from beat %0d: beat %0d of instance %06h differs from its burst without stalls",
                           length, offset, int'(word[296]), word[295:272]));
        end
      end
    ready_mode = READY_ALWAYS;
    drain(5000);
  endtask

  // helpers of the readout tests
  task automatic start_beat_log();
    clear_batches();
    beat_edges.delete();
    beat_words.delete();
    beat_log_on = 1'b1;
  endtask

  // the beats of a batch that closed full, with every column in arrival order, so ray numbers
  // rise from entry 0 of a column to entry 15
  function automatic void check_full_batch(logic [296:0] first, logic [296:0] second, string what);
    logic [296:0] word;
    logic [15:0] ray;
    logic [15:0] previous;
    int position;
    if (first[296] || !second[296] || first[295:272] != second[295:272]) begin
      fail($sformatf("%s: beats %06h (last %0d) and %06h (last %0d) are not the two beats of one batch", what,
                     first[295:272], int'(first[296]), second[295:272], int'(second[296])));
      return;
    end
    if (first[271:256] != 16'hFFFF || second[271:256] != 16'hFFFF)
      fail($sformatf("%s: full batch of instance %06h has masks %04h and %04h", what, first[295:272],
                     first[271:256], second[271:256]));
    for (int column = 0; column < 2; column++)
      for (int entry = 0; entry < 16; entry++) begin
        word = entry < 8 ? first : second;
        position = entry % 8 + 8 * column;
        ray = word[16 * position +: 16];
        if (entry > 0 && ray <= previous)
          fail($sformatf("%s: column %0d of instance %06h holds ray %04h at entry %0d after %04h", what, column,
                         first[295:272], ray, entry, previous));
        previous = ray;
      end
  endfunction

  // two candidates of every instance in each of 16 words, so each batch fills on one edge
  task automatic fill_together(logic [23:0] instances[$], output longint unsigned write_edge);
    logic [447:0] data;
    logic [7:0] valid;
    /* verilator unroll_disable */
    for (int count = 0; count < 16; count++) begin
      data = '0;
      valid = 8'd0;
      foreach (instances[index])
        for (int copy = 0; copy < 2; copy++) begin
          data[56 * (2 * index + copy) +: 56] = make_candidate(instances[index], meeting_mask(instances[index]), 8'h00);
          valid[2 * index + copy] = 1'b1;
        end
      push_word(valid, data, 0);
    end
    wait_sent(1000);

    // the ports do not show the bank write, so it is taken from the hit's write latency
    write_edge = last_accept_edge + HIT_WRITE_EDGES;
  endtask

  task automatic wait_beats(int count, int limit, string what);
    int waited;
    waited = 0;
    while (beat_edges.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles(8);
    beat_log_on = 1'b0;
    if (beat_edges.size() != count)
      fail($sformatf("%s: %0d beats, expected %0d", what, beat_edges.size(), count));
  endtask

  task automatic wait_empty(int limit, string what);
    int waited;
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding > 0)
      fail($sformatf("%s: %0d survivors never leave", what, outstanding));
    wait_quiet(10, limit);
  endtask

  // a full batch is read out while a seventeenth instance of its group waits for a slot. The
  // first-row read frees the slot and hands it to that instance, whose batch then fills while
  // beat 1 is still to leave.
  task automatic test_readout_reuse();
    logic [21:0] lines[$];
    logic [23:0] members[$];
    logic [447:0] data;
    logic [7:0] valid;
    logic [23:0] instance_id;
    int slot;
    int waited;
    string what;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    set_age_limit(0);
    for (int count = 0; count < 5; count++)
      lines.push_back(find_line(1, 64 + 3 * count, 0, 3100 + 23 * count));
    warm_lines(lines);
    foreach (lines[line_index])
      for (int index = 0; index < 4; index++)
        members.push_back({lines[line_index], 2'(index)});

    /* verilator unroll_disable */
    for (int length = 0; length <= 8; length++) begin
      what = $sformatf("readout reuse, batch_ready low for %0d cycles from beat 0", length);
      next_ray = 16'h2000;
      start_beat_log();
      stall_count = -1;
      stall_offset = 0;
      stall_length = length;
      ready_mode = READY_SCRIPT;

      // the full batch opens first, so it is the group's oldest
      data = '0;
      for (int copy = 0; copy < 2; copy++)
        data[56 * copy +: 56] = make_candidate(members[0], meeting_mask(members[0]), 8'h00);
      push_word(8'h03, data, 0);

      // fifteen more open batches take the group's other slots
      data = '0;
      valid = 8'd0;
      for (int index = 1; index < 16; index++) begin
        slot = (index - 1) % 8;
        data[56 * slot +: 56] = make_candidate(members[index], meeting_mask(members[index]), 8'h00);
        valid[slot] = 1'b1;
        if (slot == 7 || index == 15) begin
          push_word(valid, data, 0);
          data = '0;
          valid = 8'd0;
        end
      end

      // the rest of the full batch, then 24 survivors of the waiting instance
      for (int count = 0; count < 27; count++) begin
        instance_id = members[count < 15 ? 0 : 16];
        data = '0;
        for (int copy = 0; copy < 2; copy++)
          data[56 * copy +: 56] = make_candidate(instance_id, meeting_mask(instance_id), 8'h00);
        push_word(8'h03, data, 0);
      end
      wait_sent(2000);
      waited = 0;
      while (beat_edges.size() < 2 && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      cycles(30);
      beat_log_on = 1'b0;
      ready_mode = READY_ALWAYS;

      if (beat_words.size() < 2) begin
        fail($sformatf("%s: the full batch does not leave", what));
      end else begin
        if (beat_words[0][295:272] != members[0])
          fail($sformatf("%s: instance %06h leaves first instead of the full batch %06h", what,
                         beat_words[0][295:272], members[0]));
        check_full_batch(beat_words[0], beat_words[1], what);
      end

      // the other batches are open, with the age limit off, until the flush
      for (int index = 2; index < beat_words.size(); index++)
        if (!beat_words[index][296])
          fail($sformatf("%s: instance %06h closes before the flush, with no survivor of its group left without a slot",
                         what, beat_words[index][295:272]));

      flush();
      wait_empty(3000, what);
      if (batch_sizes.size() != 17)
        fail($sformatf("%s: %0d batches, expected 17", what, batch_sizes.size()));
      foreach (batch_instances[index])
        if (batch_instances[index] == members[16] && batch_sizes[index] != 24)
          fail($sformatf("%s: the waiting instance's batch holds %0d entries, expected 24", what, batch_sizes[index]));
    end
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  // one full batch in each group, closing on one edge, with batch_ready low from each edge of
  // the four readouts
  task automatic test_readout_stall();
    logic [21:0] lines[$];
    logic [23:0] instances[$];
    logic [271:0] reference[logic [24:0]];
    logic [296:0] word;
    bit seen[logic [23:0]];
    longint unsigned write_edge;
    string what;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    for (int group = 0; group < 4; group++) begin
      lines.push_back(find_line(group, 100 + 2 * group, 0, 3300 + 41 * group));
      instances.push_back({lines[group], 2'd2});
    end
    warm_lines(lines);

    // the first pass, without a stall, gives the reference beats
    reference.delete();
    /* verilator unroll_disable */
    for (int length = 0; length <= 8; length++)
      for (int offset = 0; offset <= (length == 0 ? 0 : 12); offset++) begin
        what = $sformatf("readout stall, batch_ready low for %0d cycles from edge W+%0d", length, offset + 1);
        next_ray = 16'h3000;
        start_beat_log();
        fill_together(instances, write_edge);
        stall_from = write_edge + 1 + longint'(offset);
        stall_length = length;
        ready_mode = READY_WINDOW;
        wait_beats(8, 300, what);
        ready_mode = READY_ALWAYS;
        if (outstanding != 0)
          fail($sformatf("%s: %0d survivors never leave", what, outstanding));
        if (beat_words.size() != 8)
          continue;

        seen.delete();
        for (int batch = 0; batch < 4; batch++) begin
          check_full_batch(beat_words[2 * batch], beat_words[2 * batch + 1], what);
          if (seen.exists(beat_words[2 * batch][295:272]))
            fail($sformatf("%s: instance %06h leaves twice", what, beat_words[2 * batch][295:272]));
          seen[beat_words[2 * batch][295:272]] = 1'b1;
        end
        foreach (beat_words[index]) begin
          word = beat_words[index];
          if (length == 0)
            reference[word[296:272]] = word[271:0];
          else if (!reference.exists(word[296:272]) || reference[word[296:272]] != word[271:0])
            fail($sformatf("%s: beat %0d of instance %06h differs from the pass without a stall", what,
                           int'(word[296]), word[295:272]));
        end
      end
  endtask

  // R_OUT of a batch that fills in an idle block, then of two batches that fill on one edge
  task automatic test_rout();
    logic [21:0] lines[$];
    logic [23:0] instances[$];
    logic [23:0] chosen[$];
    longint unsigned write_edge;
    string what;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    for (int group = 0; group < 4; group++) begin
      lines.push_back(find_line(group, 110 + 2 * group, 0, 3500 + 53 * group));
      instances.push_back({lines[group], 2'd3});
    end
    warm_lines(lines);

    /* verilator unroll_disable */
    for (int group = 0; group < 4; group++) begin
      what = $sformatf("rout, one batch of group %0d", group);
      wait_quiet(20, 2000);
      start_beat_log();
      chosen.delete();
      chosen.push_back(instances[group]);
      fill_together(chosen, write_edge);
      wait_beats(2, 100, what);
      if (beat_edges.size() == 2 && (beat_edges[0] != write_edge + R_OUT || beat_edges[1] != write_edge + R_OUT + 1))
        fail($sformatf("%s: beats valid after edges W+%0d and W+%0d, expected W+%0d and W+%0d", what,
                       beat_edges[0] - write_edge, beat_edges[1] - write_edge, R_OUT, R_OUT + 1));
    end

    // the second readout starts two cycles after the first
    /* verilator unroll_disable */
    for (int group = 0; group < 4; group++) begin
      what = $sformatf("rout, batches of groups %0d and %0d", group, (group + 1) % 4);
      wait_quiet(20, 2000);
      start_beat_log();
      chosen.delete();
      chosen.push_back(instances[group]);
      chosen.push_back(instances[(group + 1) % 4]);
      fill_together(chosen, write_edge);
      wait_beats(4, 100, what);
      if (beat_edges.size() != 4)
        continue;
      if (beat_edges[0] != write_edge + R_OUT || beat_edges[1] != write_edge + R_OUT + 1)
        fail($sformatf("%s: first batch's beats valid after edges W+%0d and W+%0d, expected W+%0d and W+%0d", what,
                       beat_edges[0] - write_edge, beat_edges[1] - write_edge, R_OUT, R_OUT + 1));
      if (beat_edges[2] < write_edge + R_OUT + 2)
        fail($sformatf("%s: second batch's beat 0 valid after edge W+%0d, before W+%0d", what,
                       beat_edges[2] - write_edge, R_OUT + 2));
      if (beat_edges[2] != beat_edges[1] + 1 || beat_edges[3] != beat_edges[2] + 1)
        fail($sformatf("%s: beats valid after edges W+%0d, W+%0d, W+%0d and W+%0d, not one a cycle", what,
                       beat_edges[0] - write_edge, beat_edges[1] - write_edge, beat_edges[2] - write_edge,
                       beat_edges[3] - write_edge));
    end
  endtask

  // group 0 holds three closed batches and three parked survivors, group 1 and group 2 one closed
  // batch each, all behind a stall. Each readout of group 0 frees a slot for one parked survivor
  // and leaves the next short of a slot, so group 0 ranks first at each of its starts. It may
  // start only every four cycles, so the others fill the cycles between its starts.
  task automatic test_readout_rank();
    logic [21:0] lines[$];
    logic [23:0] members[$];
    logic [23:0] chosen[$];
    logic [23:0] stalled_id;
    logic [23:0] other_id;
    logic [23:0] third_id;
    logic [447:0] data;
    logic [7:0] valid;
    longint unsigned write_edge;
    int entry;
    int slot;
    int group;
    string what;
    what = "readout rank";
    start_core();
    link_defaults();
    set_age_limit(0);
    for (int count = 0; count < 5; count++)
      lines.push_back(find_line(0, 70 + 3 * count, 0, 3700 + 19 * count));
    lines.push_back(find_line(1, 72, 0, 3800));
    lines.push_back(find_line(2, 74, 0, 3900));
    warm_lines(lines);
    for (int line_index = 0; line_index < 5; line_index++)
      for (int index = 0; index < 4; index++)
        members.push_back({lines[line_index], 2'(index)});
    stalled_id = {lines[5], 2'd0};
    other_id = {lines[5], 2'd1};
    third_id = {lines[6], 2'd0};

    // a full batch of group 1 whose beats hold the output register and the skid entry
    next_ray = 16'h4000;
    start_beat_log();
    ready_mode = READY_LOW;
    chosen.push_back(stalled_id);
    fill_together(chosen, write_edge);
    cycles(20);
    if (!s_batch_valid)
      fail($sformatf("%s: no beat of the stalled batch", what));

    // sixteen open batches in group 0, the three to be filled first
    data = '0;
    valid = 8'd0;
    for (int index = 0; index < 16; index++) begin
      slot = index % 8;
      data[56 * slot +: 56] = make_candidate(members[index], meeting_mask(members[index]), 8'h00);
      valid[slot] = 1'b1;
      if (slot == 7 || index == 15) begin
        push_word(valid, data, 0);
        data = '0;
        valid = 8'd0;
      end
    end

    // the three filled, together with a full batch in each of groups 1 and 2
    /* verilator unroll_disable */
    for (int count = 0; count < 47; count++) begin
      data = '0;
      valid = 8'd0;
      for (int copy = 0; copy < 2; copy++) begin
        entry = 2 * count + copy;
        if (entry < 93) begin
          data[56 * copy +: 56] = make_candidate(members[entry / 31], meeting_mask(members[entry / 31]), 8'h00);
          valid[copy] = 1'b1;
        end
        if (count < 16) begin
          data[56 * (2 + copy) +: 56] = make_candidate(other_id, meeting_mask(other_id), 8'h00);
          data[56 * (4 + copy) +: 56] = make_candidate(third_id, meeting_mask(third_id), 8'h00);
          valid[2 + copy] = 1'b1;
          valid[4 + copy] = 1'b1;
        end
      end
      push_word(valid, data, 0);
    end
    wait_sent(2000);
    cycles(30);

    // three more instances of group 0 find every slot taken and park
    data = '0;
    for (int index = 16; index < 19; index++)
      data[56 * (index - 16) +: 56] = make_candidate(members[index], meeting_mask(members[index]), 8'h00);
    push_word(8'h07, data, 0);
    wait_sent(100);
    cycles(20);
    ready_mode = READY_ALWAYS;
    wait_beats(12, 300, what);

    // the stalled batch, then groups 0, 1 or 2, 0, 1 or 2 and 0 at one beat a cycle
    if (beat_words.size() == 12) begin
      if (beat_words[0][295:272] != stalled_id)
        fail($sformatf("%s: instance %06h leaves first instead of the stalled batch", what, beat_words[0][295:272]));
      check_full_batch(beat_words[0], beat_words[1], what);
      for (int batch = 0; batch < 5; batch++) begin
        check_full_batch(beat_words[2 + 2 * batch], beat_words[3 + 2 * batch], what);
        group = int'(beat_words[2 + 2 * batch][275:274]);
        if ((batch % 2 == 0) != (group == 0))
          fail($sformatf("%s: batch %0d after the stall is of group %0d", what, batch, group));
        if (beat_edges[2 + 2 * batch] != beat_edges[2] + 2 * batch)
          fail($sformatf("%s: batch %0d after the stall has beat 0 %0d cycles after the first batch's, expected %0d",
                         what, batch, beat_edges[2 + 2 * batch] - beat_edges[2], 2 * batch));
        if (beat_edges[3 + 2 * batch] != beat_edges[2 + 2 * batch] + 1)
          fail($sformatf("%s: batch %0d after the stall has its beats %0d cycles apart", what, batch,
                         beat_edges[3 + 2 * batch] - beat_edges[2 + 2 * batch]));
      end
      if (beat_words[4][295:272] == beat_words[8][295:272])
        fail($sformatf("%s: instance %06h leaves twice", what, beat_words[4][295:272]));
    end

    flush();
    wait_empty(3000, what);
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  task automatic test_columns();
    logic [23:0] instances[$];
    logic [21:0] lines[$];
    logic [447:0] data;
    logic [23:0] instance_id;
    int slot;
    int full;
    start_core();
    set_age_limit(0);

    // eight instances, each arriving every eighth cycle in one slot position
    /* verilator unroll_disable */
    for (int count = 0; count < 8; count++) begin
      instance_id = find_instance(1, 20 + count, count % 4, 0, 50 * count);
      instances.push_back(instance_id);
      lines.push_back(instance_id[23:2]);
    end
    warm_lines(lines);
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      clear_batches();
      /* verilator unroll_disable */
      for (int count = 0; count < 256; count++) begin
        slot = pass == 0 ? 5 : count % 8;
        data = rand32();
        data[56 * slot +: 56] = make_candidate(instances[count % 8], 8'hFF, 8'h00);
        push_word(8'd1 << slot, data, 0);
      end
      wait_sent(2000);
      wait_quiet(60, 5000);
      if (outstanding != 0)
        fail($sformatf("columns pass %0d: %0d survivors left in batches that should have closed full", pass, outstanding));
      foreach (batch_sizes[index])
        if (batch_sizes[index] != 32)
          fail($sformatf("columns pass %0d: a batch closes at %0d entries", pass, batch_sizes[index]));
      if (batch_sizes.size() != 8)
        fail($sformatf("columns pass %0d: %0d batches instead of 8", pass, batch_sizes.size()));
      drain(2000);
    end

    // sixty-four batches near full at once
    instances.delete();
    lines.delete();
    /* verilator unroll_disable */
    for (int group = 0; group < 4; group++)
      for (int count = 0; count < 4; count++) begin
        lines.push_back(find_line(group, 90 + count, 0, 900 + 31 * count));
        /* verilator unroll_disable */
        for (int index = 0; index < 4; index++)
          instances.push_back({lines[$], 2'(index)});
      end
    warm_lines(lines);
    clear_batches();
    /* verilator unroll_disable */
    for (int round = 0; round < 33; round++)
      for (int count = 0; count < 16; count++) begin
        data = '0;
        /* verilator unroll_disable */
        for (int group = 0; group < 4; group++) begin
          instance_id = instances[16 * group + (count + round) % 16];
          data[56 * (2 * group) +: 56] = make_candidate(instance_id, meeting_mask(instance_id), 8'h00);
          data[56 * (2 * group + 1) +: 56] = 56'(rand32());
        end
        push_word(8'h55, data, 0);
      end
    wait_sent(5000);
    wait_quiet(60, 5000);
    full = 0;
    foreach (batch_sizes[index])
      if (batch_sizes[index] == 32)
        full++;
    if (full != 64 || batch_sizes.size() != 64)
      fail($sformatf("near-full batches: %0d batches, %0d of them full, expected 64 full", batch_sizes.size(), full));
    if (outstanding != 64)
      fail($sformatf("near-full batches: %0d survivors left open, expected 64", outstanding));
    drain(5000);

    // survivors meeting their batch as it closes by age
    build_pool(2, 2, 4000);
    /* verilator unroll_disable */
    for (int limit = 1; limit <= 8; limit++) begin
      set_age_limit(limit);
      gen_mode = MODE_RANDOM;
      gen_density = 30 + 8 * limit;
      gen_left = 200;
      wait_sent(5000);
    end
    set_age_limit(256);
    drain(10000);
  endtask

  // batches in reused slots age from their own first survivor. With at most 16 instances a
  // group and no flush, only AGE_LIMIT can close a batch below 32 entries.
  task automatic test_aging();
    int limit;
    int used;
    int total;
    int partial;
    int late;
    logic [21:0] lines[$];
    logic [23:0] instances[$];
    logic [23:0] order[4][$];
    int sent[logic [23:0]];
    int taken[logic [23:0]];
    logic [23:0] instance_id;
    logic [447:0] data;
    longint unsigned last_edge;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    limit = 120;

    // four visible lines in each group
    /* verilator unroll_disable */
    for (int group = 0; group < 4; group++)
      for (int count = 0; count < 4; count++) begin
        lines.push_back(find_line(group, 100 + 5 * count, 0, 1700 + 53 * count + 11 * group));
        /* verilator unroll_disable */
        for (int index = 0; index < 4; index++)
          instances.push_back({lines[$], 2'(index)});
      end
    warm_lines(lines);
    set_age_limit(limit);

    // all 16 slots, all again in another order, six, then ten with one batch that fills
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      used = round == 2 ? 6 : round == 3 ? 10 : 16;
      sent.delete();
      taken.delete();
      clear_batches();
      /* verilator unroll_disable */
      for (int group = 0; group < 4; group++) begin
        order[group].delete();
        /* verilator unroll_disable */
        for (int count = 0; count < used; count++) begin
          instance_id = instances[16 * group + (count * 7 + round * 3) % 16];
          total = round == 3 && count == 0 ? 40 : 1 + (count + round) % 3;
          /* verilator unroll_disable */
          for (int ray = 0; ray < total; ray++)
            order[group].push_back(instance_id);
          sent[instance_id] = total;
        end
      end
      while (order[0].size() + order[1].size() + order[2].size() + order[3].size() > 0) begin
        data = '0;
        /* verilator unroll_disable */
        for (int group = 0; group < 4; group++)
          for (int slot = 2 * group; slot < 2 * group + 2; slot++)
            if (order[group].size() > 0) begin
              instance_id = order[group].pop_front();
              data[56 * slot +: 56] = make_candidate(instance_id, meeting_mask(instance_id), 8'h00);
            end
        push_word(8'hFF, data, 0);
      end
      wait_sent(2000);
      last_edge = last_accept_edge;
      cycles(limit + 300);
      wait_quiet(40, 5000);
      if (outstanding != 0)
        fail($sformatf("aging round %0d: %0d survivors still open %0d cycles after the last candidate", round,
                       outstanding, cycle - last_edge));

      partial = 0;
      foreach (batch_sizes[index]) begin
        instance_id = batch_instances[index];
        if (taken.exists(instance_id))
          taken[instance_id] = taken[instance_id] + batch_sizes[index];
        else
          taken[instance_id] = batch_sizes[index];
        if (batch_sizes[index] == 32)
          continue;
        partial++;
        if (batch_first_edges[index] < batch_oldest_edges[index] + longint'(limit))
          fail($sformatf("aging round %0d: batch of %0d entries of instance %06h leaves %0d cycles %s %0d",
                         round, batch_sizes[index], instance_id, batch_first_edges[index] - batch_oldest_edges[index],
                         "after its first candidate, AGE_LIMIT is", limit));
        // readouts start at most once every two cycles and once every four within a group, so
        // each earlier batch may delay this one by up to four
        late = limit + HIT_LATENCY_LIMIT + R_OUT + 16 + 4 * index;
        if (batch_first_edges[index] > last_edge + longint'(late))
          fail($sformatf("aging round %0d: batch of instance %06h leaves %0d cycles after the last candidate, AGE_LIMIT is %0d",
                         round, instance_id, batch_first_edges[index] - last_edge, limit));
      end
      foreach (sent[key])
        if (!taken.exists(key) || taken[key] != sent[key])
          fail($sformatf("aging round %0d: instance %06h sent %0d survivors, its batches hold %0d", round, key,
                         sent[key], taken.exists(key) ? taken[key] : 0));
      if (partial != 4 * used)
        fail($sformatf("aging round %0d: %0d batches close below 32 entries, expected one for each of %0d instances",
                       round, partial, 4 * used));
    end
    set_age_limit(AGE_LIMIT_RESET);
    drain(5000);
  endtask

  // A group holds 16 open batches of one entry when six new instances arrive. Each one needs
  // the slot of an evicted batch, and each later new instance evicts the oldest open batch, so
  // the port shows the batches in the order they opened.
  task automatic test_park_order();
    logic [21:0] lines[$];
    logic [23:0] members[$];
    logic [23:0] opened[$];
    int position[logic [23:0]];
    string labels[6];
    string seen;
    string what;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    set_age_limit(0);
    /* verilator unroll_disable */
    for (int count = 0; count < 10; count++)
      lines.push_back(find_line(1, 50 + 7 * count, 0, 5100 + 23 * count));
    warm_lines(lines);
    foreach (lines[index])
      for (int record_index = 0; record_index < 4; record_index++)
        members.push_back({lines[index], 2'(record_index)});
    labels = '{"X", "Y1", "Y2", "Y3", "Y4", "Y5"};

    /* verilator unroll_disable */
    for (int spacing = 1; spacing <= 9; spacing++) begin
      what = $sformatf("park order, new instances %0d cycles apart", spacing);
      clear_batches();

      // sixteen open batches, no slot free
      /* verilator unroll_disable */
      for (int index = 0; index < 16; index++) begin
        send_one(members[index], meeting_mask(members[index]), 8'h00, index % 8);
        repeat (3)
          push_word(8'd0, '0, 0);
      end
      wait_sent(500);
      cycles(40);

      // X, then Y1 to Y5
      /* verilator unroll_disable */
      for (int index = 16; index < 22; index++) begin
        send_one(members[index], meeting_mask(members[index]), 8'h00, index % 8);
        repeat (spacing - 1)
          push_word(8'd0, '0, 0);
      end

      // each further instance evicts the oldest open batch
      /* verilator unroll_disable */
      for (int index = 22; index < 38; index++) begin
        repeat (40)
          push_word(8'd0, '0, 0);
        send_one(members[index], meeting_mask(members[index]), 8'h00, index % 8);
      end
      wait_sent(2000);
      cycles(100);
      flush();
      wait_empty(2000, what);

      // batches leave in the order they opened
      opened = batch_instances;
      position.delete();
      foreach (opened[index])
        position[opened[index]] = index;
      seen = "";
      foreach (opened[index])
        for (int label = 0; label < 6; label++)
          if (opened[index] == members[16 + label])
            seen = {seen, " ", labels[label]};
      note($sformatf("%s: batches of X and Y1 to Y5 leave in order%s", what, seen));
      if (opened.size() != 38)
        fail($sformatf("%s: %0d batches leave, expected 38", what, opened.size()));
      foreach (batch_sizes[index])
        if (batch_sizes[index] != 1)
          fail($sformatf("%s: batch of instance %06h holds %0d entries", what, opened[index], batch_sizes[index]));
      if (seen != " X Y1 Y2 Y3 Y4 Y5")
        fail($sformatf("%s: X and Y1 to Y5 open their batches in order%s, expected X Y1 Y2 Y3 Y4 Y5", what, seen));
      /* verilator unroll_disable */
      for (int index = 1; index < 38; index++)
        if (position.exists(members[index - 1]) && position.exists(members[index])
            && position[members[index]] < position[members[index - 1]]) begin
          fail($sformatf("%s: instance %06h opens its batch before %06h, which was sent ahead of it", what,
                         members[index], members[index - 1]));
          break;
        end
    end
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  // all 16 instances of every group survive at seven in eight, from lines of one instance each
  task automatic test_rate(int mode, string what);
    logic [21:0] lines[$];
    logic [23:0] instance_id;
    longint unsigned worst;
    int worst_index;
    string counts;
    start_core();
    link_defaults();
    ready_mode = READY_ALWAYS;
    set_age_limit(AGE_LIMIT_RESET);
    /* verilator unroll_disable */
    for (int group = 0; group < 4; group++)
      for (int count = 0; count < 16; count++) begin
        instance_id = find_instance(group, 64 + count, count % 4, 0, 5300 + 41 * count + 13 * group);
        workload_instance[16 * group + count] = instance_id;
        lines.push_back(instance_id[23:2]);
      end
    warm_lines(lines);
    clear_requests();

    /* verilator unroll_disable */
    for (int trial = 0; trial < RATE_SEEDS; trial++) begin
      reseed(seed + trial, what);
      stream_word = 0;
      gen_mode = mode;
      gen_left = 100000;
      run_windows(RATE_WARM_CYCLES, RATE_WINDOWS, RATE_WINDOW_CYCLES);
      gen_left = 0;
      wait_sent(1000);

      worst = window_taken[0];
      worst_index = 0;
      counts = "";
      foreach (window_taken[index]) begin
        if (window_taken[index] < worst) begin
          worst = window_taken[index];
          worst_index = index;
        end
        counts = {counts, $sformatf(" %0d", window_taken[index])};
      end
      note($sformatf("%s, seed %0d: windows of %0d cycles take%s candidates, cand_ready low in %0d cycles", what,
                     seed + trial, RATE_WINDOW_CYCLES, counts, window_ready_low));
      if (worst < 8 * RATE_WINDOW_CYCLES)
        fail($sformatf("%s, seed %0d: window %0d takes %0d candidates in %0d cycles, fewer than %0d", what, seed + trial,
                       worst_index, worst, RATE_WINDOW_CYCLES, 8 * RATE_WINDOW_CYCLES));
      flush();
      drain(5000);
    end
    if (phase_request_total != 0)
      fail($sformatf("%s: %0d l1 requests after warm-up, all candidates should hit", what, phase_request_total));
    set_age_limit(AGE_LIMIT_RESET);
  endtask

  task automatic test_l1_credit();
    logic [21:0] lines[$];
    start_core();
    build_pool(20, 10, 6000);

    // request credits withheld, then fills held back until the l1 runs out of fill credits
    hold_credits = 1'b1;
    gen_mode = MODE_RANDOM;
    gen_density = 50;
    gen_left = 1200;
    cycles(1500);
    hold_fills = 1'b1;
    hold_credits = 1'b0;
    cycles(400);
    hold_fills = 1'b0;
    fill_gap = 20;
    fill_latency = 150;
    cycles(1500);
    link_defaults();
    drain(30000);

    // core resets with four fills in flight and no request credit left
    /* verilator unroll_disable */
    for (int trial = 0; trial < 3; trial++) begin
      hold_credits = 1'b1;
      hold_fills = 1'b1;
      fill_latency = 1;
      build_pool(8, 8, 6100 + 50 * trial);
      gen_mode = MODE_RANDOM;
      gen_density = 60;
      gen_left = 100;
      cycles(300);
      if (pending_line.size() != REQ_CREDITS)
        fail($sformatf("reset trial %0d: %0d requests outstanding, expected %0d", trial, pending_line.size(), REQ_CREDITS));
      gen_left = 0;
      hold_fills = 1'b0;
      cycles(4);
      core_reset(RESET_CYCLES);
      link_defaults();
      wait_ready(400);
      build_pool(16, 16, 6400 + 50 * trial);
      clear_requests();
      gen_mode = MODE_RANDOM;
      gen_density = 50;
      gen_left = 300;
      drain(20000);
      if (phase_request_total < 16)
        fail($sformatf("reset trial %0d: only %0d misses after the reset", trial, phase_request_total));
    end
  endtask

  // polls STATUS until BIST_DONE, checking that cand_ready stays low meanwhile
  task automatic wait_bist(longint unsigned command_cycle, output logic [31:0] status);
    int polls;
    bit busy_seen;
    bit ready_before;
    bit init_done_seen;
    busy_seen = 1'b0;
    init_done_seen = 1'b0;
    polls = 0;
    status = '0;
    while (polls < 1000) begin
      // cand_ready is sampled well before the status read, which lags the core by its synchronizers
      ready_before = s_cand_ready && cycle > command_cycle + 200;
      repeat (20) @(posedge apb_clk);
      apb_status(status);
      if (status[1])
        busy_seen = 1'b1;
      if (status[2])
        break;
      if (ready_before)
        fail("cand_ready is high while BIST runs");
      if (status[0] && !init_done_seen)
        fail($sformatf("STATUS.INIT_DONE reads 1 while BIST runs, %0d cycles after the command", cycle - command_cycle));
      init_done_seen |= status[0];
      polls++;
    end
    if (!status[2])
      fail("BIST_DONE never reads 1");
    if (!busy_seen)
      fail("BIST_BUSY never reads 1 while BIST runs");
    note($sformatf("BIST took about %0d core cycles", cycle - command_cycle));
  endtask

  // the first rise of cand_ready once a BIST has begun marks its end
  task automatic watch_release();
    release_after = cycle + 200;
    release_edge = 0;
  endtask

  task automatic check_bist_length(longint unsigned command_cycle, string what);
    if (release_edge == 0)
      fail($sformatf("%s: cand_ready never rises after the BIST", what));
    else if (release_edge < command_cycle + longint'(BIST_MIN_CYCLES))
      fail($sformatf("%s: cand_ready rises %0d cycles after the BIST command, a full march takes at least %0d",
                     what, release_edge - command_cycle, BIST_MIN_CYCLES));
    else
      note($sformatf("%s: cand_ready released %0d cycles after the command", what, release_edge - command_cycle));
  endtask

  task automatic bist_and_wait(output logic [31:0] status);
    longint unsigned command_cycle;
    apb_write(ADDR_CTRL, 32'h2);
    command_cycle = cycle;
    wait_bist(command_cycle, status);
  endtask

  // one survivor of a warm line; its batch must leave by age, and not before
  task automatic check_age_close(int limit, string what);
    longint unsigned start_edge;
    clear_batches();
    send_one(age_instance, 8'hFF, 8'h00, 3);
    wait_sent(200);
    start_edge = last_accept_edge;
    cycles(limit + 60);
    if (batch_sizes.size() != 1)
      fail($sformatf("%s: %0d batches close by age %0d", what, batch_sizes.size(), limit));
    else if (batch_first_edges[0] < start_edge + longint'(limit)
             || batch_first_edges[0] > start_edge + longint'(limit) + HIT_LATENCY_LIMIT + R_OUT + 16)
      fail($sformatf("%s: the batch leaves %0d cycles after its candidate with AGE_LIMIT %0d", what,
                     batch_first_edges[0] - start_edge, limit));
  endtask

  // an AGE_LIMIT write below the age of an open batch closes it after the same delay,
  // whichever way the write turns the register's toggle
  task automatic check_age_load_delay();
    int delay;
    int shortest;
    int longest;
    shortest = 1 << 30;
    longest = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 8; trial++) begin
      // three writes a trial, so the measured write turns the toggle up and down in turn
      apb_write(ADDR_AGE_LIMIT, 32'd0);
      apb_write(ADDR_AGE_LIMIT, 32'd0);
      cycles(40);
      clear_batches();
      send_one(age_instance, 8'hFF, 8'h00, 3);
      wait_sent(200);
      cycles(150 + 7 * trial);
      if (batch_sizes.size() != 0)
        fail("age load: a batch closes although AGE_LIMIT is 0");
      apb_write(ADDR_AGE_LIMIT, 32'd20);
      cycles(80);
      if (batch_sizes.size() != 1) begin
        fail($sformatf("age load trial %0d: %0d batches close after AGE_LIMIT drops below their age", trial,
                       batch_sizes.size()));
      end else begin
        delay = int'(batch_first_edges[0] - age_write_edge);
        shortest = delay < shortest ? delay : shortest;
        longest = delay > longest ? delay : longest;
      end
    end
    // the write's apb_clk edge falls anywhere within a clk cycle, so the delays may differ by one
    if (longest - shortest > 1)
      fail($sformatf("age load: a batch leaves %0d to %0d cycles after the AGE_LIMIT write", shortest, longest));
    note($sformatf("age load: batches leave %0d to %0d cycles after the AGE_LIMIT write", shortest, longest));
  endtask

  task automatic warm_age_instance();
    send_one(age_instance, 8'h00, 8'h00, 0);
    wait_sent(200);
    wait_quiet(40, 2000);
  endtask

  task automatic test_apb_bist();
    logic [31:0] value;
    logic [31:0] status;
    logic slverr;
    logic [11:0] unmapped[10];
    logic [23:0] instance_id;
    logic [21:0] lines[$];
    logic [447:0] data;
    int waited;
    longint unsigned command_cycle;
    start_core();

    // registers
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFF7);
    apb_write(ADDR_ID, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_write(ADDR_AGE_LIMIT, 32'hFFFF_FFFF);
    apb_expect(ADDR_AGE_LIMIT, 32'h0000_0FFF, 32'hFFFF_FFFF);
    apb_write(ADDR_AGE_LIMIT, 32'hA5A5_A5A5);
    apb_expect(ADDR_AGE_LIMIT, 32'h0000_05A5, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFF7);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h00B, 12'h00D};
    /* verilator unroll_disable */
    foreach (unmapped[index]) begin
      apb_transfer(APB_READ, unmapped[index], 32'd0, 0, value, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("no apb_pslverr on a read of unmapped %03h", unmapped[index]));
      if (value !== 32'd0)
        fail($sformatf("a read of unmapped %03h gives %08h, not 0", unmapped[index], value));
      apb_transfer(APB_WRITE, unmapped[index], 32'hFFFF_FFFF, 0, value, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("no apb_pslverr on a write of unmapped %03h", unmapped[index]));
    end
    apb_expect(ADDR_AGE_LIMIT, 32'h0000_05A5, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFF7);

    // no aging at 0, then FLUSH closes the batch
    instance_id = find_instance(0, 5, 2, 0, 77);
    set_age_limit(0);
    /* verilator unroll_disable */
    for (int count = 0; count < 5; count++)
      send_one(instance_id, 8'hFF, 8'h00, count);
    wait_sent(100);
    clear_batches();
    cycles(1500);
    if (batch_sizes.size() != 0 || outstanding != 5)
      fail("a batch closes although AGE_LIMIT is 0");
    flush();
    cycles(150);
    if (outstanding != 0)
      fail("FLUSH does not close the open batch");
    waited = 0;
    do begin
      apb_status(status);
      waited++;
    end while (status[4] && waited < 20);
    if (status[4])
      fail("CMD_PENDING stays set after FLUSH");

    // aging closes a batch at AGE_LIMIT
    age_instance = instance_id;
    set_age_limit(40);
    check_age_close(40, "age 40");
    set_age_limit(200);
    check_age_close(200, "age 200");
    set_age_limit(1);
    check_age_close(1, "age 1");
    check_age_load_delay();
    set_age_limit(256);

    // BIST of all 24 macros in mid-traffic, with apb accesses and commands while it runs
    build_pool(8, 8, 1500);
    gen_mode = MODE_RANDOM;
    gen_density = 50;
    gen_left = 400;
    cycles(200);
    apb_write(ADDR_CTRL, 32'h2);
    command_cycle = cycle;
    watch_release();
    fork
      wait_bist(command_cycle, status);
      begin
        cycles(300);
        probe_enable = 1'b1;
        apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        apb_write(ADDR_AGE_LIMIT, 32'd300);
        apb_expect(ADDR_AGE_LIMIT, 32'd300, 32'hFFFF_FFFF);
        apb_expect(ADDR_STATUS, 32'h2, 32'h3);
        apb_write(ADDR_CTRL, 32'h3);
        apb_write(ADDR_CTRL, 32'h2);
      end
    join
    probe_enable = 1'b0;
    check_bist_length(command_cycle, "BIST in mid-traffic");
    if (status[3])
      fail("STATUS.BIST_FAIL is set");
    apb_expect(ADDR_BIST_FAIL, 32'd0, 32'h00FF_FFFF);
    wait_ready(400);
    repeat (6) @(posedge apb_clk);
    apb_expect(ADDR_STATUS, 32'h5, 32'h1F);
    // the BIST commands written while it ran have no effect
    /* verilator unroll_disable */
    for (int poll = 0; poll < 6; poll++) begin
      repeat (20) @(posedge apb_clk);
      apb_expect(ADDR_STATUS, 32'h4, 32'h6);
    end
    drain(20000);

    // tags of all ones after BIST must not hit
    mirror_clear();
    clear_requests();
    lines.delete();
    /* verilator unroll_disable */
    for (int count = 0; count < 24; count++) begin
      instance_id = make_instance(8191, 3 * count + 1, count % 4, count % 4);
      lines.push_back(instance_id[23:2]);
      data = '0;
      data[56 * (count % 8) +: 56] = make_candidate(instance_id, 8'hFF, random_flags());
      push_word(8'd1 << (count % 8), data, 0);
    end
    wait_sent(1000);
    wait_quiet(60, 5000);
    expect_requests(lines, "tags of all ones after BIST");
    drain(5000);

    // a second BIST, with FLUSH and BIST merged in one write
    apb_write(ADDR_CTRL, 32'h3);
    command_cycle = cycle;
    watch_release();
    wait_bist(command_cycle, status);
    check_bist_length(command_cycle, "second BIST");
    wait_ready(400);
    drain(5000);

    // a third BIST right after the second, so no march starts from the state of the one before
    apb_write(ADDR_CTRL, 32'h2);
    command_cycle = cycle;
    watch_release();
    wait_bist(command_cycle, status);
    check_bist_length(command_cycle, "third BIST");
    wait_ready(400);
    test_survivor_bist();
  endtask

  // random traffic from a random start, with apb reads that must hold throughout
  task automatic background_apb(int count);
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      apb_expect(ADDR_AGE_LIMIT, age_limit_written, 32'hFFFF_FFFF);
    end
  endtask

  // the offered word and both link inputs in the first cycle after the reset ends
  task automatic reset_with_probes(int length);
    probe_enable = 1'b1;
    bogus_link = 1'b0;
    rst_hold = length;
    cycles(length - 1);
    bogus_link = 1'b1;
    cycles(2);
    cycles(INIT_CYCLES);
    probe_enable = 1'b0;
    if (!bist_after_reset) begin
      wait_ready(READY_AFTER_RESET);
      // the ignored link pulses must not have added a request credit
      hold_credits = 1'b1;
      cycles(150);
      hold_credits = 1'b0;
    end
  endtask

  task automatic stop_traffic();
    gen_left = 0;
    wait_sent(5000);
    wait_quiet(30, 20000);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    int waited;
    int cut;
    int carried;
    bit taken;
    longint unsigned command_cycle;
    build_pool(16, 8, 7000);
    age_instance = find_instance(1, 99, 3, 0, 4321);
    start_core();
    apb_write(ADDR_AGE_LIMIT, 32'd180);

    // mid-traffic, with apb running
    gen_mode = MODE_RANDOM;
    gen_density = 70;
    gen_left = 100000;
    randomize_link();
    cycles(700);
    fork
      background_apb(12);
      begin
        cycles(40);
        reset_with_probes(RESET_CYCLES);
      end
    join
    gen_left = 400;
    drain(20000);

    // the core takes AGE_LIMIT from the register after a reset
    link_defaults();
    set_age_limit(45);
    core_reset(RESET_CYCLES);
    wait_ready(READY_AFTER_RESET);
    warm_age_instance();
    check_age_close(45, "AGE_LIMIT after a core reset");

    // STATUS during a reset, and commands written during it run after it
    // the FLUSH is written while the BIST's handshake waits for the reset to end, so both must be carried out
    bist_after_reset = 1'b1;
    rst_hold = 200;
    cycles(40);
    apb_expect(ADDR_STATUS, 32'h0, 32'h1);
    apb_write(ADDR_CTRL, 32'h2);
    command_cycle = cycle;
    apb_write(ADDR_CTRL, 32'h1);
    if (rst_hold == 0)
      fail("the reset ended before the commands were written");
    wait (rst_hold == 0);
    wait_bist(command_cycle, status);
    bist_after_reset = 1'b0;
    wait_ready(400);

    // the reset edge swept across a BIST command on its way from apb to the core
    cut = 0;
    carried = 0;
    /* verilator unroll_disable */
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      ready_low_count = 0;
      apb_write(ADDR_CTRL, 32'h2);
      command_cycle = cycle;
      cycles(offset);
      taken = ready_low_count > 0;
      bist_after_reset = 1'b1;
      reset_with_probes(RESET_CYCLES);
      cycles(READY_AFTER_RESET - INIT_CYCLES + 4);
      if (!s_cand_ready) begin
        if (taken)
          fail($sformatf("a BIST taken %0d cycles before a core reset is carried out again after it", offset));
        wait_bist(command_cycle, status);
        carried++;
      end else begin
        if (offset == 0)
          fail("a BIST command written just before a core reset is lost");
        repeat (4) @(posedge apb_clk);
        apb_expect(ADDR_STATUS, 32'h1, 32'h17);
        cut++;
      end
      bist_after_reset = 1'b0;
      wait_ready(400);
    end
    note($sformatf("BIST command against a core reset: %0d carried out after it, %0d cut short", carried, cut));
    waited = 0;
    do begin
      apb_status(status);
      waited++;
    end while (status[4] && waited < 20);
    if (status[4])
      fail("CMD_PENDING stays set after the core resets");
    apb_expect(ADDR_AGE_LIMIT, 32'd45, 32'hFFFF_FFFF);
    gen_left = 300;
    drain(20000);
  endtask

  task automatic apb_reset_then_write(int length, logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    // a write in the first apb_clk cycle after the reset must either wait or take effect
    apb_transfer(APB_RESET_WRITE, ADDR_AGE_LIMIT, value, length, rdata, slverr);
    if (slverr)
      fail("apb_pslverr on the first write after the apb reset");
    age_limit_written = value;
    apb_expect(ADDR_AGE_LIMIT, value, 32'hFFFF_FFFF);
  endtask

  task automatic apb_reset(int length);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (length) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    age_limit_written = AGE_LIMIT_RESET;
  endtask

  task automatic test_reset_apb();
    logic [31:0] status;
    logic [31:0] value;
    logic slverr;
    int dropped;
    int completed;
    longint unsigned command_cycle;
    build_pool(16, 8, 7500);
    age_instance = find_instance(2, 98, 1, 0, 1234);
    start_core();

    // mid-traffic; the core must not notice
    gen_mode = MODE_RANDOM;
    gen_density = 70;
    gen_left = 100000;
    randomize_link();
    apb_write(ADDR_AGE_LIMIT, 32'd90);
    cycles(500);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge apb_clk);
    // an access while the apb side is in reset waits and completes after it
    fork
      apb_transfer(APB_WRITE, ADDR_AGE_LIMIT, 32'd77, 0, value, slverr);
      begin
        repeat (6) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    apb_expect(ADDR_AGE_LIMIT, 32'd77, 32'hFFFF_FFFF);
    apb_reset_then_write(APB_RESET_CYCLES, 32'd123);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h1, 32'h17);
    gen_left = 600;
    drain(20000);

    // after an apb reset the core ages batches at the reset value again
    link_defaults();
    warm_age_instance();
    set_age_limit(0);
    apb_reset(APB_RESET_CYCLES);
    repeat (2) @(negedge apb_clk);
    cycles(10);
    check_age_close(AGE_LIMIT_RESET, "AGE_LIMIT after an apb reset");

    // the apb reset swept across a BIST command that waits behind a flush
    dropped = 0;
    completed = 0;
    /* verilator unroll_disable */
    for (int offset = 0; offset < 10; offset++) begin
      ready_low_count = 0;
      flush();
      apb_write(ADDR_CTRL, 32'h2);
      command_cycle = cycle;
      repeat (offset) @(negedge apb_clk);
      apb_reset(APB_RESET_CYCLES);
      cycles(300);
      if (ready_low_count > 0) begin
        wait_bist(command_cycle, status);
        completed++;
      end else begin
        repeat (2) @(posedge apb_clk);
        apb_expect(ADDR_STATUS, 32'h1, 32'h13);
        dropped++;
      end
      wait_ready(400);
      apb_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, 32'hFFFF_FFFF);
    end
    note($sformatf("BIST command against an apb reset: %0d dropped, %0d run", dropped, completed));
    gen_left = 300;
    drain(20000);
  endtask

  // CTRL is written 3 while the core is in reset, so its acknowledge stays low while its request
  // synchronizer follows the apb side. An apb reset then clears the request, and the core's
  // first edge out of reset is swept in sixteenths of a clk period from an eighth of a period
  // before the apb edge that clears it to one period after it.
  task automatic test_command_reset();
    logic [31:0] status;
    realtime clear_ns;
    realtime assert_ns;
    realtime first_edge_ns;
    realtime measured;
    real offset;
    int taken;
    int dropped;
    int waited;
    longint unsigned command_cycle;
    string what;
    start_core();
    link_defaults();
    taken = 0;
    dropped = 0;
    /* verilator unroll_disable */
    for (int step = -2; step <= 16; step++) begin
      offset = period_ns * real'(step) / 16.0;
      what = $sformatf("command reset, first core edge %0.3f ns after the apb edge", offset);
      command_step = what;
      bist_after_reset = 1'b1;
      rst_hold = 1000000;
      cycles(RESET_CYCLES + 4);
      apb_write(ADDR_CTRL, 32'h3);
      command_cycle = cycle;
      repeat (2) @(posedge apb_clk);

      // the second apb edge of the reset clears the request
      // The stretch is set 1 ns after the falling edge, where the clock process has already read
      // its delay, so it moves that second edge and not the first.
      @(negedge apb_clk);
      #1.0;
      apb_rst_n = 1'b0;
      assert_ns = $realtime;
      clear_ns = $realtime + 14.0;
      first_edge_ns = last_clk_rise_ns + clk_step_ns * $ceil((clear_ns + offset - last_clk_rise_ns) / clk_step_ns);
      apb_shift_ns = first_edge_ns - offset - clear_ns;

      // rst_n rises at the falling clk edge before the two synchronizer edges
      fork
        begin
          repeat (APB_RESET_CYCLES) @(negedge apb_clk);
          apb_rst_n = 1'b1;
          age_limit_written = AGE_LIMIT_RESET;
        end
        begin
          #(first_edge_ns - 2.75 * clk_step_ns - $realtime);
          rst_hold = 0;
        end
      join
      if (hierarchy_known) begin
        measured = core_release_ns + clk_step_ns - request_fall_ns;
        if (request_fall_ns < assert_ns)
          fail($sformatf("%s: the apb reset finds no command request to clear", what));
        else if (measured < offset - 0.002 || measured > offset + 0.002)
          fail($sformatf("%s: the core's first edge comes %0.3f ns after the request falls", what, measured));
      end

      // the command is either run in full or dropped
      cycles(READY_AFTER_RESET + 20);
      if (s_cand_ready) begin
        repeat (4) @(posedge apb_clk);
        apb_expect(ADDR_STATUS, 32'h1, 32'h17);
        dropped++;
      end else begin
        wait_bist(command_cycle, status);
        taken++;
      end
      bist_after_reset = 1'b0;
      wait_ready(400);
      waited = 0;
      do begin
        apb_status(status);
        waited++;
      end while (status[4] && waited < 20);
      if (status[4])
        fail($sformatf("%s: CMD_PENDING stays set", what));
    end
    command_step = "";
    note($sformatf("command against an apb reset as the core leaves its own: %0d run, %0d dropped", taken, dropped));
  endtask

  task automatic test_reset_both();
    logic [31:0] status;
    build_pool(16, 8, 7900);
    start_core();
    gen_mode = MODE_RANDOM;
    gen_density = 60;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 24; trial++) begin
      randomize_link();
      ready_mode = trial % 3 == 0 ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 50;
      gen_left = 100000;
      cycles(100 + rand_below(200));
      if (trial % 2 == 0)
        flush();
      else
        apb_write(ADDR_AGE_LIMIT, 32'd50 + 32'(trial));
      cycles(3 * trial);
      fork
        reset_with_probes(RESET_CYCLES);
        apb_reset_then_write(APB_RESET_CYCLES, 32'd200 + 32'(trial));
      join
      ready_mode = READY_ALWAYS;
      repeat (4) @(posedge apb_clk);
      apb_expect(ADDR_STATUS, 32'h1, 32'h17);
    end
    gen_left = 200;
    drain(20000);
  endtask

  // test mode
  function automatic void model_clear();
    for (int p = 0; p < 4; p++) begin
      model_tags[p] = '0;
      model_data[p] = '0;
      model_data_known[p] = 1'b0;
    end
    model_record.delete();
  endfunction

  function automatic int model_way(int p, logic [12:0] tag);
    if (model_tags[p][14] && model_tags[p][13:1] == tag)
      return 0;
    if (model_tags[p][28] && model_tags[p][27:15] == tag)
      return 1;
    return -1;
  endfunction

  function automatic void model_fill(logic [21:0] line);
    int p;
    p = int'(line[1:0]);
    if (model_way(p, line[21:9]) >= 0)
      return;
    if (model_tags[p][0]) begin
      model_tags[p][28] = 1'b1;
      model_tags[p][27:15] = line[21:9];
    end else begin
      model_tags[p][14] = 1'b1;
      model_tags[p][13:1] = line[21:9];
    end
    model_tags[p][0] = !model_tags[p][0];
    model_data[p] = line_data(line);
    model_data_known[p] = 1'b1;
  endfunction

  // a hit takes its record from the model; a miss survives on its own record after its fill
  function automatic void model_word(logic [23:0] ids[8], logic [7:0] valid);
    logic [447:0] data;
    logic [55:0] word;
    logic [21:0] line;
    int p;
    bit known;
    data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (!valid[slot])
        continue;
      word = make_candidate(ids[slot], 8'hFF, 8'h00);
      data[56 * slot +: 56] = word;
      p = int'(ids[slot][3:2]);
      if (model_way(p, ids[slot][23:11]) >= 0) begin
        if (!model_data_known[p])
          fail($sformatf("test mode: the bench predicts a hit in partition %0d before any fill", p));
        model_record[{ids[slot], word[15:0]}] = model_data[p][16 * int'(ids[slot][1:0]) +: 16];
        continue;
      end
      line = ids[slot][23:2];
      known = 1'b0;
      foreach (step_misses[index]) begin
        known |= step_misses[index] == line;
        if (step_misses[index] != line && step_misses[index][1:0] == line[1:0])
          fail($sformatf("test mode: the bench sends two missing lines to partition %0d in one step", p));
      end
      if (!known)
        step_misses.push_back(line);
    end
    push_word(valid, data, 0);
  endfunction

  task automatic model_step(string what);
    foreach (step_misses[index])
      model_fill(step_misses[index]);
    wait_sent(2000);
    wait_quiet(80, 2000);
    expect_requests(step_misses, what);
    if (outstanding != 0)
      fail($sformatf("%s: %0d survivors never appear in a batch", what, outstanding));
    clear_requests();
    step_misses.delete();
  endtask

  function automatic int visible_index(logic [21:0] line);
    logic [15:0] rec;
    for (int index = 0; index < 4; index++) begin
      rec = record({line, 2'(index)});
      if (!rec[8] && rec[7:0] != 8'd0)
        return index;
    end
    return -1;
  endfunction

  function automatic int hidden_index(logic [21:0] line);
    logic [15:0] rec;
    for (int index = 0; index < 4; index++) begin
      rec = record({line, 2'(index)});
      if (rec[8])
        return index;
    end
    return -1;
  endfunction

  task automatic wait_ready_rise(output int edges);
    int waited;
    waited = 0;
    while (!(rst_n && s_cand_ready) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    edges = since_rise;
  endtask

  // test_mode changes only while the core reset is asserted through both paths
  task automatic reset_into_mode(logic mode, output int edges);
    rst_hold = RESET_CYCLES;
    wait (rst_low_count == RESET_GRACE + 1);
    @(negedge clk);
    test_mode = mode;
    bank_bypass = mode;
    model_clear();
    wait (rst_n);
    wait_ready_rise(edges);
  endtask

  task automatic test_bypass();
    logic [21:0] line_a[4];
    logic [21:0] line_e[4];
    logic [21:0] line_g[4];
    logic [21:0] line_h[4];
    logic [12:0] tag_a;
    logic [12:0] tag_e;
    logic [23:0] ids[8];
    int visible_a[4];
    int hidden_a[4];
    int visible_e[4];
    int visible_h[4];
    int start;
    int func_edges;
    int test_edges;
    logic [15:0] rec;
    logic [21:0] lines[$];

    // per partition: lines a, e and g in sets 10, 12 and 14, and h with a's tag in set 16
    for (int p = 0; p < 4; p++) begin
      line_a[p] = find_line(p, 10, 1, 500 + 40 * p);
      tag_a = line_a[p][21:9];
      visible_a[p] = visible_index(line_a[p]);
      hidden_a[p] = hidden_index(line_a[p]);
      start = 900 + 40 * p;
      do begin
        line_e[p] = find_line(p, 12, 1, start);
        start = int'(line_e[p][21:9]) + 1;
        rec = record({line_e[p], 2'(hidden_a[p])});
      end while (line_e[p][21:9] == tag_a || rec[8]);
      tag_e = line_e[p][21:9];
      visible_e[p] = visible_index(line_e[p]);
      start = 1300 + 40 * p;
      do begin
        line_g[p] = find_line(p, 14, 0, start);
        start = int'(line_g[p][21:9]) + 1;
      end while (line_g[p][21:9] == tag_a || line_g[p][21:9] == tag_e);
      start = 16;
      do begin
        line_h[p] = {tag_a, 7'(start), 2'(p)};
        start++;
      end while (visible_index(line_h[p]) < 0);
      visible_h[p] = visible_index(line_h[p]);
    end

    start_core();
    set_age_limit(24);
    link_defaults();
    reset_into_mode(1'b0, func_edges);
    reset_into_mode(1'b1, test_edges);
    note($sformatf("cand_ready rises %0d edges after rst_n in functional mode and %0d in test mode", func_edges, test_edges));
    if (test_edges + 2 != func_edges)
      fail($sformatf("test mode: cand_ready rises %0d edges after rst_n, %0d in functional mode; the reset should skip the synchronizer's two",
                     test_edges, func_edges));
    next_ray = 16'h1001;
    clear_requests();

    // both lanes miss on line a, then tags and data are the last row and line written
    for (int p = 0; p < 4; p++) begin
      ids[2 * p] = {line_a[p], 2'(visible_a[p])};
      ids[2 * p + 1] = {line_a[p], 2'(hidden_a[p])};
    end
    model_word(ids, 8'hFF);
    model_step("test mode, first miss");

    // a's tag hits in any set and reads line a
    for (int p = 0; p < 4; p++) begin
      ids[2 * p] = {line_a[p][21:9], 7'd50, 2'(p), 2'(visible_a[p])};
      ids[2 * p + 1] = {line_a[p][21:9], 7'd51, 2'(p), 2'(hidden_a[p])};
    end
    model_word(ids, 8'hFF);
    model_step("test mode, tag of line a in other sets");

    // e fills way 1, and then a's tag reads line e
    for (int p = 0; p < 4; p++)
      ids[2 * p] = {line_e[p], 2'(visible_e[p])};
    model_word(ids, 8'h55);
    model_step("test mode, line e");
    for (int p = 0; p < 4; p++) begin
      ids[2 * p] = {line_a[p][21:9], 7'd52, 2'(p), 2'(hidden_a[p])};
      ids[2 * p + 1] = {line_e[p][21:9], 7'd53, 2'(p), 2'(3 - visible_e[p])};
    end
    model_word(ids, 8'hFF);
    model_step("test mode, both ways read the last line");

    // g replaces way 0, way 1 then reads line g, and h with a's tag misses and replaces way 1
    // a hit's survivor is sent apart from a miss's, because a later write to its bank would
    // change what its readout sees
    for (int p = 0; p < 4; p++)
      ids[2 * p] = {line_g[p], 2'(p)};
    model_word(ids, 8'h55);
    model_step("test mode, line g");
    for (int p = 0; p < 4; p++)
      ids[2 * p + 1] = {line_e[p][21:9], 7'd55, 2'(p), 2'(3 - p)};
    model_word(ids, 8'hAA);
    model_step("test mode, way 1 after line g");
    for (int p = 0; p < 4; p++)
      ids[2 * p] = {line_h[p], 2'(visible_h[p])};
    model_word(ids, 8'h55);
    model_step("test mode, line h");

    // every record of the last line through both lanes, two batches to distinct banks a step
    for (int index = 0; index < 4; index++) begin
      for (int p = 0; p < 4; p++) begin
        ids[2 * p] = {line_g[p][21:9], 7'(60 + index), 2'(p), 2'(index + 2)};
        ids[2 * p + 1] = {line_a[p][21:9], 7'(64 + index), 2'(p), 2'(index)};
      end
      model_word(ids, 8'hFF);
      model_step($sformatf("test mode, record %0d of line h", index));
    end

    // batches of 2, 4, 6 and 8 entries end in lanes 0 to 3 of both banks
    for (int length = 1; length <= 4; length++) begin
      for (int p = 0; p < 4; p++) begin
        ids[2 * p] = {line_g[p][21:9], 7'(68 + length), 2'(p), 2'(visible_h[p])};
        ids[2 * p + 1] = ids[2 * p];
      end
      repeat (length)
        model_word(ids, 8'hFF);
      model_step($sformatf("test mode, batches of %0d entries", 2 * length));
    end

    // a core reset acts at the first edge, and tag initialization clears the bypass
    wait_ready(200);
    rst_hold = RESET_CYCLES;
    wait (rst_low_count == 1);
    if (!s_cand_ready)
      fail("test mode: cand_ready is low before the core reset");
    wait (rst_low_count == 2);
    if (s_cand_ready)
      fail("test mode: cand_ready is still high after the first edge of the core reset");
    model_clear();
    wait (rst_n);
    wait_ready(READY_AFTER_RESET);
    clear_requests();
    for (int p = 0; p < 4; p++)
      ids[2 * p] = {line_g[p][21:9], 7'd58, 2'(p), 2'(visible_h[p])};
    model_word(ids, 8'h55);
    model_step("test mode, after a core reset");

    // the apb reset also reaches its domain without the synchronizer
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #1;
    if (apb_pready !== 1'b0)
      fail("test mode: apb_pready is high while apb_rst_n is low");
    repeat (APB_RESET_CYCLES) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    #1;
    if (apb_pready !== 1'b1)
      fail("test mode: apb_pready is low after apb_rst_n rises");
    age_limit_written = AGE_LIMIT_RESET;
    apb_expect(ADDR_AGE_LIMIT, AGE_LIMIT_RESET, 32'hFFFF_FFFF);

    // back in functional mode the banks give their rows again
    reset_into_mode(1'b0, func_edges);
    clear_requests();
    for (int p = 0; p < 4; p++) begin
      lines.push_back(line_e[p]);
      for (int beat = 0; beat < 3; beat++)
        send_one({line_e[p], 2'(visible_e[p])}, 8'hFF, 8'h00, 2 * p);
    end
    wait_sent(2000);
    drain(5000);
    expect_requests(lines, "functional mode after test mode");
  endtask

  task automatic test_random();
    logic [63:0] vectors[0:4095];
    logic [447:0] data;
    logic [55:0] word;
    int slot;
    int mismatches;
    /* verilator unroll_disable */
    for (int index = 0; index < 4096; index++)
      vectors[index] = '0;
    $readmemh("tests/cases/cull_vectors.hex", vectors);
    start_core();

    // every flag combination from the model's table
    mismatches = 0;
    slot = 0;
    data = '0;
    /* verilator unroll_disable */
    for (int index = 0; index < 4096; index++) begin
      if (record(vectors[index][39:16]) != vectors[index][15:0]
          || survive(vectors[index][47:40], vectors[index][55:48], vectors[index][15:0]) != vectors[index][60])
        mismatches++;
      word = make_candidate(vectors[index][39:16], vectors[index][47:40], vectors[index][55:48]);
      data[56 * slot +: 56] = word;
      slot++;
      if (slot == 8) begin
        push_word(8'hFF, data, 0);
        slot = 0;
      end
    end
    if (mismatches != 0)
      fail($sformatf("%0d cull vectors disagree with the bench's rule or records", mismatches));
    if (vectors[4095] == '0)
      fail("cull vectors are missing");
    drain(20000);

    // mixed traffic
    build_pool(40, 10, 9000);
    gen_mode = MODE_RANDOM;
    /* verilator unroll_disable */
    for (int phase = 0; phase < 12; phase++) begin
      randomize_link();
      gen_density = 10 + rand_below(90);
      ready_mode = rand_below(3) == 0 ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 20 + rand_below(80);
      gen_left = 400;
      case (rand_below(4))
        0: apb_write(ADDR_AGE_LIMIT, 1 + rand_below(300));
        1: flush();
        2: apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
        default: hold_credits = 1'b1;
      endcase
      cycles(150);
      hold_credits = 1'b0;
      wait_sent(20000);
    end
    ready_mode = READY_ALWAYS;
    drain(30000);
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    realtime stretch;
    forever begin
      stretch = apb_shift_ns;
      apb_shift_ns = 0.0;
      #(5.0 + stretch);
      apb_clk = ~apb_clk;
    end
  end

  initial begin
    string names[$];
    int start;
    longint unsigned budget;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    reseed(seed, test_name);
    mirror_clear();
    /* verilator unroll_disable */
    for (int part = 0; part < 4; part++)
      stream_cursor[part] = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < 64; index++)
      workload_instance[index] = '0;
    $display("test %s, seed %0d, clk %0.5f ns", test_name, seed, period_ns);

    // apb out of reset first, then the core reset's own cycles
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES + 1) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    rst_hold = RESET_CYCLES;

    // a run may chain tests, separated by commas
    names.delete();
    start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    budget = 0;
    foreach (names[index]) begin
      case (names[index])
        "workload": begin budget += 40000; watchdog_cycles = budget; test_workload(); end
        "latency": begin budget += 40000; watchdog_cycles = budget; test_latency(); end
        "miss": begin budget += 150000; watchdog_cycles = budget; test_miss(); end
        "fill_order": begin budget += 100000; watchdog_cycles = budget; test_fill_order(); end
        "batch_stall": begin budget += 150000; watchdog_cycles = budget; test_batch_stall(); end
        "columns": begin budget += 150000; watchdog_cycles = budget; test_columns(); end
        "l1_credit": begin budget += 200000; watchdog_cycles = budget; test_l1_credit(); end
        "apb_bist": begin budget += 400000; watchdog_cycles = budget; test_apb_bist(); end
        "reset_core": begin budget += 200000; watchdog_cycles = budget; test_reset_core(); end
        "reset_apb": begin budget += 200000; watchdog_cycles = budget; test_reset_apb(); end
        "reset_both": begin budget += 200000; watchdog_cycles = budget; test_reset_both(); end
        "command_reset": begin budget += 100000; watchdog_cycles = budget; test_command_reset(); end
        "random": begin budget += 300000; watchdog_cycles = budget; test_random(); end
        "bypass": begin budget += 20000; watchdog_cycles = budget; test_bypass(); end
        "aging": begin budget += 20000; watchdog_cycles = budget; test_aging(); end
        "park_order": begin budget += 30000; watchdog_cycles = budget; test_park_order(); end
        "rate_stream_a": begin budget += 40000; watchdog_cycles = budget; test_rate(MODE_WORKLOAD, "rate stream A"); end
        "rate_stream_b": begin budget += 40000; watchdog_cycles = budget; test_rate(MODE_PAIRS, "rate stream B"); end
        "readout": begin budget += 20000; watchdog_cycles = budget; test_readout(); end
        "readout_reuse": begin budget += 20000; watchdog_cycles = budget; test_readout_reuse(); end
        "readout_stall": begin budget += 20000; watchdog_cycles = budget; test_readout_stall(); end
        "rout": begin budget += 20000; watchdog_cycles = budget; test_rout(); end
        "readout_rank": begin budget += 20000; watchdog_cycles = budget; test_readout_rank(); end
        "survivor_rate": begin budget += 20000; watchdog_cycles = budget; test_survivor_rate(); end
        "survivor_flush": begin budget += 20000; watchdog_cycles = budget; test_survivor_flush(); end
        "survivor_bist": begin budget += 40000; watchdog_cycles = budget; test_survivor_bist(); end
        default: fail($sformatf("unknown test %s", names[index]));
      endcase
    end
    finish_bench();
  end

endmodule
