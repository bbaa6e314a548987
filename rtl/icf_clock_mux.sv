module icf_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // kit cells keep the mux out of logic optimization, so the clock path has fixed pins
  INVx1_ASAP7_75t_R u_sel_inv (
    .Y (sel_n),
    .A (sel)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n)
  );

endmodule
