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

  localparam int WIDE = OUT_WIDTH + 1;
  localparam logic signed [WIDE-1:0] ROUND = SCALE ? WIDE'(1) : WIDE'(0);

  logic signed [WIDE-1:0]      sum_re;
  logic signed [WIDE-1:0]      sum_im;
  logic signed [WIDE-1:0]      difference_re;
  logic signed [WIDE-1:0]      difference_im;
  logic signed [OUT_WIDTH-1:0] difference_scaled_re;
  logic signed [OUT_WIDTH-1:0] difference_scaled_im;

  // Add and subtract with the rounding half
  assign sum_re = WIDE'(delayed_re) + WIDE'(x_re) + ROUND;
  assign sum_im = WIDE'(delayed_im) + WIDE'(x_im) + ROUND;
  assign difference_re = WIDE'(delayed_re) - WIDE'(x_re) + ROUND;
  assign difference_im = WIDE'(delayed_im) - WIDE'(x_im) + ROUND;

  // Scale the difference. It needs no saturation, because windowed frames
  // never fill the word.
  assign difference_scaled_re = OUT_WIDTH'(SCALE ? difference_re >>> 1 : difference_re);
  assign difference_scaled_im = OUT_WIDTH'(SCALE ? difference_im >>> 1 : difference_im);

  // Store the input in the first half and the difference in the second
  assign feedback_re = phase ? difference_scaled_re : OUT_WIDTH'(x_re);
  assign feedback_im = phase ? difference_scaled_im : OUT_WIDTH'(x_im);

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
