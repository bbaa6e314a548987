module icf_issue #(
  parameter int LANES = icf_pkg::LANES
) (
  input  logic                                     enable,
  input  logic                                     fill_busy,

  input  logic [LANES-1:0]                         queue_ready,
  input  logic [LANES*icf_pkg::CAND_KEEP_BITS-1:0] queue_data,
  output logic [$clog2(LANES+1)-1:0]               queue_take,

  input  logic [LANES-1:0]                         pick_valid,
  input  logic [LANES*5-1:0]                       pick_slot,
  input  logic [LANES*icf_pkg::CAND_KEEP_BITS-1:0] pick_data,
  output logic [LANES-1:0]                         pick_take,
  input  logic [5:0]                               replay_free,

  input  logic [LANES-1:0]                         t_valid,
  input  logic [LANES-1:0]                         t_replay,
  input  logic [LANES-1:0]                         d_valid,
  input  logic [LANES-1:0]                         d_replay,
  input  logic [LANES-1:0]                         s_valid,
  input  logic [4:0]                               surv_count,

  output logic [LANES-1:0]                         issue_valid,
  output logic [LANES-1:0]                         issue_replay,
  output logic [LANES*5-1:0]                       issue_slot,
  output logic [LANES*icf_pkg::CAND_KEEP_BITS-1:0] issue_cand
);

  import icf_pkg::*;

  localparam int WIDTH = CAND_KEEP_BITS;

  logic [5:0]       flight;
  logic [5:0]       flight_new;
  logic             survivor_room;
  logic             replay_room;
  logic             go;
  logic [1:0]       replays;
  logic [LANES-1:0] replay_lane;
  logic [1:0]       replay_group [LANES];
  logic [1:0]       new_count;

  // lookups already issued that may still need a survivor entry or a replay slot
  always_comb begin
    flight = {1'b0, surv_count};
    flight_new = 6'd0;
    for (int k = 0; k < LANES; k++) begin
      flight = flight + {5'd0, t_valid[k]} + {5'd0, d_valid[k]} + {5'd0, s_valid[k]};
      flight_new = flight_new + {5'd0, t_valid[k] & ~t_replay[k]} + {5'd0, d_valid[k] & ~d_replay[k]};
    end
  end

  assign survivor_room = (flight + 6'(LANES)) <= 6'(SURV_FIFO_DEPTH);
  assign replay_room = (flight_new + 6'(LANES)) <= replay_free;
  assign go = enable & ~fill_busy & survivor_room;

  // replays take lanes from the top, new candidates from lane 0
  always_comb begin
    replays = 2'd0;
    replay_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      replay_group[k] = 2'd0;
    end
    for (int g = 0; g < LANES; g++) begin
      if (pick_valid[g]) begin
        for (int k = 0; k < LANES; k++) begin
          if (2'(LANES - 1 - k) == replays) begin
            replay_lane[k] = 1'b1;
            replay_group[k] = 2'(g);
          end
        end
        replays = replays + 2'd1;
      end
    end
  end

  always_comb begin
    new_count = 2'd0;
    for (int k = 0; k < LANES; k++) begin
      logic take_new;
      take_new = go & replay_room & ~replay_lane[k] & queue_ready[k];
      issue_valid[k] = (go & replay_lane[k]) | take_new;
      issue_replay[k] = replay_lane[k];
      issue_slot[k*5 +: 5] = pick_slot[replay_group[k]*5 +: 5];
      if (replay_lane[k]) begin
        issue_cand[k*WIDTH +: WIDTH] = pick_data[replay_group[k]*WIDTH +: WIDTH];
      end else begin
        issue_cand[k*WIDTH +: WIDTH] = queue_data[k*WIDTH +: WIDTH];
      end
      new_count = new_count + {1'b0, take_new};
    end
    pick_take = go ? pick_valid : '0;
  end

  assign queue_take = ($clog2(LANES+1))'(new_count);

endmodule
