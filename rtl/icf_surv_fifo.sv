module icf_surv_fifo #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    in_valid,
  input  logic [LANES*16-1:0] in_ray,
  input  logic [LANES*24-1:0] in_instance,
  input  logic [LANES-1:0]    credit_in,

  output logic [LANES-1:0]    surv_valid,
  output logic [LANES*16-1:0] surv_ray,
  output logic [LANES*24-1:0] surv_instance,
  output logic [4:0]          count
);

  import icf_pkg::*;

  localparam int DEPTH = SURV_FIFO_DEPTH;
  localparam int WIDTH = 40;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [3:0]       head_q;
  logic [3:0]       tail_q;
  logic [4:0]       count_q;
  logic [4:0]       credit_q;
  logic [WIDTH-1:0] in_word [LANES];
  logic [3:0]       in_rank [LANES];
  logic [3:0]       in_count;
  logic [3:0]       returned;
  logic [4:0]       ready_count;
  logic [3:0]       out_count;
  logic [LANES-1:0] out_valid;
  logic [WIDTH-1:0] out_word [LANES];
  logic [LANES-1:0]    surv_valid_q;
  logic [LANES*16-1:0] surv_ray_q;
  logic [LANES*24-1:0] surv_instance_q;

  always_comb begin
    in_count = 4'd0;
    returned = 4'd0;
    for (int j = 0; j < LANES; j++) begin
      in_word[j] = {in_instance[j*24 +: 24], in_ray[j*16 +: 16]};
      in_rank[j] = in_count;
      in_count = in_count + {3'd0, in_valid[j]};
      returned = returned + {3'd0, credit_in[j]};
    end
  end

  // up to LANES leave, bounded by the entries present and the credits
  always_comb begin
    ready_count = count_q + 5'(in_count);
    out_count = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      out_valid[k] = (5'(k) < ready_count) & (5'(k) < credit_q);
      out_count = out_count + {3'd0, out_valid[k]};
    end
  end

  // stored entries first, then this cycle's survivors in lane order
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [3:0] position;
      position = head_q + 4'(k);
      out_word[k] = mem[position];
      if (5'(k) >= count_q) begin
        for (int j = 0; j < LANES; j++) begin
          if (in_valid[j] && (5'(in_rank[j]) == (5'(k) - count_q))) begin
            out_word[k] = in_word[j];
          end
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_we;
    logic [WIDTH-1:0] entry_word;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    always_comb begin
      entry_we = 1'b0;
      entry_word = in_word[0];
      for (int j = 0; j < LANES; j++) begin
        if (in_valid[j] && ((tail_q + in_rank[j]) == 4'(e))) begin
          entry_we = 1'b1;
          entry_word = in_word[j];
        end
      end
    end

    icf_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_we),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_word;
    end

    assign mem[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 4'd0;
      tail_q <= 4'd0;
      count_q <= 5'd0;
      credit_q <= 5'(SURV_BUF_DEPTH);
      surv_valid_q <= '0;
    end else begin
      head_q <= head_q + out_count;
      tail_q <= tail_q + in_count;
      count_q <= count_q + 5'(in_count) - 5'(out_count);
      credit_q <= credit_q + 5'(returned) - 5'(out_count);
      surv_valid_q <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (out_valid[k]) begin
        surv_ray_q[k*16 +: 16] <= out_word[k][15:0];
        surv_instance_q[k*24 +: 24] <= out_word[k][39:16];
      end
    end
  end

  assign surv_valid = surv_valid_q;
  assign surv_ray = surv_ray_q;
  assign surv_instance = surv_instance_q;
  assign count = count_q;

endmodule
