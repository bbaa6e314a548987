module icf_shift_clock_gen (
  input  logic       scan_clk,
  input  logic       scan_en,
  output logic [3:0] shift_clk
);

  logic [1:0] count;

  // scan_en low clears the count at once, so the first pulse after scan_en rises
  // is always shift_clk[0] even when scan_clk stopped in mid-sequence
  always_ff @(posedge scan_clk or negedge scan_en) begin
    if (!scan_en) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // the gate latch is open while scan_clk is low, so phase N passes the high
  // pulse that starts with count N and every phase is low while scan_clk is low
  logic [3:0] phase_enable;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    assign phase_enable[phase] = scan_en && (count == phase);

    icf_clock_gate u_gate (
      .clk     (scan_clk),
      .enable  (phase_enable[phase]),
      .scan_en (1'b0),
      .gclk    (shift_clk[phase])
    );
  end

endmodule
