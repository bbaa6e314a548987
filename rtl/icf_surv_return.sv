module icf_surv_return #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [LANES-1:0]                       surv_valid,
  input  logic [LANES*icf_pkg::RAY_BITS-1:0]      surv_ray,
  input  logic [LANES*icf_pkg::INSTANCE_BITS-1:0] surv_instance,
  output logic [LANES-1:0]                       surv_credit,

  output logic [1:0]                             head_valid,
  output logic [2*icf_pkg::RAY_BITS-1:0]          head_ray,
  output logic [2*icf_pkg::KEY_BITS-1:0]          head_key,
  input  logic [1:0]                             take_count,

  output logic                                   idle
);

  localparam int RAY_BITS = icf_pkg::RAY_BITS;
  localparam int KEY_BITS = icf_pkg::KEY_BITS;
  localparam int DEPTH = icf_pkg::SURV_BUF_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS = RAY_BITS + KEY_BITS;
  localparam int OWED_BITS = $clog2(DEPTH) + 1;

  logic [ENTRY_BITS-1:0]   buffer_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] fill;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [LANES-1:0]        credit_q;
  logic                    owed_empty;

  logic [ENTRY_BITS-1:0]   lane_entry [LANES];
  logic [POINTER_BITS-1:0] lane_rank [LANES];
  logic [POINTER_BITS-1:0] arrivals;
  logic [ENTRY_BITS-1:0]   arrival [2];
  logic [ENTRY_BITS-1:0]   stored [2];
  logic [ENTRY_BITS-1:0]   head [2];

  // the key drops instance bits 3:2, which equal the group index
  always_comb begin
    arrivals = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_entry[i] = {surv_instance[i*24+4 +: 20], surv_instance[i*24 +: 2], surv_ray[i*RAY_BITS +: RAY_BITS]};
      lane_rank[i] = arrivals;
      arrivals = arrivals + POINTER_BITS'(surv_valid[i]);
    end
  end

  // first two arrivals of this cycle
  always_comb begin
    arrival[0] = '0;
    arrival[1] = '0;
    for (int i = 0; i < LANES; i++) begin
      if (surv_valid[i] & (lane_rank[i] == POINTER_BITS'(0))) begin
        arrival[0] = lane_entry[i];
      end
      if (surv_valid[i] & (lane_rank[i] == POINTER_BITS'(1))) begin
        arrival[1] = lane_entry[i];
      end
    end
  end

  // Every arrival is written, and the read pointer steps over arrivals taken straight from the
  // channel register, so the write side never waits for the batch table's decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (surv_valid[i]) begin
        buffer_q[INDEX_BITS'(write_pointer_q + lane_rank[i])] <= lane_entry[i];
      end
    end
  end

  assign fill = write_pointer_q - read_pointer_q;
  assign stored[0] = buffer_q[INDEX_BITS'(read_pointer_q)];
  assign stored[1] = buffer_q[INDEX_BITS'(read_pointer_q + POINTER_BITS'(1))];

  always_comb begin
    head[0] = (fill != '0) ? stored[0] : arrival[0];
    if (fill > POINTER_BITS'(1)) begin
      head[1] = stored[1];
    end
    else if (fill == POINTER_BITS'(1)) begin
      head[1] = arrival[0];
    end
    else begin
      head[1] = arrival[1];
    end
    head_valid[0] = (fill + arrivals) > POINTER_BITS'(0);
    head_valid[1] = (fill + arrivals) > POINTER_BITS'(1);
    for (int k = 0; k < 2; k++) begin
      head_ray[k*RAY_BITS +: RAY_BITS] = head[k][RAY_BITS-1:0];
      head_key[k*KEY_BITS +: KEY_BITS] = head[k][ENTRY_BITS-1:RAY_BITS];
    end
  end

  // the take count arrives late, so both steps of the read pointer are prepared
  always_comb begin
    case (take_count)
      2'd1: read_pointer_next = read_pointer_q + POINTER_BITS'(1);
      2'd2: read_pointer_next = read_pointer_q + POINTER_BITS'(2);
      default: read_pointer_next = read_pointer_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end
    else begin
      write_pointer_q <= write_pointer_q + arrivals;
      read_pointer_q <= read_pointer_next;
    end
  end

  // credits return as survivors leave, at most one a lane each cycle
  if (LANES >= 2) begin : g_direct
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end
      else begin
        for (int i = 0; i < LANES; i++) begin
          credit_q[i] <= take_count > 2'(i);
        end
      end
    end

    assign owed_empty = 1'b1;
  end
  else begin : g_owed
    logic [OWED_BITS-1:0] owed_q;
    logic [OWED_BITS-1:0] owed_total;

    assign owed_total = owed_q + OWED_BITS'(take_count);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q <= '0;
        credit_q <= '0;
      end
      else begin
        owed_q <= (owed_total != '0) ? owed_total - OWED_BITS'(1) : '0;
        credit_q <= owed_total != '0;
      end
    end

    assign owed_empty = owed_q == '0;
  end

  assign surv_credit = credit_q;
  assign idle = (fill == '0) & !(|surv_valid) & owed_empty;

endmodule
