// FFT radix-2 butterfly

module sb_fft_butterfly #(
  parameter int IN_WIDTH  = 16,
  parameter int OUT_WIDTH = 16,
  parameter bit SCALE     = 1'b1
) (
  input  logic                        clk,
  input  logic                        phase,
  input  logic signed [IN_WIDTH-1:0]  x_re,
  input  logic signed [IN_WIDTH-1:0]  x_im,
  input  logic signed [OUT_WIDTH-1:0] delayed_re,
  input  logic signed [OUT_WIDTH-1:0] delayed_im,
  output logic signed [OUT_WIDTH-1:0] feedback_re,
  output logic signed [OUT_WIDTH-1:0] feedback_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int WIDE = OUT_WIDTH + 2;
  localparam logic signed [WIDE-1:0] ROUND = SCALE ? WIDE'(1) : WIDE'(0);

  logic signed [WIDE-1:0]      sum_re;
  logic signed [WIDE-1:0]      sum_im;
  logic signed [WIDE-1:0]      difference_re;
  logic signed [WIDE-1:0]      difference_im;
  logic signed [WIDE-1:0]      difference_shifted_re;
  logic signed [WIDE-1:0]      difference_shifted_im;

  function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [WIDE-1:0] value);
    if (value[WIDE-1:OUT_WIDTH-1] == '0 || value[WIDE-1:OUT_WIDTH-1] == '1)
      return value[OUT_WIDTH-1:0];
    else if (value[WIDE-1])
      return {1'b1, {(OUT_WIDTH-1){1'b0}}};
    else
      return {1'b0, {(OUT_WIDTH-1){1'b1}}};
  endfunction

  // Add and subtract with the rounding half
  assign sum_re = WIDE'(delayed_re) + WIDE'(x_re) + ROUND;
  assign sum_im = WIDE'(delayed_im) + WIDE'(x_im) + ROUND;
  assign difference_re = WIDE'(delayed_re) - WIDE'(x_re) + ROUND;
  assign difference_im = WIDE'(delayed_im) - WIDE'(x_im) + ROUND;

  assign difference_shifted_re = SCALE ? difference_re >>> 1 : difference_re;
  assign difference_shifted_im = SCALE ? difference_im >>> 1 : difference_im;

  // Store the input in the first half and the difference in the second.
  // Only the difference can overflow, at +2^(OUT_WIDTH-1).
  assign feedback_re = phase ? limit(difference_shifted_re) : OUT_WIDTH'(x_re);
  assign feedback_im = phase ? limit(difference_shifted_im) : OUT_WIDTH'(x_im);

  // Emit the stored difference in the first half and the sum in the second
  always_ff @(posedge clk) begin
    if (phase) begin
      out_re <= OUT_WIDTH'(SCALE ? sum_re >>> 1 : sum_re);
      out_im <= OUT_WIDTH'(SCALE ? sum_im >>> 1 : sum_im);
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

endmodule
