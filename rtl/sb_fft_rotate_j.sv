// FFT trivial rotation

module sb_fft_rotate_j #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    quarter,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // Multiply by -j where the quarter turn is flagged
  always_ff @(posedge clk) begin
    if (quarter) begin
      out_re <= in_im;
      out_im <= -in_re;
    end else begin
      out_re <= in_re;
      out_im <= in_im;
    end
  end

endmodule
