`timescale 1ns/1ps

module icf_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int POWER_UP_APB_EDGES = 4;
  localparam int BACKLOG_INSTANCES = 24;
  localparam int BACKLOG_TRANSFERS = 6;
  localparam int BUFFER_PEAK_MIN = 2;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [7:0] cand_valid = 8'd0;
  logic [447:0] cand_data = 'x;
  logic cand_ready;
  logic batch_valid;
  logic batch_ready = 1'b1;
  logic batch_last;
  logic [23:0] batch_instance;
  logic [15:0] batch_mask;
  logic [255:0] batch_data;
  logic l1_req_valid;
  logic [21:0] l1_req_line;
  logic l1_req_credit = 1'b0;
  logic l1_fill_valid = 1'b0;
  logic [21:0] l1_fill_line = 'x;
  logic [63:0] l1_fill_data = 'x;
  logic l1_fill_credit;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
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
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(40'bx),
    .scan_out(scan_out)
  );

  always #0.4706 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  int errors = 0;
  int cycle = 0;
  bit core_known = 1'b0;
  bit apb_known = 1'b0;
  bit skip_reset = 1'b0;
  logic [21:0] request_line[$];
  int request_due[$];
  int credit_due[$];
  int surviving = 0;

  // each kind of fault is printed at its first occurrence only
  bit reported[0:15];

  function automatic void fail(int kind, string message);
    errors++;
    if (!reported[kind]) begin
      reported[kind] = 1'b1;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endfunction

  // control outputs must be known once the minimum reset length has passed
  always @(negedge clk) begin
    cycle++;
    if (core_known) begin
      if ((^{cand_ready, batch_valid, l1_req_valid, l1_fill_credit}) === 1'bx)
        fail(0, $sformatf("core control output unknown: cand_ready %b batch_valid %b l1_req_valid %b l1_fill_credit %b",
                       cand_ready, batch_valid, l1_req_valid, l1_fill_credit));
      if (batch_valid === 1'b1 && (^{batch_last, batch_mask, batch_instance}) === 1'bx)
        fail(1, "batch_last, batch_mask or batch_instance unknown while batch_valid is high");
      if (batch_valid === 1'b0 && batch_last !== 1'b0)
        fail(2, $sformatf("batch_last is %b while batch_valid is low", batch_last));
      if (l1_req_valid === 1'b1 && (^l1_req_line) === 1'bx)
        fail(3, "l1_req_line unknown with l1_req_valid high");
    end
  end

  always @(negedge apb_clk)
    if (apb_known && (^{apb_pready, apb_pslverr}) === 1'bx)
      fail(4, $sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));

  // a small l1: a fill ten cycles after each request, a credit two cycles after it
  always @(negedge clk) begin
    l1_req_credit <= 1'b0;
    l1_fill_valid <= 1'b0;
    l1_fill_line <= 'x;
    l1_fill_data <= 'x;
    if (core_known && l1_req_valid === 1'b1) begin
      request_line.push_back(l1_req_line);
      request_due.push_back(cycle + 10);
      credit_due.push_back(cycle + 2);
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      l1_req_credit <= 1'b1;
    end
    if (request_due.size() > 0 && request_due[0] <= cycle) begin
      void'(request_due.pop_front());
      l1_fill_valid <= 1'b1;
      l1_fill_line <= request_line[0];
      l1_fill_data <= {4{16'h00FF}};
      void'(request_line.pop_front());
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #1;
    for (int waits = 0; waits < 20 && apb_pready !== 1'b1; waits++) begin
      @(negedge apb_clk);
      #1;
    end
    if (apb_pready !== 1'b1)
      fail(5, $sformatf("apb transfer to %03h does not complete, apb_pready %b", address, apb_pready));
    value = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #1;
    for (int waits = 0; waits < 20 && apb_pready !== 1'b1; waits++) begin
      @(negedge apb_clk);
      #1;
    end
    if (apb_pready !== 1'b1)
      fail(6, $sformatf("apb transfer to %03h does not complete, apb_pready %b", address, apb_pready));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // one transfer, given up if cand_ready stays low
  task automatic offer(input logic [7:0] valid, output bit taken);
    cand_valid = valid;
    taken = 1'b0;
    for (int waits = 0; waits < 400 && !taken; waits++) begin
      taken = cand_ready === 1'b1;
      @(negedge clk);
    end
    cand_valid = 8'h00;
    cand_data = 'x;
  endtask

  task automatic read_known(input logic [11:0] address);
    logic [31:0] value;
    apb_read(address, value);
    if ((^value) === 1'bx)
      fail(7, $sformatf("apb_prdata %h unknown after a read of %03h", value, address));
  endtask

  initial begin
    #5000;
    $display("FOUR-STATE FAIL: no verdict after 5 us");
    $finish;
  end

  initial begin
    logic [23:0] instance_id;
    int index;
    bit taken;
    skip_reset = $test$plusargs("no_reset");

    // both resets together at their minimum length, rst_n held until the
    // fourth apb_clk edge of the apb reset, as the power-up rule requires
    if (skip_reset) begin
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
      repeat (RESET_CYCLES) @(negedge clk);
    end else begin
      fork
        begin
          fork
            repeat (RESET_CYCLES) @(negedge clk);
            repeat (POWER_UP_APB_EDGES) @(posedge apb_clk);
          join
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (APB_RESET_CYCLES) @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end
      join
    end
    core_known = 1'b1;
    apb_known = 1'b1;

    read_known(12'h000);
    read_known(12'h008);
    read_known(12'h00C);
    fork
      begin
        repeat (400) @(negedge clk);
      end
      begin
        wait (cand_ready === 1'b1);
      end
    join_any
    if (cand_ready !== 1'b1)
      fail(8, "cand_ready never rises after the reset");

    // a few candidates that miss, fill and survive, then a flush
    @(negedge clk);
    for (int slot = 0; slot < 8; slot++) begin
      instance_id = {13'd5 + 13'(slot), 7'(slot * 9), 2'(slot % 4), 2'(slot % 4)};
      cand_data[56 * slot +: 56] = {8'h00, 8'hFF, instance_id, 16'(slot)};
    end
    cand_valid = 8'hFF;
    @(negedge clk);
    for (int waits = 0; waits < 100 && cand_ready !== 1'b1; waits++)
      @(negedge clk);
    cand_valid = 8'h00;
    cand_data = 'x;
    repeat (200) @(negedge clk);
    apb_write(12'h004, 32'h1);
    repeat (200) @(negedge clk);

    // More instances of group 0 than it has slots, with the batch port held, so that
    // survivors wait in the group's buffer; then the port is released and a flush drains it.
    batch_ready = 1'b0;
    taken = 1'b1;
    for (int transfer = 0; transfer < BACKLOG_TRANSFERS && taken; transfer++) begin
      for (int slot = 0; slot < 8; slot++) begin
        index = (transfer * 8 + slot) % BACKLOG_INSTANCES;
        instance_id = {13'd100 + 13'(index / 4), 7'(index / 4 * 5 + 1), 2'd0, 2'(index % 4)};
        cand_data[56 * slot +: 56] = {8'h00, 8'hFF, instance_id, 16'h0100 + 16'(transfer * 8 + slot)};
      end
      offer(8'hFF, taken);
    end
    repeat (300) @(negedge clk);
    batch_ready = 1'b1;
    repeat (200) @(negedge clk);
    apb_write(12'h004, 32'h1);
    repeat (200) @(negedge clk);
`ifdef RTL_HIERARCHY
    report_buffers();
`endif
    read_known(12'h00C);
    read_known(12'h008);

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

`ifdef RTL_HIERARCHY
  // RTL_HIERARCHY is set by run.sh alone, since a netlist holds no count_q to reference.
  int buffer_peak[4];
  logic [4:0] buffer_count[4];

  for (genvar g = 0; g < 4; g++) begin : g_buffer
    always @(negedge clk) begin
      buffer_count[g] = dut.g_group[g].u_surv_return.count_q;
      if (core_known && buffer_count[g] > buffer_peak[g])
        buffer_peak[g] = buffer_count[g];
    end
  end

  // Review H7: a group never takes more survivors than its valid heads (a take
  // count of 3, or 2 with one valid head, would index past the registered heads).
  // +take_check_reversed turns the comparison round, so that the check is seen to
  // fail on this traffic, where full buffers hold valid heads that are not taken.
  int takes_seen[3];
  bit take_check_reversed;
  initial take_check_reversed = $test$plusargs("take_check_reversed");

  for (genvar g = 0; g < 4; g++) begin : g_take
    always @(negedge clk) begin
      logic [1:0] take;
      logic [1:0] valid;
      int heads;
      take = dut.take_count[g];
      valid = dut.head_valid[g];
      heads = int'(valid[0]) + int'(valid[1]);
      if (core_known && ((^{take, valid}) !== 1'bx)) begin
        if (take <= 2)
          takes_seen[take]++;
        if (!take_check_reversed && int'(take) > heads)
          fail(11, $sformatf("group %0d takes %0d survivors with %0d valid heads", g, take, heads));
        if (take_check_reversed && int'(take) < heads)
          fail(11, $sformatf("group %0d takes %0d survivors with %0d valid heads (comparison turned round)",
                             g, take, heads));
      end else if (core_known) begin
        fail(12, $sformatf("group %0d take count %b or head valid %b unknown", g, take, valid));
      end
    end
  end

  task automatic report_buffers();
    int highest = 0;
    $display("take counts seen over the four groups: 0 in %0d cycles, 1 in %0d, 2 in %0d",
             takes_seen[0], takes_seen[1], takes_seen[2]);
    if (takes_seen[1] == 0 || takes_seen[2] == 0)
      fail(13, "the traffic took no single or no double survivor, so the take-count check saw too little");
    $display("survivor buffer peak: group 0 %0d, group 1 %0d, group 2 %0d, group 3 %0d",
             buffer_peak[0], buffer_peak[1], buffer_peak[2], buffer_peak[3]);
    for (int g = 0; g < 4; g++) begin
      if (buffer_peak[g] > highest)
        highest = buffer_peak[g];
      if (buffer_count[g] !== '0)
        fail(10, $sformatf("survivor buffer of group %0d holds %0d after the drain", g, buffer_count[g]));
    end
    if (highest < BUFFER_PEAK_MIN)
      fail(9, $sformatf("no survivor buffer holds %0d survivors, the highest count is %0d", BUFFER_PEAK_MIN, highest));
  endtask
`endif

  // a batch must come out of the flush
  always @(negedge clk)
    if (core_known && batch_valid === 1'b1 && batch_ready)
      surviving++;

  final
    if (surviving == 0 && errors == 0)
      $display("FOUR-STATE FAIL: no batch beat was seen");

endmodule
