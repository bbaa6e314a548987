module icf_partition #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [7:0]          cand_valid,
  input  logic [447:0]        cand_data,
  output logic [LANES-1:0]    cand_credit,

  output logic [LANES-1:0]    surv_valid,
  output logic [16*LANES-1:0] surv_ray,
  output logic [24*LANES-1:0] surv_instance,
  input  logic [LANES-1:0]    surv_credit,

  output logic                miss_valid,
  output logic [19:0]         miss_line,
  input  logic                miss_credit,

  input  logic                fill_valid,
  input  logic [19:0]         fill_line,
  input  logic [63:0]         fill_data,
  output logic                fill_credit,

  output logic                init_done,
  input  logic                bist_start,
  output logic                bist_done,
  output logic [3:0]          bist_fail,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  import icf_pkg::*;

  localparam int WIDTH = CAND_KEEP_BITS;
  localparam int TAKE_BITS = $clog2(LANES + 1);

  logic                     reset_n_q;
  logic [SLOTS-1:0]         cand_valid_q;
  logic [SLOTS*WIDTH-1:0]   cand_data_q;
  logic [LANES-1:0]         surv_credit_q;
  logic                     miss_credit_q;
  logic                     fill_valid_q;
  logic [19:0]              fill_line_q;
  logic [63:0]              fill_data_q;
  logic                     bist_start_q;
  logic [LANES-1:0]         cand_credit_q;

  logic [LANES-1:0]         queue_ready;
  logic [LANES*WIDTH-1:0]   queue_data;
  logic [TAKE_BITS-1:0]     queue_take;
  logic                     queue_empty;

  logic [LANES-1:0]         pick_valid;
  logic [LANES*5-1:0]       pick_slot;
  logic [LANES*WIDTH-1:0]   pick_data;
  logic [LANES-1:0]         pick_take;
  logic [5:0]               replay_free;
  logic                     replay_empty;

  logic [LANES-1:0]         issue_valid;
  logic [LANES-1:0]         issue_replay;
  logic [LANES*5-1:0]       issue_slot;
  logic [LANES*WIDTH-1:0]   issue_cand;

  logic [LANES*64-1:0]      tag_rdata;
  logic [LANES*64-1:0]      data_rdata;
  logic [LANES-1:0]         t_valid;
  logic [LANES-1:0]         t_replay;
  logic [LANES-1:0]         d_valid;
  logic [LANES-1:0]         d_hit;
  logic [LANES-1:0]         d_replay;
  logic [LANES*5-1:0]       d_slot;
  logic [LANES*WIDTH-1:0]   d_cand;
  logic [LANES-1:0]         s_valid;
  logic [LANES*16-1:0]      s_ray;
  logic [LANES*24-1:0]      s_instance;
  logic [4:0]               surv_count;

  logic [LANES-1:0]         d_miss;
  logic [LANES*20-1:0]      d_line;
  logic [LANES*3-1:0]       park_state;
  logic [LANES*3-1:0]       park_entry;
  logic                     any_entry_free;
  logic                     miss_empty;

  logic                     fill_read;
  logic                     fill_write;
  logic [6:0]               fill_set;
  logic [19:0]              fill_head_line;
  logic                     fill_match;
  logic [2:0]               fill_entry;
  logic                     fill_tag_we;
  logic [63:0]              fill_tag_row;
  logic                     fill_data_we;
  logic                     fill_way;
  logic [63:0]              fill_wdata;
  logic                     release_valid;
  logic [2:0]               release_entry;
  logic                     fill_idle;

  logic                     bist_en;
  logic                     bist_data_ce;
  logic                     bist_tag_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic [63:0]              bist_wdata;
  logic                     issue_enable;
  logic                     drained;

  // input registers
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cand_valid_q <= '0;
      surv_credit_q <= '0;
      miss_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      surv_credit_q <= surv_credit;
      miss_credit_q <= miss_credit;
      fill_valid_q <= fill_valid;
      bist_start_q <= bist_start;
    end
  end

  // flag bits 55:54 are carried by the candidate word but never tested
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      cand_data_q[i*WIDTH +: WIDTH] <= cand_data[i*CAND_BITS +: WIDTH];
    end
    fill_line_q <= fill_line;
    fill_data_q <= fill_data;
  end

  // candidate queue
  icf_cand_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .scan_en   (scan_en),
    .in_valid  (cand_valid_q),
    .in_data   (cand_data_q),
    .take      (queue_take),
    .lane_ready (queue_ready),
    .head_data (queue_data),
    .empty     (queue_empty)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cand_credit_q <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        cand_credit_q[k] <= (TAKE_BITS'(k) < queue_take);
      end
    end
  end

  // replay queue
  icf_replay_queue #(
    .LANES (LANES)
  ) u_replay (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .any_entry_free (any_entry_free),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .pick_data      (pick_data),
    .pick_take      (pick_take),
    .done_valid     (d_valid),
    .done_hit       (d_hit),
    .done_replay    (d_replay),
    .done_slot      (d_slot),
    .done_cand      (d_cand),
    .done_state     (park_state),
    .done_entry     (park_entry),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .free_count     (replay_free),
    .empty          (replay_empty)
  );

  // issue
  icf_issue #(
    .LANES (LANES)
  ) u_issue (
    .enable       (issue_enable),
    .fill_busy    (fill_read | fill_write),
    .queue_ready  (queue_ready),
    .queue_data   (queue_data),
    .queue_take   (queue_take),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .pick_data    (pick_data),
    .pick_take    (pick_take),
    .replay_free  (replay_free),
    .t_valid      (t_valid),
    .t_replay     (t_replay),
    .d_valid      (d_valid),
    .d_replay     (d_replay),
    .s_valid      (s_valid),
    .surv_count   (surv_count),
    .issue_valid  (issue_valid),
    .issue_replay (issue_replay),
    .issue_slot   (issue_slot),
    .issue_cand   (issue_cand)
  );

  // lanes
  // test_mode and scan_en are static test controls, so they reach the memory bypass
  // and the clock gates without a register
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    icf_lane u_lane (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid[k]),
      .issue_replay  (issue_replay[k]),
      .issue_slot    (issue_slot[k*5 +: 5]),
      .issue_cand    (issue_cand[k*WIDTH +: WIDTH]),
      .fill_read     (fill_read),
      .fill_write    (fill_write),
      .fill_set      (fill_set),
      .fill_tag_we   (fill_tag_we),
      .fill_tag_row  (fill_tag_row),
      .fill_data_we  (fill_data_we),
      .fill_way      (fill_way),
      .fill_data     (fill_wdata),
      .bist_en       (bist_en),
      .bist_data_ce  (bist_data_ce),
      .bist_tag_ce   (bist_tag_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .tag_rdata     (tag_rdata[k*64 +: 64]),
      .data_rdata    (data_rdata[k*64 +: 64]),
      .t_valid       (t_valid[k]),
      .t_replay      (t_replay[k]),
      .d_valid       (d_valid[k]),
      .d_hit         (d_hit[k]),
      .d_replay      (d_replay[k]),
      .d_slot        (d_slot[k*5 +: 5]),
      .d_cand        (d_cand[k*WIDTH +: WIDTH]),
      .surv_valid    (s_valid[k]),
      .surv_ray      (s_ray[k*16 +: 16]),
      .surv_instance (s_instance[k*24 +: 24])
    );

    assign d_miss[k] = d_valid[k] & ~d_hit[k];
    assign d_line[k*20 +: 20] = d_cand[k*WIDTH + 20 +: 20];
  end

  // miss tracking
  icf_miss_tracker #(
    .LANES (LANES)
  ) u_miss (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .miss          (d_miss),
    .miss_line     (d_line),
    .park_state    (park_state),
    .park_entry    (park_entry),
    .fill_line     (fill_head_line),
    .fill_match    (fill_match),
    .fill_entry    (fill_entry),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .credit_in     (miss_credit_q),
    .request_valid (miss_valid),
    .request_line  (miss_line),
    .any_free      (any_entry_free),
    .empty         (miss_empty)
  );

  // fills
  icf_fill_unit u_fill (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid_q),
    .fill_line     (fill_line_q),
    .fill_data     (fill_data_q),
    .allow         (issue_enable),
    .fill_read     (fill_read),
    .fill_write    (fill_write),
    .fill_set      (fill_set),
    .head_line     (fill_head_line),
    .entry_match   (fill_match),
    .entry_index   (fill_entry),
    .tag_row       (tag_rdata[63:0]),
    .tag_we        (fill_tag_we),
    .tag_wdata     (fill_tag_row),
    .data_we       (fill_data_we),
    .way           (fill_way),
    .data_wdata    (fill_wdata),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .credit        (fill_credit),
    .idle          (fill_idle)
  );

  // survivor fifo and output registers
  icf_surv_fifo #(
    .LANES (LANES)
  ) u_surv (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .in_valid      (s_valid),
    .in_ray        (s_ray),
    .in_instance   (s_instance),
    .credit_in     (surv_credit_q),
    .surv_valid    (surv_valid),
    .surv_ray      (surv_ray),
    .surv_instance (surv_instance),
    .count         (surv_count)
  );

  // memory test and tag initialization
  assign drained = queue_empty & ~|cand_valid_q & replay_empty & miss_empty & fill_idle & ~fill_valid_q & ~|t_valid & ~|d_valid & ~|s_valid & (surv_count == 5'd0);

  icf_bist_engine #(
    .LANES (LANES)
  ) u_bist (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .start        (bist_start_q),
    .drained      (drained),
    .data_rdata   (data_rdata),
    .tag_rdata    (tag_rdata),
    .bist_en      (bist_en),
    .bist_data_ce (bist_data_ce),
    .bist_tag_ce  (bist_tag_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .issue_enable (issue_enable),
    .init_done    (init_done),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  assign cand_credit = cand_credit_q;

  // chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
