// FFT twiddle multiplier

module sb_fft_twiddle #(
  parameter int WIDTH          = 18,
  parameter int FINE_BITS      = 6,
  parameter int RESET_POSITION = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int POSITION_BITS = FINE_BITS + 4;
  localparam int SHIFT = 6 - FINE_BITS;
  localparam int WIDE = WIDTH + 18;

  logic [POSITION_BITS-1:0] position;
  logic [3:0]               coarse;
  logic [9:0]               exponent;

  logic [7:0]  octant_index;
  logic [14:0] rom_cosine;
  logic [13:0] rom_sine;
  logic [14:0] table_cosine;
  logic [13:0] table_sine;
  logic        exchange;
  logic        negate_cosine;
  logic        negate_sine;

  logic signed [15:0] cosine_magnitude;
  logic signed [15:0] sine_magnitude;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] factor_sum;
  logic signed [15:0] factor_im;
  logic signed [15:0] factor_re;

  logic signed [WIDTH-1:0] re_1;
  logic signed [WIDTH-1:0] im_1;
  logic signed [WIDTH:0]   sum_1;

  logic signed [WIDTH+8:0] sum_high_2;
  logic signed [WIDTH+9:0] sum_low_2;
  logic signed [WIDTH+7:0] im_high_2;
  logic signed [WIDTH+8:0] im_low_2;
  logic signed [WIDTH+7:0] re_high_2;
  logic signed [WIDTH+8:0] re_low_2;

  logic signed [WIDE-1:0] sum_product;

  // Count the position that reaches the input register two steps later
  always_ff @(posedge clk) begin
    if (rst)
      position <= POSITION_BITS'(RESET_POSITION);
    else
      position <= position + 1'b1;
  end

  // Form the exponent from the fine index and the bit-reversed coarse digit
  assign coarse = {position[FINE_BITS], position[FINE_BITS+1], position[FINE_BITS+2], position[FINE_BITS+3]};

  always_ff @(posedge clk) begin
    exponent <= 10'(position[FINE_BITS-1:0] * coarse) << SHIFT;
  end

  // Fold the exponent into the first octant and look it up
  assign octant_index = (exponent[7:0] > 8'd128) ? 8'd0 - exponent[7:0] : exponent[7:0];

  sb_twiddle_rom u_rom (
    .index  (octant_index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk) begin
    table_cosine <= rom_cosine;
    table_sine <= rom_sine;
    exchange <= (exponent[7:0] > 8'd128) ^ exponent[8];
    negate_cosine <= exponent[9] ^ exponent[8];
    negate_sine <= exponent[9];
  end

  // Restore the quadrant and form C, C - S and C + S
  assign cosine_magnitude = exchange ? 16'(table_sine) : 16'(table_cosine);
  assign sine_magnitude = exchange ? 16'(table_cosine) : 16'(table_sine);
  assign cosine = negate_cosine ? -cosine_magnitude : cosine_magnitude;
  assign sine = negate_sine ? -sine_magnitude : sine_magnitude;

  always_ff @(posedge clk) begin
    factor_sum <= cosine;
    factor_im <= cosine - sine;
    factor_re <= cosine + sine;
  end

  // Add the operands for three products in place of four:
  // re C + im S = (re + im) C - im (C - S) and im C - re S = (re + im) C - re (C + S)
  always_ff @(posedge clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
    sum_1 <= (WIDTH+1)'(in_re) + (WIDTH+1)'(in_im);
  end

  // Multiply by the upper and lower bytes of each factor
  always_ff @(posedge clk) begin
    sum_high_2 <= sum_1 * signed'(factor_sum[15:8]);
    sum_low_2 <= sum_1 * signed'({1'b0, factor_sum[7:0]});
    im_high_2 <= im_1 * signed'(factor_im[15:8]);
    im_low_2 <= im_1 * signed'({1'b0, factor_im[7:0]});
    re_high_2 <= re_1 * signed'(factor_re[15:8]);
    re_low_2 <= re_1 * signed'({1'b0, factor_re[7:0]});
  end

  // Sum the partial products with the rounding half and drop the fraction
  assign sum_product = (WIDE'(sum_high_2) <<< 8) + WIDE'(sum_low_2) + WIDE'(8192);

  always_ff @(posedge clk) begin
    out_re <= WIDTH'((sum_product - (WIDE'(im_high_2) <<< 8) - WIDE'(im_low_2)) >>> 14);
    out_im <= WIDTH'((sum_product - (WIDE'(re_high_2) <<< 8) - WIDE'(re_low_2)) >>> 14);
  end

endmodule
