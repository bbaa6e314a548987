module icf_input_stage
  import icf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [SLOTS-1:0]                 cand_valid,
  input  logic [SLOTS*CAND_BITS-1:0]       cand_data,
  output logic                             cand_ready,

  input  logic [PARTITIONS*LANES-1:0]      cand_credit,
  input  logic                             init_done_all,
  input  logic                             hold_input,

  output logic [PARTITIONS*SLOTS-1:0]      part_valid,
  output logic [SLOTS*CAND_BITS-1:0]       part_data
);

  localparam int CREDIT_BITS = $clog2(CAND_QUEUE_DEPTH) + 1;

  logic [SLOTS-1:0]             valid_q;
  logic [SLOTS*CAND_BITS-1:0]   data_q;
  logic [CREDIT_BITS-1:0]       credit_q [PARTITIONS];
  logic [CREDIT_BITS-1:0]       credit_next [PARTITIONS];
  logic [CREDIT_BITS-1:0]       arrived [PARTITIONS];
  logic [CREDIT_BITS-1:0]       returned [PARTITIONS];
  logic [CREDIT_BITS-1:0]       needed;
  logic [PARTITIONS-1:0]        room;
  logic                         ready_q;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end
    else begin
      valid_q <= cand_valid & {SLOTS{ready_q}};
    end
  end

  always_ff @(posedge clk) begin
    data_q <= cand_data;
  end

  // partition masks from instance bits 3:2
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < SLOTS; i++) begin
        part_valid[p*SLOTS + i] = valid_q[i] & (data_q[i*CAND_BITS + 18 +: 2] == 2'(p));
      end
    end
  end

  assign part_data = data_q;

  // queue credits
  // The transfer in the port register is counted here. The one that may happen on the next
  // edge is still unknown, so while cand_ready is high eight more credits are held back.
  always_comb begin
    needed = ready_q ? CREDIT_BITS'(2 * SLOTS) : CREDIT_BITS'(SLOTS);
    for (int p = 0; p < PARTITIONS; p++) begin
      arrived[p] = '0;
      returned[p] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        arrived[p] = arrived[p] + CREDIT_BITS'(part_valid[p*SLOTS + i]);
      end
      for (int l = 0; l < LANES; l++) begin
        returned[p] = returned[p] + CREDIT_BITS'(cand_credit[p*LANES + l]);
      end
      credit_next[p] = credit_q[p] - arrived[p] + returned[p];
      room[p] = credit_next[p] >= needed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credit_q[p] <= CREDIT_BITS'(CAND_QUEUE_DEPTH);
      end
      ready_q <= 1'b0;
    end
    else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credit_q[p] <= credit_next[p];
      end
      ready_q <= init_done_all & !hold_input & (&room);
    end
  end

  assign cand_ready = ready_q;

endmodule
