module icf_cmd_sync #(
  parameter int WIDTH = 2
) (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic [WIDTH-1:0] apb_command,
  output logic             apb_pending,

  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [WIDTH-1:0] core_command
);

  // apb side: commands written during a handshake wait and go after it
  logic [WIDTH-1:0] queued;
  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             handshake_idle;

  icf_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign handshake_idle = !request && !acknowledge_sync;

  // The APB reset drops the request but keeps held, because the core can still be
  // taking held for up to two of its edges after the request falls.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      queued <= '0;
      request <= 1'b0;
    end else if (handshake_idle && (queued != '0)) begin
      queued <= apb_command;
      held <= queued;
      request <= 1'b1;
    end else begin
      queued <= queued | apb_command;
      if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  assign apb_pending = request || acknowledge_sync || (queued != '0);

  // core side
  // the request synchronizer and the acknowledge are kept through a core reset,
  // and the acknowledge can only fall in reset. a command the core has taken is
  // then never taken again, and one it has not taken is taken after the reset.
  logic request_sync;

  icf_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= acknowledge && request_sync;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // held changes only on the edge at which the request rises
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_command <= '0;
    end else if (request_sync && !acknowledge) begin
      core_command <= held;
    end else begin
      core_command <= '0;
    end
  end

endmodule
