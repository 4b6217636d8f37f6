// LMS coefficient update

module sb_lms (
  input  logic        clk,
  input  logic        rst,
  input  logic [4:0]  mu_shift,

  // requests, in order
  input  logic        req_valid,
  input  logic [9:0]  req_bin,
  output logic        req_take,
  input  logic [31:0] req_error,
  output logic        busy,

  // coefficient and mirror port
  output logic        lms_rd_valid,
  output logic [9:0]  lms_rd_bin,
  input  logic [31:0] lms_rd_mirror,
  input  logic [63:0] lms_rd_coef,
  output logic        lms_wr_valid,
  output logic [9:0]  lms_wr_bin,
  output logic [63:0] lms_wr_word,
  output logic        lms_update_inc
);

  // Read at stage 0, data at stage 3, write-back leaves stage 7
  localparam int STAGES = 8;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][9:0] stage_bin;
  logic                   write_due;

  logic [STAGES-2:0]      same_word;
  logic                   bank_busy;

  assign stage_valid[0] = lms_rd_valid;
  assign stage_bin[0]   = lms_rd_bin;

  // Hold a request while its coefficient word is in flight
  for (genvar s = 0; s < STAGES - 1; s++) begin : hazard
    assign same_word[s] = stage_valid[s] && stage_bin[s][9] == req_bin[9] &&
                          stage_bin[s][7:0] == req_bin[7:0];
  end

  // A read never shares a cycle with a write to the same bank. This also
  // covers the last stage's own word, whose write leaves in the read's cycle.
  assign bank_busy = write_due && stage_bin[STAGES-1][9] == req_bin[9];
  assign req_take  = req_valid && same_word == '0 && !bank_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_rd_valid <= 1'b0;
    end else begin
      lms_rd_valid <= req_take;
    end
  end

  always_ff @(posedge clk) begin
    lms_rd_bin <= req_bin;
  end

  // Follow each request down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[STAGES-1:1] <= '0;
    end else begin
      stage_valid[STAGES-1:1] <= stage_valid[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_bin[STAGES-1:1] <= stage_bin[STAGES-2:0];
  end

  assign busy = stage_valid != '0 || lms_wr_valid;

  // Stage 3: take the mirror and the coefficient word
  logic [31:0] mirror_4;
  logic [63:0] coef_4;

  always_ff @(posedge clk) begin
    mirror_4 <= lms_rd_mirror;
    coef_4   <= lms_rd_coef;
  end

  // Stage 4: products against each nibble of the mirror, in pairs
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic signed [15:0] mirror_re;
  logic signed [15:0] mirror_im;

  assign error_re  = req_error[15:0];
  assign error_im  = req_error[31:16];
  assign mirror_re = mirror_4[15:0];
  assign mirror_im = mirror_4[31:16];

  logic [3:0][20:0] real_part;
  logic [3:0][20:0] imag_part;
  logic [3:0][20:0] power_part;
  logic [63:0]      coef_5;

  for (genvar n = 0; n < 4; n++) begin : nibble
    logic signed [4:0]  digit_re;
    logic signed [4:0]  digit_im;
    logic signed [20:0] error_re_by_re;
    logic signed [20:0] error_im_by_im;
    logic signed [20:0] error_re_by_im;
    logic signed [20:0] error_im_by_re;
    logic signed [20:0] mirror_re_by_re;
    logic signed [20:0] mirror_im_by_im;

    // The top nibble carries the sign, the others are unsigned digits
    if (n == 3) begin : top
      assign digit_re = {mirror_4[15], mirror_4[15:12]};
      assign digit_im = {mirror_4[31], mirror_4[31:28]};
    end else begin : lower
      assign digit_re = {1'b0, mirror_4[4*n +: 4]};
      assign digit_im = {1'b0, mirror_4[16 + 4*n +: 4]};
    end

    assign error_re_by_re  = error_re * digit_re;
    assign error_im_by_im  = error_im * digit_im;
    assign error_re_by_im  = error_re * digit_im;
    assign error_im_by_re  = error_im * digit_re;
    assign mirror_re_by_re = mirror_re * digit_re;
    assign mirror_im_by_im = mirror_im * digit_im;

    always_ff @(posedge clk) begin
      real_part[n]  <= error_re_by_re - error_im_by_im;
      imag_part[n]  <= error_re_by_im + error_im_by_re;
      power_part[n] <= mirror_re_by_re + mirror_im_by_im;
    end
  end

  always_ff @(posedge clk) begin
    coef_5 <= coef_4;
  end

  // Stage 5: whole products, the leading one of the mirror power and the shift
  logic [31:0] real_sum;
  logic [31:0] imag_sum;
  logic [31:0] power_sum;
  logic [4:0]  power_msb;
  logic [6:0]  shift_raw;
  logic [5:0]  shift;

  // Every whole sum fits 32 bits, so the parts are added modulo 2^32
  always_comb begin
    real_sum  = '0;
    imag_sum  = '0;
    power_sum = '0;
    for (int n = 0; n < 4; n++) begin
      real_sum  = real_sum + (32'(signed'(real_part[n])) << (4 * n));
      imag_sum  = imag_sum + (32'(signed'(imag_part[n])) << (4 * n));
      power_sum = power_sum + (32'(signed'(power_part[n])) << (4 * n));
    end
  end

  always_comb begin
    power_msb = '0;
    for (int b = 1; b < 32; b++) begin
      if (power_sum[b]) begin
        power_msb = 5'(b);
      end
    end
  end

  assign shift_raw = {2'b00, mu_shift} + {2'b00, power_msb} - 7'd15;
  assign shift     = shift_raw[6] ? 6'd0 : shift_raw[5:0];

  logic signed [31:0] real_6;
  logic signed [31:0] imag_6;
  logic [5:0]         shift_6;
  logic               power_zero_6;
  logic [63:0]        coef_6;

  always_ff @(posedge clk) begin
    real_6       <= real_sum;
    imag_6       <= imag_sum;
    shift_6      <= shift;
    power_zero_6 <= power_sum == '0;
    coef_6       <= coef_5;
  end

  // Stage 6: normalizing shift, keeping the rounding bit below it
  logic signed [32:0] real_extended;
  logic signed [32:0] imag_extended;
  logic signed [32:0] real_shifted;
  logic signed [32:0] imag_shifted;

  assign real_extended = {real_6, 1'b0};
  assign imag_extended = {imag_6, 1'b0};
  assign real_shifted  = real_extended >>> shift_6;
  assign imag_shifted  = imag_extended >>> shift_6;

  logic signed [31:0] real_7;
  logic signed [31:0] imag_7;
  logic               real_round_7;
  logic               imag_round_7;
  logic               write_7;
  logic [63:0]        coef_7;

  always_ff @(posedge clk) begin
    real_7       <= real_shifted[32:1];
    imag_7       <= imag_shifted[32:1];
    real_round_7 <= real_shifted[0];
    imag_round_7 <= imag_shifted[0];
    coef_7       <= coef_6;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_7 <= 1'b0;
    end else begin
      write_7 <= stage_valid[6] && !power_zero_6;
    end
  end

  assign write_due = write_7;

  // Stage 7: rounded saturating add into the coefficient's lane
  logic               upper_lane;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [33:0] new_re_wide;
  logic signed [33:0] new_im_wide;
  logic [15:0]        new_re;
  logic [15:0]        new_im;

  assign upper_lane  = stage_bin[7][8];
  assign weight_re   = upper_lane ? coef_7[47:32] : coef_7[15:0];
  assign weight_im   = upper_lane ? coef_7[63:48] : coef_7[31:16];
  assign new_re_wide = 34'(weight_re) + 34'(real_7) + 34'(real_round_7);
  assign new_im_wide = 34'(weight_im) + 34'(imag_7) + 34'(imag_round_7);

  always_comb begin
    if (new_re_wide > 34'sd32767) begin
      new_re = 16'h7fff;
    end else if (new_re_wide < -34'sd32768) begin
      new_re = 16'h8000;
    end else begin
      new_re = new_re_wide[15:0];
    end
    if (new_im_wide > 34'sd32767) begin
      new_im = 16'h7fff;
    end else if (new_im_wide < -34'sd32768) begin
      new_im = 16'h8000;
    end else begin
      new_im = new_im_wide[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_wr_valid <= 1'b0;
    end else begin
      lms_wr_valid <= write_7;
    end
  end

  always_ff @(posedge clk) begin
    lms_wr_bin  <= stage_bin[7];
    lms_wr_word <= upper_lane ? {new_im, new_re, coef_7[31:0]} : {coef_7[63:32], new_im, new_re};
  end

  assign lms_update_inc = lms_wr_valid;

endmodule
