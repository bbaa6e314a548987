module icf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_reg;
  logic stage2_reg;

  // both stages clear at the first edge of a low port, release takes two edges
  always_ff @(posedge clk) begin
    stage1_reg <= rst_async_n;
    stage2_reg <= stage1_reg & rst_async_n;
  end

  // the port drives the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_async_n : stage2_reg;

endmodule
