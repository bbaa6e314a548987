module icf_l1_unit
  import icf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 link_enable,

  input  logic [PARTITIONS-1:0]                part_miss_valid,
  input  logic [PARTITIONS*PART_LINE_BITS-1:0] part_miss_line,
  output logic [PARTITIONS-1:0]                part_miss_credit,

  output logic [PARTITIONS-1:0]                part_fill_valid,
  output logic [PARTITIONS*PART_LINE_BITS-1:0] part_fill_line,
  output logic [PARTITIONS*4*RECORD_BITS-1:0]  part_fill_data,
  input  logic [PARTITIONS-1:0]                part_fill_credit,

  output logic                                 l1_req_valid,
  output logic [LINE_BITS-1:0]                 l1_req_line,
  input  logic                                 l1_req_credit,
  input  logic                                 l1_fill_valid,
  input  logic [LINE_BITS-1:0]                 l1_fill_line,
  input  logic [4*RECORD_BITS-1:0]             l1_fill_data,
  output logic                                 l1_fill_credit
);

  localparam int DATA_BITS = 4 * RECORD_BITS;
  localparam int PART_BITS = $clog2(PARTITIONS);
  localparam int MISS_PTR_BITS = $clog2(MISS_BUF_DEPTH);
  localparam int FILL_BUFFERS = FILL_CREDITS;
  localparam int REQ_COUNT_BITS = $clog2(REQ_CREDITS + 1);
  localparam int FILL_COUNT_BITS = $clog2(FILL_BUF_DEPTH + 1);

  // link input registers
  logic                  req_credit_reg;
  logic                  fill_valid_reg;
  logic [LINE_BITS-1:0]  fill_line_reg;
  logic [DATA_BITS-1:0]  fill_data_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_reg <= 1'b0;
      fill_valid_reg <= 1'b0;
    end else begin
      req_credit_reg <= l1_req_credit;
      fill_valid_reg <= l1_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_line_reg <= l1_fill_line;
    fill_data_reg <= l1_fill_data;
  end

  // link traffic is dropped until every partition has initialized its tags
  logic req_credit_return;
  logic fill_accept;

  assign req_credit_return = req_credit_reg && link_enable;
  assign fill_accept = fill_valid_reg && link_enable;

  // miss buffers
  logic [PART_LINE_BITS-1:0] miss_entry [PARTITIONS][MISS_BUF_DEPTH];
  logic [MISS_PTR_BITS-1:0]  miss_write_ptr [PARTITIONS];
  logic [MISS_PTR_BITS-1:0]  miss_read_ptr [PARTITIONS];
  logic [MISS_PTR_BITS:0]    miss_count [PARTITIONS];
  logic [PARTITIONS-1:0]     miss_pending;
  logic [PARTITIONS-1:0]     miss_pop;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_miss
    assign miss_pending[part] = miss_count[part] != '0;

    always_ff @(posedge clk) begin
      if (part_miss_valid[part]) begin
        miss_entry[part][miss_write_ptr[part]] <= part_miss_line[part*PART_LINE_BITS +: PART_LINE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_write_ptr[part] <= '0;
        miss_read_ptr[part] <= '0;
        miss_count[part] <= '0;
      end else begin
        if (part_miss_valid[part]) begin
          miss_write_ptr[part] <= miss_write_ptr[part] + 1'b1;
        end
        if (miss_pop[part]) begin
          miss_read_ptr[part] <= miss_read_ptr[part] + 1'b1;
        end
        miss_count[part] <= miss_count[part] + (MISS_PTR_BITS + 1)'(part_miss_valid[part]) - (MISS_PTR_BITS + 1)'(miss_pop[part]);
      end
    end
  end

  // round-robin request arbiter
  logic [PART_BITS-1:0]      last_grant;
  logic [PART_BITS-1:0]      grant_index;
  logic                      grant_found;
  logic [PART_BITS-1:0]      candidate;
  logic [REQ_COUNT_BITS-1:0] req_credit_count;
  logic                      req_send;

  always_comb begin
    grant_found = 1'b0;
    grant_index = '0;
    for (int offset = 1; offset <= PARTITIONS; offset++) begin
      candidate = last_grant + PART_BITS'(offset);
      if (!grant_found && miss_pending[candidate]) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign req_send = grant_found && link_enable && (req_credit_count != '0);

  always_comb begin
    miss_pop = '0;
    miss_pop[grant_index] = req_send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= PART_BITS'(PARTITIONS - 1);
      req_credit_count <= REQ_COUNT_BITS'(REQ_CREDITS);
      l1_req_valid <= 1'b0;
      part_miss_credit <= '0;
    end else begin
      if (req_send) begin
        last_grant <= grant_index;
      end
      req_credit_count <= req_credit_count + REQ_COUNT_BITS'(req_credit_return) - REQ_COUNT_BITS'(req_send);
      l1_req_valid <= req_send;
      part_miss_credit <= miss_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (req_send) begin
      l1_req_line <= {miss_entry[grant_index][miss_read_ptr[grant_index]], grant_index};
    end
  end

  // fill buffers
  logic [FILL_BUFFERS-1:0]   fill_busy;
  logic [PART_BITS-1:0]      fill_part [FILL_BUFFERS];
  logic [PART_LINE_BITS-1:0] fill_line [FILL_BUFFERS];
  logic [DATA_BITS-1:0]      fill_data [FILL_BUFFERS];
  logic [FILL_BUFFERS-1:0]   fill_older [FILL_BUFFERS];
  logic [FILL_BUFFERS-1:0]   fill_alloc;
  logic [FILL_BUFFERS-1:0]   fill_eligible;
  logic [FILL_BUFFERS-1:0]   fill_send;
  logic                      fill_send_any;
  logic                      alloc_found;

  // first free buffer takes the fill, the L1's credits guarantee one
  always_comb begin
    fill_alloc = '0;
    alloc_found = 1'b0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      if (!alloc_found && !fill_busy[buffer]) begin
        alloc_found = 1'b1;
        fill_alloc[buffer] = fill_accept;
      end
    end
  end

  // per-partition fill credits
  logic [FILL_COUNT_BITS-1:0] fill_credit_count [PARTITIONS];
  logic [PARTITIONS-1:0]      fill_credit_ready;
  logic [PARTITIONS-1:0]      fill_taken;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_fill_credit
    assign fill_credit_ready[part] = fill_credit_count[part] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_credit_count[part] <= FILL_COUNT_BITS'(FILL_BUF_DEPTH);
      end else begin
        fill_credit_count[part] <= fill_credit_count[part] + FILL_COUNT_BITS'(part_fill_credit[part]) - FILL_COUNT_BITS'(fill_taken[part]);
      end
    end
  end

  // oldest buffer whose partition has a credit goes out, one a cycle
  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      fill_eligible[buffer] = fill_busy[buffer] && link_enable && fill_credit_ready[fill_part[buffer]];
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      fill_send[buffer] = fill_eligible[buffer];
      for (int other = 0; other < FILL_BUFFERS; other++) begin
        if (other != buffer && fill_eligible[other] && fill_older[other][buffer]) begin
          fill_send[buffer] = 1'b0;
        end
      end
    end
  end

  assign fill_send_any = |fill_send;

  always_comb begin
    fill_taken = '0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      if (fill_send[buffer]) begin
        fill_taken[fill_part[buffer]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= '0;
    end else begin
      fill_busy <= (fill_busy & ~fill_send) | fill_alloc;
    end
  end

  // age matrix, a new buffer is younger than every other
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      for (int other = 0; other < FILL_BUFFERS; other++) begin
        if (fill_alloc[buffer]) begin
          fill_older[other][buffer] <= 1'b1;
          fill_older[buffer][other] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      if (fill_alloc[buffer]) begin
        fill_part[buffer] <= fill_line_reg[PART_BITS-1:0];
        fill_line[buffer] <= fill_line_reg[LINE_BITS-1:PART_BITS];
        fill_data[buffer] <= fill_data_reg;
      end
    end
  end

  // partition fill registers, line and data shared by the four ports
  logic [PART_LINE_BITS-1:0] fill_out_line;
  logic [DATA_BITS-1:0]      fill_out_data;
  logic [PART_LINE_BITS-1:0] fill_select_line;
  logic [DATA_BITS-1:0]      fill_select_data;

  always_comb begin
    fill_select_line = '0;
    fill_select_data = '0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      if (fill_send[buffer]) begin
        fill_select_line = fill_line[buffer];
        fill_select_data = fill_data[buffer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_fill_valid <= '0;
      l1_fill_credit <= 1'b0;
    end else begin
      part_fill_valid <= fill_taken;
      l1_fill_credit <= fill_send_any;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_send_any) begin
      fill_out_line <= fill_select_line;
      fill_out_data <= fill_select_data;
    end
  end

  assign part_fill_line = {PARTITIONS{fill_out_line}};
  assign part_fill_data = {PARTITIONS{fill_out_data}};

endmodule
