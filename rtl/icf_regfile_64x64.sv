module icf_regfile_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic [63:0] bypass_q;

  // bist mux
  assign macro_wen = bist_en ? bist_wen : wen;
  assign macro_waddr = bist_en ? bist_addr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? {64{1'b1}} : wmask;
  assign macro_ren = bist_en ? bist_ren : ren;
  assign macro_raddr = bist_en ? bist_addr : raddr;

  fakeregfile_64x64 u_regfile (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  // test bypass
  // In test mode the macro output is replaced by the last write data, so no scan flop captures an unknown.
  always_ff @(posedge clk) begin
    if (macro_wen) begin
      bypass_q <= macro_wdata;
    end
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
