// Reset synchronizer

module sb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_en,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;

  sb_async_flop u_first (
    .clk       (clk),
    .rst_n     (arst_n),
    .d         (1'b1),
    .q         (first_stage),
    .scan_in   (1'b0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  sb_async_flop u_second (
    .clk       (clk),
    .rst_n     (arst_n),
    .d         (first_stage),
    .q         (rst_n),
    .scan_in   (1'b0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

endmodule
