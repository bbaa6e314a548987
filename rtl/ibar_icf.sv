module ibar_icf
  import icf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [SLOTS-1:0]              cand_valid,
  input  logic [SLOTS*CAND_BITS-1:0]    cand_data,
  output logic                          cand_ready,

  output logic                          batch_valid,
  input  logic                          batch_ready,
  output logic                          batch_last,
  output logic [INSTANCE_BITS-1:0]      batch_instance,
  output logic [BEAT_ENTRIES-1:0]       batch_mask,
  output logic [BEAT_BITS-1:0]          batch_data,

  output logic                          l1_req_valid,
  output logic [LINE_BITS-1:0]          l1_req_line,
  input  logic                          l1_req_credit,
  input  logic                          l1_fill_valid,
  input  logic [LINE_BITS-1:0]          l1_fill_line,
  input  logic [4*RECORD_BITS-1:0]      l1_fill_data,
  output logic                          l1_fill_credit,

  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  input  logic                          scan_clk,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [39:0]                   scan_in,
  output logic [39:0]                   scan_out
);

  localparam int P = PARTITIONS;
  localparam int FILL_BITS = 4 * RECORD_BITS;

  // clocks and resets
  logic [3:0] shift_clk;
  logic [P-1:0] part_clk;
  logic core_clk;
  logic apb_clk_g;
  logic core_rst_n;
  logic apb_rst_sync_n;

  icf_shift_clock_gen u_shift_clock_gen (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .shift_clk (shift_clk)
  );

  icf_clock_mux u_clock_mux_core (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .sel     (scan_en),
    .clk_out (core_clk)
  );

  icf_clock_mux u_clock_mux_apb (
    .clk0    (apb_clk),
    .clk1    (shift_clk[0]),
    .sel     (scan_en),
    .clk_out (apb_clk_g)
  );

  icf_clock_mux u_clock_mux_part0 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .sel     (scan_en),
    .clk_out (part_clk[0])
  );

  icf_clock_mux u_clock_mux_part1 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .sel     (scan_en),
    .clk_out (part_clk[1])
  );

  icf_clock_mux u_clock_mux_part2 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .sel     (scan_en),
    .clk_out (part_clk[2])
  );

  icf_clock_mux u_clock_mux_part3 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .sel     (scan_en),
    .clk_out (part_clk[3])
  );

  icf_reset_sync u_reset_sync_core (
    .clk         (core_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  icf_reset_sync u_reset_sync_apb (
    .clk         (apb_clk_g),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_sync_n)
  );

  // partition pins
  logic [LANES-1:0]                 part_cand_credit [P];
  logic [LANES-1:0]                 part_surv_valid [P];
  logic [LANES*RAY_BITS-1:0]        part_surv_ray [P];
  logic [LANES*INSTANCE_BITS-1:0]   part_surv_instance [P];
  logic [LANES-1:0]                 part_surv_credit [P];
  logic [P-1:0]                     part_miss_valid;
  logic [PART_LINE_BITS-1:0]        part_miss_line [P];
  logic [P-1:0]                     part_fill_credit;
  logic [P-1:0]                     part_init_done;
  logic [P-1:0]                     part_bist_start;
  logic [P-1:0]                     part_bist_done;
  logic [3:0]                       part_bist_fail [P];
  logic [SLOTS-1:0]                 part_cand_valid [P];
  logic [SLOTS*CAND_BITS-1:0]       part_cand_data [P];

  // channel registers, one stage each way for every partition
  logic [SLOTS-1:0]                 cand_valid_q [P];
  logic [SLOTS*CAND_BITS-1:0]       cand_data_lower_q;
  logic [SLOTS*CAND_BITS-1:0]       cand_data_upper_q;
  logic [LANES-1:0]                 cand_credit_q [P];
  logic [LANES-1:0]                 surv_valid_q [P];
  logic [LANES*RAY_BITS-1:0]        surv_ray_q [P];
  logic [LANES*INSTANCE_BITS-1:0]   surv_instance_q [P];
  logic [LANES-1:0]                 surv_credit_q [P];
  // survivor return registers, a second stage beside each group (Specification, Hit latency)
  logic [LANES-1:0]                 return_valid_q [P];
  logic [LANES*RAY_BITS-1:0]        return_ray_q [P];
  logic [LANES*INSTANCE_BITS-1:0]   return_instance_q [P];
  logic [P-1:0]                     return_stage_idle;
  logic [P-1:0]                     miss_valid_q;
  logic [PART_LINE_BITS-1:0]        miss_line_q [P];
  logic [P-1:0]                     miss_credit_q;
  logic [P-1:0]                     fill_valid_q;
  logic [PART_LINE_BITS-1:0]        fill_line_q [P];
  logic [FILL_BITS-1:0]             fill_data_q [P];
  logic [P-1:0]                     fill_credit_q;
  logic [P-1:0]                     init_done_q;
  logic [P-1:0]                     bist_start_q;
  logic [P-1:0]                     bist_done_q;
  logic [3:0]                       bist_fail_q [P];

  // top units
  logic [P*SLOTS-1:0]               input_valid;
  logic [SLOTS*CAND_BITS-1:0]       input_data;
  logic [P*LANES-1:0]               credit_flat;
  logic                             init_done_all;
  logic                             hold_input;
  logic                             flush_pulse;
  logic                             flush_req;
  logic                             bist_pulse;
  logic [AGE_BITS-1:0]              age_limit;
  logic                             bist_busy;
  logic                             bist_done;
  logic [23:0]                      bist_fail;
  logic [15:0]                      bist_fail_flat;
  logic                             top_idle;
  logic [P-1:0]                     return_idle;
  logic [P-1:0]                     group_idle;
  logic                             readout_idle;
  logic [P*PART_LINE_BITS-1:0]      l1_miss_line;
  logic [P-1:0]                     l1_miss_credit;
  logic [P-1:0]                     l1_fill_valid_part;
  logic [P*PART_LINE_BITS-1:0]      l1_fill_line_part;
  logic [P*FILL_BITS-1:0]           l1_fill_data_part;

  // batch table and banks
  logic [1:0]                       head_valid [P];
  logic [2*RAY_BITS-1:0]            head_ray [P];
  logic [2*KEY_BITS-1:0]            head_key [P];
  logic [1:0]                       take_count [P];
  logic [1:0]                       write_en [P];
  logic [2*6-1:0]                   write_addr [P];
  logic [2*BANK_BITS-1:0]           write_mask [P];
  logic [2*BANK_BITS-1:0]           write_data [P];
  logic [P-1:0]                     offer_valid;
  logic [P*SLOT_BITS-1:0]           offer_slot;
  logic [P*KEY_BITS-1:0]            offer_key;
  logic [P*COUNT_BITS-1:0]          offer_count0;
  logic [P*COUNT_BITS-1:0]          offer_count1;
  logic [P-1:0]                     offer_take;
  logic [P-1:0]                     offer_urgent;
  logic [P-1:0]                     free_valid;
  logic [SLOT_BITS-1:0]             free_slot;
  logic [P-1:0]                     group_hold;
  logic [P-1:0]                     read_en;
  logic [P*6-1:0]                   read_addr;
  logic [BANKS*BANK_BITS-1:0]       bank_rdata;
  logic                             bank_bist_en;
  logic                             bank_bist_wen;
  logic [5:0]                       bank_bist_addr;
  logic [63:0]                      bank_bist_wdata;
  logic                             bank_bist_ren;

  // input stage
  icf_input_stage u_input_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_ready    (cand_ready),
    .cand_credit   (credit_flat),
    .init_done_all (init_done_all),
    .hold_input    (hold_input),
    .part_valid    (input_valid),
    .part_data     (input_data)
  );

  // broadcast word
  // The upper partitions get a copy of their own, which stands in ch12 between their pin
  // edges. Each copy is its own module so that synthesis keeps the two equal registers apart.
  icf_broadcast_reg u_broadcast_lower (
    .clk (core_clk),
    .d   (input_data),
    .q   (cand_data_lower_q)
  );

  icf_broadcast_reg u_broadcast_upper (
    .clk (core_clk),
    .d   (input_data),
    .q   (cand_data_upper_q)
  );

  assign part_cand_data[0] = cand_data_upper_q;
  assign part_cand_data[1] = cand_data_upper_q;
  assign part_cand_data[2] = cand_data_lower_q;
  assign part_cand_data[3] = cand_data_lower_q;

  for (genvar p = 0; p < P; p++) begin : g_channel
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cand_valid_q[p] <= '0;
        cand_credit_q[p] <= '0;
        surv_valid_q[p] <= '0;
        surv_credit_q[p] <= '0;
        miss_valid_q[p] <= 1'b0;
        miss_credit_q[p] <= 1'b0;
        fill_valid_q[p] <= 1'b0;
        fill_credit_q[p] <= 1'b0;
        init_done_q[p] <= 1'b0;
        bist_start_q[p] <= 1'b0;
        bist_done_q[p] <= 1'b0;
      end
      else begin
        cand_valid_q[p] <= input_valid[p*SLOTS +: SLOTS];
        cand_credit_q[p] <= part_cand_credit[p];
        surv_valid_q[p] <= part_surv_valid[p];
        surv_credit_q[p] <= part_surv_credit[p];
        miss_valid_q[p] <= part_miss_valid[p];
        miss_credit_q[p] <= l1_miss_credit[p];
        fill_valid_q[p] <= l1_fill_valid_part[p];
        fill_credit_q[p] <= part_fill_credit[p];
        init_done_q[p] <= part_init_done[p];
        bist_start_q[p] <= part_bist_start[p];
        bist_done_q[p] <= part_bist_done[p];
      end
    end

    always_ff @(posedge core_clk) begin
      surv_ray_q[p] <= part_surv_ray[p];
      surv_instance_q[p] <= part_surv_instance[p];
      miss_line_q[p] <= part_miss_line[p];
      fill_line_q[p] <= l1_fill_line_part[p*PART_LINE_BITS +: PART_LINE_BITS];
      fill_data_q[p] <= l1_fill_data_part[p*FILL_BITS +: FILL_BITS];
      bist_fail_q[p] <= part_bist_fail[p];
    end

    assign part_cand_valid[p] = cand_valid_q[p];
    assign credit_flat[p*LANES +: LANES] = cand_credit_q[p];
    assign l1_miss_line[p*PART_LINE_BITS +: PART_LINE_BITS] = miss_line_q[p];
    assign bist_fail_flat[p*4 +: 4] = bist_fail_q[p];
  end

  assign init_done_all = &init_done_q;

  // A partition lowers init_done while it drains for BIST and still needs its fills, so the
  // link stays enabled from the first init_done after a core reset until the next core reset.
  logic link_enable_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_enable_q <= 1'b0;
    end
    else if (init_done_all) begin
      link_enable_q <= 1'b1;
    end
  end

  // partitions
  icf_partition u_partition0 (
    .clk           (part_clk[0]),
    .rst_n         (core_rst_n),
    .cand_valid    (part_cand_valid[0]),
    .cand_data     (part_cand_data[0]),
    .cand_credit   (part_cand_credit[0]),
    .surv_valid    (part_surv_valid[0]),
    .surv_ray      (part_surv_ray[0]),
    .surv_instance (part_surv_instance[0]),
    .surv_credit   (surv_credit_q[0]),
    .miss_valid    (part_miss_valid[0]),
    .miss_line     (part_miss_line[0]),
    .miss_credit   (miss_credit_q[0]),
    .fill_valid    (fill_valid_q[0]),
    .fill_line     (fill_line_q[0]),
    .fill_data     (fill_data_q[0]),
    .fill_credit   (part_fill_credit[0]),
    .init_done     (part_init_done[0]),
    .bist_start    (bist_start_q[0]),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  icf_partition u_partition1 (
    .clk           (part_clk[1]),
    .rst_n         (core_rst_n),
    .cand_valid    (part_cand_valid[1]),
    .cand_data     (part_cand_data[1]),
    .cand_credit   (part_cand_credit[1]),
    .surv_valid    (part_surv_valid[1]),
    .surv_ray      (part_surv_ray[1]),
    .surv_instance (part_surv_instance[1]),
    .surv_credit   (surv_credit_q[1]),
    .miss_valid    (part_miss_valid[1]),
    .miss_line     (part_miss_line[1]),
    .miss_credit   (miss_credit_q[1]),
    .fill_valid    (fill_valid_q[1]),
    .fill_line     (fill_line_q[1]),
    .fill_data     (fill_data_q[1]),
    .fill_credit   (part_fill_credit[1]),
    .init_done     (part_init_done[1]),
    .bist_start    (bist_start_q[1]),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  icf_partition u_partition2 (
    .clk           (part_clk[2]),
    .rst_n         (core_rst_n),
    .cand_valid    (part_cand_valid[2]),
    .cand_data     (part_cand_data[2]),
    .cand_credit   (part_cand_credit[2]),
    .surv_valid    (part_surv_valid[2]),
    .surv_ray      (part_surv_ray[2]),
    .surv_instance (part_surv_instance[2]),
    .surv_credit   (surv_credit_q[2]),
    .miss_valid    (part_miss_valid[2]),
    .miss_line     (part_miss_line[2]),
    .miss_credit   (miss_credit_q[2]),
    .fill_valid    (fill_valid_q[2]),
    .fill_line     (fill_line_q[2]),
    .fill_data     (fill_data_q[2]),
    .fill_credit   (part_fill_credit[2]),
    .init_done     (part_init_done[2]),
    .bist_start    (bist_start_q[2]),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  icf_partition u_partition3 (
    .clk           (part_clk[3]),
    .rst_n         (core_rst_n),
    .cand_valid    (part_cand_valid[3]),
    .cand_data     (part_cand_data[3]),
    .cand_credit   (part_cand_credit[3]),
    .surv_valid    (part_surv_valid[3]),
    .surv_ray      (part_surv_ray[3]),
    .surv_instance (part_surv_instance[3]),
    .surv_credit   (surv_credit_q[3]),
    .miss_valid    (part_miss_valid[3]),
    .miss_line     (part_miss_line[3]),
    .miss_credit   (miss_credit_q[3]),
    .fill_valid    (fill_valid_q[3]),
    .fill_line     (fill_line_q[3]),
    .fill_data     (fill_data_q[3]),
    .fill_credit   (part_fill_credit[3]),
    .init_done     (part_init_done[3]),
    .bist_start    (bist_start_q[3]),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The top's own chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[39:32];
  assign scan_out[39:32] = '0;

  // survivor return and batch table, group g fed by partition g
  for (genvar g = 0; g < P; g++) begin : g_group
    // The channel register stands at the partition's pins and this stage beside the group's
    // survivor buffer, so that the buffer is placed whole next to its batch group: fed
    // straight from the channel registers of u_partition0 and u_partition1, the buffer of
    // group 0 stood split 200 um apart between the band and the region under the notch, and
    // the path through it missed setup (Specification, Floorplan). It takes one of the hit
    // latency's spare cycles and adds one cycle to the survivor credit loop.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        return_valid_q[g] <= '0;
      end
      else begin
        return_valid_q[g] <= surv_valid_q[g];
      end
    end

    always_ff @(posedge core_clk) begin
      return_ray_q[g] <= surv_ray_q[g];
      return_instance_q[g] <= surv_instance_q[g];
    end

    assign return_stage_idle[g] = !(|surv_valid_q[g]);

    icf_surv_return u_surv_return (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .surv_valid    (return_valid_q[g]),
      .surv_ray      (return_ray_q[g]),
      .surv_instance (return_instance_q[g]),
      .surv_credit   (part_surv_credit[g]),
      .head_valid    (head_valid[g]),
      .head_ray      (head_ray[g]),
      .head_key      (head_key[g]),
      .take_count    (take_count[g]),
      .idle          (return_idle[g])
    );

    icf_batch_group u_batch_group (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .head_valid   (head_valid[g]),
      .head_ray     (head_ray[g]),
      .head_key     (head_key[g]),
      .take_count   (take_count[g]),
      .age_limit    (age_limit),
      .flush        (flush_pulse | flush_req),
      .write_en     (write_en[g]),
      .write_addr   (write_addr[g]),
      .write_mask   (write_mask[g]),
      .write_data   (write_data[g]),
      .offer_valid  (offer_valid[g]),
      .offer_slot   (offer_slot[g*SLOT_BITS +: SLOT_BITS]),
      .offer_key    (offer_key[g*KEY_BITS +: KEY_BITS]),
      .offer_count0 (offer_count0[g*COUNT_BITS +: COUNT_BITS]),
      .offer_count1 (offer_count1[g*COUNT_BITS +: COUNT_BITS]),
      .offer_take   (offer_take[g]),
      .offer_urgent (offer_urgent[g]),
      .free_valid   (free_valid[g]),
      .free_slot    (free_slot),
      .hold         (group_hold[g]),
      .idle         (group_idle[g])
    );
  end

  // banks 2g and 2g+1 belong to group g
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    icf_regfile_64x64 u_bank (
      .clk        (core_clk),
      .test_mode  (test_mode),
      .wen        (write_en[b/2][b%2]),
      .waddr      (write_addr[b/2][(b%2)*6 +: 6]),
      .wdata      (write_data[b/2][(b%2)*BANK_BITS +: BANK_BITS]),
      .wmask      (write_mask[b/2][(b%2)*BANK_BITS +: BANK_BITS]),
      .ren        (read_en[b/2]),
      .raddr      (read_addr[(b/2)*6 +: 6]),
      .rdata      (bank_rdata[b*BANK_BITS +: BANK_BITS]),
      .bist_en    (bank_bist_en),
      .bist_wen   (bank_bist_wen),
      .bist_addr  (bank_bist_addr),
      .bist_wdata (bank_bist_wdata),
      .bist_ren   (bank_bist_ren)
    );
  end

  // readout
  icf_batch_readout u_batch_readout (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .offer_valid    (offer_valid),
    .offer_slot     (offer_slot),
    .offer_key      (offer_key),
    .offer_count0   (offer_count0),
    .offer_count1   (offer_count1),
    .offer_take     (offer_take),
    .offer_urgent   (offer_urgent),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .hold           (group_hold),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .bank_rdata     (bank_rdata),
    .batch_valid    (batch_valid),
    .batch_ready    (batch_ready),
    .batch_last     (batch_last),
    .batch_instance (batch_instance),
    .batch_mask     (batch_mask),
    .batch_data     (batch_data),
    .idle           (readout_idle)
  );

  assign top_idle = (&return_stage_idle) & (&return_idle) & (&group_idle) & readout_idle;

  // l1 link
  icf_l1_unit u_l1_unit (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .link_enable      (link_enable_q),
    .part_miss_valid  (miss_valid_q),
    .part_miss_line   (l1_miss_line),
    .part_miss_credit (l1_miss_credit),
    .part_fill_valid  (l1_fill_valid_part),
    .part_fill_line   (l1_fill_line_part),
    .part_fill_data   (l1_fill_data_part),
    .part_fill_credit (fill_credit_q),
    .l1_req_valid     (l1_req_valid),
    .l1_req_line      (l1_req_line),
    .l1_req_credit    (l1_req_credit),
    .l1_fill_valid    (l1_fill_valid),
    .l1_fill_line     (l1_fill_line),
    .l1_fill_data     (l1_fill_data),
    .l1_fill_credit   (l1_fill_credit)
  );

  // control, status and bist
  // INIT_DONE reads 0 for the whole BIST. it rises with bist_busy low, a cycle after bist_done,
  // so no apb edge samples it high with BIST_DONE still low.
  logic status_init_done;

  assign status_init_done = init_done_all & !bist_busy;

  icf_apb_regs u_apb_regs (
    .apb_clk_g       (apb_clk_g),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_g           (core_clk),
    .core_rst_sync_n (core_rst_n),
    .flush_pulse     (flush_pulse),
    .bist_pulse      (bist_pulse),
    .age_limit       (age_limit),
    .init_done_all   (status_init_done),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  icf_bist_seq u_bist_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .bist_pulse      (bist_pulse),
    .part_bist_start (part_bist_start),
    .part_bist_done  (bist_done_q),
    .part_bist_fail  (bist_fail_flat),
    .hold_input      (hold_input),
    .flush_req       (flush_req),
    .top_idle        (top_idle),
    .bank_bist_en    (bank_bist_en),
    .bank_bist_wen   (bank_bist_wen),
    .bank_bist_addr  (bank_bist_addr),
    .bank_bist_wdata (bank_bist_wdata),
    .bank_bist_ren   (bank_bist_ren),
    .bank_rdata      (bank_rdata),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

endmodule
