// Test clock mux

module sb_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The kit has no mux cell. An AO22 with an inverted select keeps both clock
  // arcs on one named cell, so case analysis on scan_mode blocks one of them
  // and synthesis cannot restructure the clock path.
  INVx1_ASAP7_75t_L u_select_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (test_clk),
    .A2 (scan_mode),
    .B1 (func_clk),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
