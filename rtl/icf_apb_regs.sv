module icf_apb_regs (
  input  logic        apb_clk_g,
  input  logic        apb_rst_sync_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_g,
  input  logic        core_rst_sync_n,
  output logic        flush_pulse,
  output logic        bist_pulse,
  output logic [11:0] age_limit,
  input  logic        init_done_all,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [23:0] bist_fail
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h1CF0_0001;
  localparam logic [11:0] AGE_LIMIT_RESET = 12'd1024;

  // access decode
  logic mapped;
  logic write_access;

  assign mapped = (apb_paddr == ADDR_ID) || (apb_paddr == ADDR_CTRL) || (apb_paddr == ADDR_AGE_LIMIT) || (apb_paddr == ADDR_STATUS) || (apb_paddr == ADDR_BIST_FAIL);
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_rst_sync_n;

  // no transfer completes while the apb domain is in reset
  assign apb_pready = apb_rst_sync_n;
  assign apb_pslverr = apb_psel && apb_penable && !mapped;

  // commands
  logic [1:0] command_write;
  logic [1:0] core_command;
  logic       command_pending;

  assign command_write = (write_access && (apb_paddr == ADDR_CTRL)) ? apb_pwdata[1:0] : 2'b00;

  icf_cmd_sync #(
    .WIDTH (2)
  ) u_cmd_sync (
    .apb_clk      (apb_clk_g),
    .apb_rst_n    (apb_rst_sync_n),
    .apb_command  (command_write),
    .apb_pending  (command_pending),
    .core_clk     (clk_g),
    .core_rst_n   (core_rst_sync_n),
    .core_command (core_command)
  );

  assign flush_pulse = core_command[0];
  assign bist_pulse = core_command[1];

  // age limit, apb side
  // the toggle is sent once in the first cycle after an apb reset, so the core takes the reset
  // value even when it loaded the word before the apb side left reset.
  logic [11:0] age_word;
  logic        age_toggle;
  logic        apb_reset_seen;

  always_ff @(posedge apb_clk_g) begin
    apb_reset_seen <= !apb_rst_sync_n;
  end

  always_ff @(posedge apb_clk_g) begin
    if (!apb_rst_sync_n) begin
      age_word <= AGE_LIMIT_RESET;
      age_toggle <= 1'b0;
    end else if (write_access && (apb_paddr == ADDR_AGE_LIMIT)) begin
      age_word <= apb_pwdata[11:0];
      age_toggle <= !age_toggle;
    end else if (apb_reset_seen) begin
      age_toggle <= 1'b1;
    end
  end

  // age limit, core side
  // the word is loaded once right after a core reset, because the toggle parity
  // says nothing about the value then. should that load meet a write, the toggle
  // arrives two cycles later and loads the settled word again.
  logic age_toggle_sync;
  logic age_toggle_seen;
  logic age_loaded;

  icf_sync u_age_sync (
    .clk   (clk_g),
    .rst_n (core_rst_sync_n),
    .d     (age_toggle),
    .q     (age_toggle_sync)
  );

  always_ff @(posedge clk_g) begin
    if (!core_rst_sync_n) begin
      age_toggle_seen <= 1'b0;
      age_loaded <= 1'b0;
      age_limit <= AGE_LIMIT_RESET;
    end else begin
      age_toggle_seen <= age_toggle_sync;
      age_loaded <= 1'b1;
      if (!age_loaded || (age_toggle_sync != age_toggle_seen)) begin
        age_limit <= age_word;
      end
    end
  end

  // status synchronizers
  // init_done_all can be a gate of several flops, so it is registered here to
  // give its synchronizer a single source. the apb reset leaves the
  // synchronizers running, so the first read after it is exact.
  logic        init_done_reg;
  logic [26:0] status_core;
  logic [26:0] status_sync;
  logic        init_done_sync;
  logic        bist_busy_sync;
  logic        bist_done_sync;
  logic [23:0] bist_fail_sync;

  always_ff @(posedge clk_g) begin
    if (!core_rst_sync_n) begin
      init_done_reg <= 1'b0;
    end else begin
      init_done_reg <= init_done_all;
    end
  end

  assign status_core = {bist_fail, bist_done, bist_busy, init_done_reg};

  for (genvar bit_index = 0; bit_index < 27; bit_index++) begin : g_status
    icf_sync u_status_sync (
      .clk   (apb_clk_g),
      .rst_n (1'b1),
      .d     (status_core[bit_index]),
      .q     (status_sync[bit_index])
    );
  end

  assign {bist_fail_sync, bist_done_sync, bist_busy_sync, init_done_sync} = status_sync;

  // read data
  always_comb begin
    apb_prdata = '0;
    if (apb_psel && !apb_pwrite) begin
      case (apb_paddr)
        ADDR_ID: apb_prdata = ID_VALUE;
        ADDR_AGE_LIMIT: apb_prdata = {20'd0, age_word};
        ADDR_STATUS: apb_prdata = {27'd0, command_pending, bist_fail_sync != '0, bist_done_sync, bist_busy_sync, init_done_sync};
        ADDR_BIST_FAIL: apb_prdata = {8'd0, bist_fail_sync};
        default: apb_prdata = '0;
      endcase
    end
  end

endmodule
