module icf_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        request_ce;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] bypass_q;
  logic        bypass_clk;
  logic        bypass_we;

  // bist multiplexer
  assign request_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // a functional write is asserted only together with ce
  assign bypass_we = bist_en ? (bist_ce & bist_we) : we;

  // the macro stays idle in test mode to keep shift power low
  assign macro_ce = request_ce & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // test bypass, clocked only by writes in test mode
  icf_clock_gate u_gate (
    .clk     (clk),
    .enable  (test_mode & bypass_we),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= macro_wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
