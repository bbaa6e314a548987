module icf_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_replay,
  input  logic [4:0]  issue_slot,
  input  logic [53:0] issue_cand,

  input  logic        fill_read,
  input  logic        fill_write,
  input  logic [6:0]  fill_set,
  input  logic        fill_tag_we,
  input  logic [63:0] fill_tag_row,
  input  logic        fill_data_we,
  input  logic        fill_way,
  input  logic [63:0] fill_data,

  input  logic        bist_en,
  input  logic        bist_data_ce,
  input  logic        bist_tag_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] tag_rdata,
  output logic [63:0] data_rdata,

  output logic        t_valid,
  output logic        t_replay,

  output logic        d_valid,
  output logic        d_hit,
  output logic        d_replay,
  output logic [4:0]  d_slot,
  output logic [53:0] d_cand,

  output logic        surv_valid,
  output logic [15:0] surv_ray,
  output logic [23:0] surv_instance
);

  import icf_pkg::*;

  logic        tag_ce;
  logic        tag_we;
  logic [6:0]  tag_addr;
  logic [4:0]  t_slot_q;
  logic [53:0] t_cand_q;
  logic        t_valid_q;
  logic        t_replay_q;
  logic [12:0] t_tag;
  logic        hit_way0;
  logic        hit_way1;
  logic        data_ce;
  logic        data_we;
  logic [7:0]  data_addr;
  logic        d_valid_q;
  logic        d_hit_q;
  logic        d_replay_q;
  logic [4:0]  d_slot_q;
  logic [53:0] d_cand_q;
  logic [15:0] record;
  logic        survive;
  logic        surv_valid_q;
  logic [15:0] surv_ray_q;
  logic [23:0] surv_instance_q;

  // tag read or fill access
  assign tag_ce = issue_valid | fill_read | (fill_write & fill_tag_we);
  assign tag_we = fill_write & fill_tag_we;
  assign tag_addr = (fill_read | fill_write) ? fill_set : issue_cand[26:20];

  icf_sram_128x64 u_tag (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (fill_tag_row),
    .rdata      (tag_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_tag_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata (bist_wdata)
  );

  // tag stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid_q <= 1'b0;
      t_replay_q <= 1'b0;
    end else begin
      t_valid_q <= issue_valid;
      t_replay_q <= issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    t_slot_q <= issue_slot;
    t_cand_q <= issue_cand;
  end

  // tag compare and way select
  assign t_tag = t_cand_q[39:27];
  assign hit_way0 = tag_rdata[ROW_VALID0] & (tag_rdata[ROW_TAG0 +: TAG_BITS] == t_tag);
  assign hit_way1 = tag_rdata[ROW_VALID1] & (tag_rdata[ROW_TAG1 +: TAG_BITS] == t_tag);

  // the data read does not wait for the hit, so only the way bit is late
  assign data_ce = t_valid_q | (fill_write & fill_data_we);
  assign data_we = fill_write & fill_data_we;
  assign data_addr = fill_write ? {fill_set, fill_way} : {t_cand_q[26:20], hit_way1};

  icf_sram_256x64 u_data (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (data_ce),
    .we         (data_we),
    .addr       (data_addr),
    .wdata      (fill_data),
    .rdata      (data_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_data_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_replay_q <= 1'b0;
      d_hit_q <= 1'b0;
    end else begin
      d_valid_q <= t_valid_q;
      d_replay_q <= t_replay_q;
      d_hit_q <= hit_way0 | hit_way1;
    end
  end

  always_ff @(posedge clk) begin
    d_slot_q <= t_slot_q;
    d_cand_q <= t_cand_q;
  end

  // record select and cull test
  assign record = data_rdata[16*d_cand_q[17:16] +: 16];

  icf_cull_test u_cull (
    .ray_mask  (d_cand_q[47:40]),
    .ray_flags (d_cand_q[53:48]),
    .record    (record),
    .survive   (survive)
  );

  // survivor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surv_valid_q <= 1'b0;
    end else begin
      surv_valid_q <= d_valid_q & d_hit_q & survive;
    end
  end

  always_ff @(posedge clk) begin
    surv_ray_q <= d_cand_q[15:0];
    surv_instance_q <= d_cand_q[39:16];
  end

  assign t_valid = t_valid_q;
  assign t_replay = t_replay_q;
  assign d_valid = d_valid_q;
  assign d_hit = d_hit_q;
  assign d_replay = d_replay_q;
  assign d_slot = d_slot_q;
  assign d_cand = d_cand_q;
  assign surv_valid = surv_valid_q;
  assign surv_ray = surv_ray_q;
  assign surv_instance = surv_instance_q;

endmodule
