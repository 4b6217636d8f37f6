// Hann window

module sb_window (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic        [9:0]  position;
  logic        [9:0]  folded;
  logic        [15:0] rom_coefficient;
  logic        [15:0] coefficient;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;

  // Count positions two steps ahead of the sample register
  always_ff @(posedge clk) begin
    if (rst)
      position <= 10'd1;
    else
      position <= position + 10'd1;
  end

  // Fold the position onto 0 to 512, the window being symmetric
  always_ff @(posedge clk) begin
    if (rst)
      folded <= 10'd0;
    else if (position[9])
      folded <= 10'd0 - position;
    else
      folded <= position;
  end

  sb_hann_rom u_rom (
    .index       (folded),
    .coefficient (rom_coefficient)
  );

  // Capture the sample and its coefficient
  always_ff @(posedge clk) begin
    coefficient <= rom_coefficient;
    sample_re <= in_i;
    sample_im <= in_q;
  end

  // Multiply, round 12 fraction bits off and keep 16 bits. |x h| < 2^27,
  // so the result never needs saturation.
  always_ff @(posedge clk) begin
    out_re <= 16'((sample_re * signed'({1'b0, coefficient}) + 29'sd2048) >>> 12);
    out_im <= 16'((sample_im * signed'({1'b0, coefficient}) + 29'sd2048) >>> 12);
  end

endmodule
