// FFT stage with its delay line in a two-port register file

module sb_fft_stage_rf #(
  parameter  int STAGE          = 3,
  parameter  int IN_WIDTH       = 16,
  parameter  int OUT_WIDTH      = 17,
  parameter  bit SCALE          = 1'b0,
  parameter  int DATA_BITS      = 64,
  parameter  int RESET_POSITION = 0,
  localparam int POSITION_BITS  = 11 - STAGE,
  localparam int ADDRESS_BITS   = 10 - STAGE
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic signed [IN_WIDTH-1:0]  x_re,
  input  logic signed [IN_WIDTH-1:0]  x_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic                        rf_we,
  output logic [ADDRESS_BITS-1:0]     rf_waddr,
  output logic [DATA_BITS-1:0]        rf_wdata,
  output logic [DATA_BITS-1:0]        rf_wmask,
  output logic                        rf_re,
  output logic [ADDRESS_BITS-1:0]     rf_raddr,
  input  logic [DATA_BITS-1:0]        rf_rdata
);

  logic [POSITION_BITS-1:0]    position;
  logic [2*OUT_WIDTH-1:0]      sample;
  logic signed [OUT_WIDTH-1:0] feedback_re;
  logic signed [OUT_WIDTH-1:0] feedback_im;
  logic signed [OUT_WIDTH-1:0] delayed_re;
  logic signed [OUT_WIDTH-1:0] delayed_im;
  logic signed [OUT_WIDTH-1:0] butterfly_re;
  logic signed [OUT_WIDTH-1:0] butterfly_im;
  logic [DATA_BITS-2*OUT_WIDTH-1:0] unused_rdata;

  // Count the position of the input sample
  always_ff @(posedge clk) begin
    if (rst)
      position <= POSITION_BITS'(RESET_POSITION);
    else
      position <= position + 1'b1;
  end

  sb_fft_butterfly #(.IN_WIDTH(IN_WIDTH), .OUT_WIDTH(OUT_WIDTH), .SCALE(SCALE)) u_butterfly (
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

  // Write and read on every step after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_we <= 1'b0;
      rf_re <= 1'b0;
    end else begin
      rf_we <= 1'b1;
      rf_re <= 1'b1;
    end
  end

  // Write at the position and read the sample written D - 4 steps before,
  // which returns to the butterfly exactly D steps after it left
  always_ff @(posedge clk) begin
    rf_waddr <= position[ADDRESS_BITS-1:0];
    rf_raddr <= position[ADDRESS_BITS-1:0] + ADDRESS_BITS'(4);
    sample <= {feedback_im, feedback_re};
  end

  // Leave the unused bits of the word unwritten
  assign rf_wdata = DATA_BITS'(sample);
  assign rf_wmask = DATA_BITS'({(2*OUT_WIDTH){1'b1}});

  always_ff @(posedge clk) begin
    {delayed_im, delayed_re} <= rf_rdata[2*OUT_WIDTH-1:0];
  end

  assign unused_rdata = rf_rdata[DATA_BITS-1:2*OUT_WIDTH];

  // Rotate by -j after odd stages
  if (STAGE % 2 == 1) begin : g_rotate
    logic quarter;

    // Decode the turn alongside the butterfly output, whose position is D
    // behind the counter, so the counter's upper bit is inverted
    always_ff @(posedge clk) begin
      quarter <= ~position[POSITION_BITS-1] & position[POSITION_BITS-2];
    end

    sb_fft_rotate_j #(.WIDTH(OUT_WIDTH)) u_rotate (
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
