// FFT stage with its delay line in a single-port RAM

module sb_fft_stage_ram #(
  parameter  int STAGE          = 1,
  parameter  int RESET_POSITION = 0,
  localparam int WIDTH          = 16,
  localparam int POSITION_BITS  = 11 - STAGE,
  localparam int ADDRESS_BITS   = 9 - STAGE
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    ram_ce,
  output logic                    ram_we,
  output logic [ADDRESS_BITS-1:0] ram_addr,
  output logic [4*WIDTH-1:0]      ram_wdata,
  input  logic [4*WIDTH-1:0]      ram_rdata
);

  logic [POSITION_BITS-1:0] position;
  logic [ADDRESS_BITS-1:0]  pair;
  logic [2*WIDTH-1:0]       held;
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

  // Access the RAM on every step after reset, writing after odd positions
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= 1'b1;
      ram_we <= position[0];
    end
  end

  // Write the finished pair, or read the pair written D/2 - 2 pairs before.
  // Its low half reaches the butterfly exactly D steps after it was formed.
  assign pair = position[ADDRESS_BITS:1];

  always_ff @(posedge clk) begin
    if (position[0])
      ram_addr <= pair;
    else
      ram_addr <= pair + ADDRESS_BITS'(2);
  end

  // Collect the even sample in the low half and the odd sample in the high half
  always_ff @(posedge clk) begin
    if (position[0])
      ram_wdata[4*WIDTH-1:2*WIDTH] <= {feedback_im, feedback_re};
    else
      ram_wdata[2*WIDTH-1:0] <= {feedback_im, feedback_re};
  end

  // Unpack the read word. Read data is valid for one cycle only, so the high half is held.
  always_ff @(posedge clk) begin
    if (position[0]) begin
      {delayed_im, delayed_re} <= ram_rdata[2*WIDTH-1:0];
      held <= ram_rdata[4*WIDTH-1:2*WIDTH];
    end else begin
      {delayed_im, delayed_re} <= held;
    end
  end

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
