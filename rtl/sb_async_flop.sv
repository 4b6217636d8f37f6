// Flop with asynchronous reset and scan mux

module sb_async_flop #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q,
  input  logic scan_in,
  input  logic scan_en,
  input  logic scan_mode
);

  logic scan_en_n;
  logic d_n;
  logic clear_n;
  logic reset_pin_n;
  logic set_pin_n;

  // Select scan or functional data, inverted
  INVx1_ASAP7_75t_L u_scan_en_n (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AOI22xp5_ASAP7_75t_L u_scan_mux (
    .A1 (d),
    .A2 (scan_en_n),
    .B1 (scan_in),
    .B2 (scan_en),
    .Y  (d_n)
  );

  // Hold the reset off in test mode
  OR2x2_ASAP7_75t_L u_reset_hold (
    .A (rst_n),
    .B (scan_mode),
    .Y (clear_n)
  );

  // The flop stores the inverted data, so QN is the true value and the
  // reset value comes from the set pin.
  assign reset_pin_n = RESET_VALUE ? clear_n : 1'b1;
  assign set_pin_n   = RESET_VALUE ? 1'b1 : clear_n;

  DFFASRHQNx1_ASAP7_75t_L u_flop (
    .CLK    (clk),
    .D      (d_n),
    .RESETN (reset_pin_n),
    .SETN   (set_pin_n),
    .QN     (q)
  );

endmodule
