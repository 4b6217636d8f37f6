// Window and 1,024-point FFT

module sb_fft (
  input  logic               clk,
  input  logic               rst,

  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,

  output logic               out_valid,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic [9:0]         out_pos,

  output logic               dl512_ce,
  output logic               dl512_we,
  output logic [7:0]         dl512_addr,
  output logic [63:0]        dl512_wdata,
  input  logic [63:0]        dl512_rdata,

  output logic               dl256_ce,
  output logic               dl256_we,
  output logic [6:0]         dl256_addr,
  output logic [63:0]        dl256_wdata,
  input  logic [63:0]        dl256_rdata,

  output logic               dl128_we,
  output logic [6:0]         dl128_waddr,
  output logic [63:0]        dl128_wdata,
  output logic [63:0]        dl128_wmask,
  output logic               dl128_re,
  output logic [6:0]         dl128_raddr,
  input  logic [63:0]        dl128_rdata,

  output logic               dl64_we,
  output logic [5:0]         dl64_waddr,
  output logic [63:0]        dl64_wdata,
  output logic [63:0]        dl64_wmask,
  output logic               dl64_re,
  output logic [5:0]         dl64_raddr,
  input  logic [63:0]        dl64_rdata,

  output logic               dl32_we,
  output logic [4:0]         dl32_waddr,
  output logic [45:0]        dl32_wdata,
  output logic [45:0]        dl32_wmask,
  output logic               dl32_re,
  output logic [4:0]         dl32_raddr,
  input  logic [45:0]        dl32_rdata
);

  // Set the register latency of each unit between stages
  localparam int WINDOW_LATENCY  = 1;
  localparam int J_LATENCY       = 1;
  localparam int W16_LATENCY     = 3;
  localparam int TWIDDLE_LATENCY = 3;

  // Add up the lag of each stage's input and output register behind the
  // window's sample register, in steps. A stage output lags its input by D + 1.
  localparam int LAG_X1  = WINDOW_LATENCY;
  localparam int LAG_O1  = LAG_X1 + 1 + 512;
  localparam int LAG_X2  = LAG_O1 + J_LATENCY;
  localparam int LAG_O2  = LAG_X2 + 1 + 256;
  localparam int LAG_X3  = LAG_O2 + W16_LATENCY;
  localparam int LAG_O3  = LAG_X3 + 1 + 128;
  localparam int LAG_X4  = LAG_O3 + J_LATENCY;
  localparam int LAG_O4  = LAG_X4 + 1 + 64;
  localparam int LAG_X5  = LAG_O4 + TWIDDLE_LATENCY;
  localparam int LAG_O5  = LAG_X5 + 1 + 32;
  localparam int LAG_X6  = LAG_O5 + J_LATENCY;
  localparam int LAG_O6  = LAG_X6 + 1 + 16;
  localparam int LAG_X7  = LAG_O6 + W16_LATENCY;
  localparam int LAG_O7  = LAG_X7 + 1 + 8;
  localparam int LAG_X8  = LAG_O7 + J_LATENCY;
  localparam int LAG_O8  = LAG_X8 + 1 + 4;
  localparam int LAG_X9  = LAG_O8 + TWIDDLE_LATENCY;
  localparam int LAG_O9  = LAG_X9 + 1 + 2;
  localparam int LAG_X10 = LAG_O9 + J_LATENCY;
  localparam int LAG_O10 = LAG_X10 + 1 + 1;
  localparam int LAG_OUT = LAG_O10 + 1;

  // Find the position that a register of the given lag holds while the first
  // sample after reset waits at the input
  function automatic int reset_position(input int lag);
    return (4095 - lag) % 1024;
  endfunction

  logic signed [15:0] x1_re;
  logic signed [15:0] x1_im;
  logic signed [15:0] x2_re;
  logic signed [15:0] x2_im;
  logic signed [15:0] o2_re;
  logic signed [15:0] o2_im;
  logic signed [15:0] x3_re;
  logic signed [15:0] x3_im;
  logic signed [16:0] x4_re;
  logic signed [16:0] x4_im;
  logic signed [17:0] o4_re;
  logic signed [17:0] o4_im;
  logic signed [17:0] x5_re;
  logic signed [17:0] x5_im;
  logic signed [17:0] x6_re;
  logic signed [17:0] x6_im;
  logic signed [17:0] o6_re;
  logic signed [17:0] o6_im;
  logic signed [17:0] x7_re;
  logic signed [17:0] x7_im;
  logic signed [17:0] x8_re;
  logic signed [17:0] x8_im;
  logic signed [17:0] o8_re;
  logic signed [17:0] o8_im;
  logic signed [17:0] x9_re;
  logic signed [17:0] x9_im;
  logic signed [17:0] x10_re;
  logic signed [17:0] x10_im;
  logic signed [17:0] o10_re;
  logic signed [17:0] o10_im;

  logic               wrapped;

  sb_window u_window (
    .clk    (clk),
    .rst    (rst),
    .in_i   (in_i),
    .in_q   (in_q),
    .out_re (x1_re),
    .out_im (x1_im)
  );

  // Stages 1 and 2 keep two samples a word in single-port RAMs
  sb_fft_stage_ram #(.STAGE(1), .RESET_POSITION(reset_position(LAG_X1))) u_stage1 (
    .clk       (clk),
    .rst       (rst),
    .x_re      (x1_re),
    .x_im      (x1_im),
    .out_re    (x2_re),
    .out_im    (x2_im),
    .ram_ce    (dl512_ce),
    .ram_we    (dl512_we),
    .ram_addr  (dl512_addr),
    .ram_wdata (dl512_wdata),
    .ram_rdata (dl512_rdata)
  );

  sb_fft_stage_ram #(.STAGE(2), .RESET_POSITION(reset_position(LAG_X2))) u_stage2 (
    .clk       (clk),
    .rst       (rst),
    .x_re      (x2_re),
    .x_im      (x2_im),
    .out_re    (o2_re),
    .out_im    (o2_im),
    .ram_ce    (dl256_ce),
    .ram_we    (dl256_we),
    .ram_addr  (dl256_addr),
    .ram_wdata (dl256_wdata),
    .ram_rdata (dl256_rdata)
  );

  sb_fft_rotate16 #(.WIDTH(16), .TOP_BIT(9), .RESET_POSITION(reset_position(LAG_O2))) u_rotate2 (
    .clk    (clk),
    .rst    (rst),
    .in_re  (o2_re),
    .in_im  (o2_im),
    .out_re (x3_re),
    .out_im (x3_im)
  );

  // Stages 3 to 5 keep one sample a word in two-port register files
  sb_fft_stage_rf #(
    .STAGE          (3),
    .IN_WIDTH       (16),
    .OUT_WIDTH      (17),
    .SCALE          (1'b0),
    .DATA_BITS      (64),
    .RESET_POSITION (reset_position(LAG_X3))
  ) u_stage3 (
    .clk      (clk),
    .rst      (rst),
    .x_re     (x3_re),
    .x_im     (x3_im),
    .out_re   (x4_re),
    .out_im   (x4_im),
    .rf_we    (dl128_we),
    .rf_waddr (dl128_waddr),
    .rf_wdata (dl128_wdata),
    .rf_wmask (dl128_wmask),
    .rf_re    (dl128_re),
    .rf_raddr (dl128_raddr),
    .rf_rdata (dl128_rdata)
  );

  sb_fft_stage_rf #(
    .STAGE          (4),
    .IN_WIDTH       (17),
    .OUT_WIDTH      (18),
    .SCALE          (1'b0),
    .DATA_BITS      (64),
    .RESET_POSITION (reset_position(LAG_X4))
  ) u_stage4 (
    .clk      (clk),
    .rst      (rst),
    .x_re     (x4_re),
    .x_im     (x4_im),
    .out_re   (o4_re),
    .out_im   (o4_im),
    .rf_we    (dl64_we),
    .rf_waddr (dl64_waddr),
    .rf_wdata (dl64_wdata),
    .rf_wmask (dl64_wmask),
    .rf_re    (dl64_re),
    .rf_raddr (dl64_raddr),
    .rf_rdata (dl64_rdata)
  );

  sb_fft_twiddle #(.WIDTH(18), .FINE_BITS(6), .RESET_POSITION(reset_position(LAG_O4 - 2))) u_rotate4 (
    .clk    (clk),
    .rst    (rst),
    .in_re  (o4_re),
    .in_im  (o4_im),
    .out_re (x5_re),
    .out_im (x5_im)
  );

  sb_fft_stage_rf #(
    .STAGE          (5),
    .IN_WIDTH       (18),
    .OUT_WIDTH      (18),
    .SCALE          (1'b1),
    .DATA_BITS      (46),
    .RESET_POSITION (reset_position(LAG_X5))
  ) u_stage5 (
    .clk      (clk),
    .rst      (rst),
    .x_re     (x5_re),
    .x_im     (x5_im),
    .out_re   (x6_re),
    .out_im   (x6_im),
    .rf_we    (dl32_we),
    .rf_waddr (dl32_waddr),
    .rf_wdata (dl32_wdata),
    .rf_wmask (dl32_wmask),
    .rf_re    (dl32_re),
    .rf_raddr (dl32_raddr),
    .rf_rdata (dl32_rdata)
  );

  // Stages 6 to 10 keep their delay lines in flops
  sb_fft_stage_flops #(.STAGE(6), .RESET_POSITION(reset_position(LAG_X6))) u_stage6 (
    .clk    (clk),
    .rst    (rst),
    .x_re   (x6_re),
    .x_im   (x6_im),
    .out_re (o6_re),
    .out_im (o6_im)
  );

  sb_fft_rotate16 #(.WIDTH(18), .TOP_BIT(5), .RESET_POSITION(reset_position(LAG_O6))) u_rotate6 (
    .clk    (clk),
    .rst    (rst),
    .in_re  (o6_re),
    .in_im  (o6_im),
    .out_re (x7_re),
    .out_im (x7_im)
  );

  sb_fft_stage_flops #(.STAGE(7), .RESET_POSITION(reset_position(LAG_X7))) u_stage7 (
    .clk    (clk),
    .rst    (rst),
    .x_re   (x7_re),
    .x_im   (x7_im),
    .out_re (x8_re),
    .out_im (x8_im)
  );

  sb_fft_stage_flops #(.STAGE(8), .RESET_POSITION(reset_position(LAG_X8))) u_stage8 (
    .clk    (clk),
    .rst    (rst),
    .x_re   (x8_re),
    .x_im   (x8_im),
    .out_re (o8_re),
    .out_im (o8_im)
  );

  sb_fft_twiddle #(.WIDTH(18), .FINE_BITS(2), .RESET_POSITION(reset_position(LAG_O8 - 2))) u_rotate8 (
    .clk    (clk),
    .rst    (rst),
    .in_re  (o8_re),
    .in_im  (o8_im),
    .out_re (x9_re),
    .out_im (x9_im)
  );

  sb_fft_stage_flops #(.STAGE(9), .RESET_POSITION(reset_position(LAG_X9))) u_stage9 (
    .clk    (clk),
    .rst    (rst),
    .x_re   (x9_re),
    .x_im   (x9_im),
    .out_re (x10_re),
    .out_im (x10_im)
  );

  sb_fft_stage_flops #(.STAGE(10), .RESET_POSITION(reset_position(LAG_X10))) u_stage10 (
    .clk    (clk),
    .rst    (rst),
    .x_re   (x10_re),
    .x_im   (x10_im),
    .out_re (o10_re),
    .out_im (o10_im)
  );

  // Round two fraction bits off the last stage
  always_ff @(posedge clk) begin
    out_re <= 16'((o10_re + 18'sd2) >>> 2);
    out_im <= 16'((o10_im + 18'sd2) >>> 2);
  end

  // Count the output position
  always_ff @(posedge clk) begin
    if (rst)
      out_pos <= 10'(reset_position(LAG_OUT));
    else
      out_pos <= out_pos + 10'd1;
  end

  // Pass over the partial frame that was in the pipeline at reset
  always_ff @(posedge clk) begin
    if (rst) begin
      wrapped <= 1'b0;
      out_valid <= 1'b0;
    end else if (out_pos == 10'd1023) begin
      wrapped <= 1'b1;
      out_valid <= wrapped;
    end
  end

endmodule
