// Scan clock select

module nbu_clock_mux (
  input clk_func,
  input clk_test,
  input select_test,
  output clk_out
);

  wire select_func;

  // Build the mux from kit cells
  // A mux written as an expression comes out of synthesis with a second path
  // from clk_test to the output, which no case analysis cuts, so the APB
  // registers would be timed on both clocks. The functional constraints
  // disable the clk_test leg of u_mux by name.
  INVx1_ASAP7_75t_R u_select (
    .A(select_test),
    .Y(select_func)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_func),
    .B2(select_func),
    .Y(clk_out)
  );

endmodule
