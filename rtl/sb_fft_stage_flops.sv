// FFT stage with its delay line in flops

module sb_fft_stage_flops #(
  parameter  int STAGE          = 6,
  parameter  int RESET_POSITION = 0,
  localparam int WIDTH          = 18,
  localparam int POSITION_BITS  = 11 - STAGE,
  localparam int DEPTH          = 1 << (10 - STAGE)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  logic [POSITION_BITS-1:0] position;
  logic [2*WIDTH-1:0]       line [DEPTH];
  logic signed [WIDTH-1:0]  feedback_re;
  logic signed [WIDTH-1:0]  feedback_im;
  logic signed [WIDTH-1:0]  delayed_re;
  logic signed [WIDTH-1:0]  delayed_im;
  logic signed [WIDTH-1:0]  butterfly_re;
  logic signed [WIDTH-1:0]  butterfly_im;

  // Count the position of the input sample
  always_ff @(posedge clk) begin
    if (rst)
      position <= POSITION_BITS'(RESET_POSITION);
    else
      position <= position + 1'b1;
  end

  sb_fft_butterfly #(.IN_WIDTH(WIDTH), .OUT_WIDTH(WIDTH), .SCALE(1'b1)) u_butterfly (
    .clk         (clk),
    .phase       (position[POSITION_BITS-1]),
    .x_re        (x_re),
    .x_im        (x_im),
    .delayed_re  (delayed_re),
    .delayed_im  (delayed_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im),
    .out_re      (butterfly_re),
    .out_im      (butterfly_im)
  );

  // Shift the feedback samples along
  always_ff @(posedge clk) begin
    line[0] <= {feedback_im, feedback_re};
    for (int i = 1; i < DEPTH; i++)
      line[i] <= line[i-1];
  end

  assign {delayed_im, delayed_re} = line[DEPTH-1];

  // Rotate by -j after odd stages
  if (STAGE % 2 == 1) begin : g_rotate
    logic quarter;

    // Decode the turn alongside the butterfly output, whose position is D
    // behind the counter, so the counter's upper bit is inverted
    always_ff @(posedge clk) begin
      quarter <= ~position[POSITION_BITS-1] & position[POSITION_BITS-2];
    end

    sb_fft_rotate_j #(.WIDTH(WIDTH)) u_rotate (
      .clk     (clk),
      .quarter (quarter),
      .in_re   (butterfly_re),
      .in_im   (butterfly_im),
      .out_re  (out_re),
      .out_im  (out_im)
    );
  end else begin : g_direct
    assign out_re = butterfly_re;
    assign out_im = butterfly_im;
  end

endmodule
