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

  // Read at stage 0, data at stage 3, write-back leaves stage 6
  localparam int STAGES = 7;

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

  // Stage 3: partial products against the two bytes of the mirror
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic signed [15:0] mirror_re;
  logic signed [15:0] mirror_im;
  logic signed [8:0]  mirror_re_low;
  logic signed [8:0]  mirror_im_low;
  logic signed [7:0]  mirror_re_high;
  logic signed [7:0]  mirror_im_high;

  assign error_re       = req_error[15:0];
  assign error_im       = req_error[31:16];
  assign mirror_re      = lms_rd_mirror[15:0];
  assign mirror_im      = lms_rd_mirror[31:16];
  assign mirror_re_low  = {1'b0, lms_rd_mirror[7:0]};
  assign mirror_im_low  = {1'b0, lms_rd_mirror[23:16]};
  assign mirror_re_high = lms_rd_mirror[15:8];
  assign mirror_im_high = lms_rd_mirror[31:24];

  logic signed [24:0] real_low_a;
  logic signed [24:0] real_low_b;
  logic signed [24:0] real_high_a;
  logic signed [24:0] real_high_b;
  logic signed [24:0] imag_low_a;
  logic signed [24:0] imag_low_b;
  logic signed [24:0] imag_high_a;
  logic signed [24:0] imag_high_b;
  logic signed [24:0] power_low_a;
  logic signed [24:0] power_low_b;
  logic signed [24:0] power_high_a;
  logic signed [24:0] power_high_b;

  assign real_low_a   = error_re * mirror_re_low;
  assign real_low_b   = error_im * mirror_im_low;
  assign real_high_a  = error_re * mirror_re_high;
  assign real_high_b  = error_im * mirror_im_high;
  assign imag_low_a   = error_re * mirror_im_low;
  assign imag_low_b   = error_im * mirror_re_low;
  assign imag_high_a  = error_re * mirror_im_high;
  assign imag_high_b  = error_im * mirror_re_high;
  assign power_low_a  = mirror_re * mirror_re_low;
  assign power_low_b  = mirror_im * mirror_im_low;
  assign power_high_a = mirror_re * mirror_re_high;
  assign power_high_b = mirror_im * mirror_im_high;

  logic signed [24:0] real_low;
  logic [23:0]        real_high;
  logic signed [24:0] imag_low;
  logic [23:0]        imag_high;
  logic signed [24:0] power_low;
  logic [23:0]        power_high;
  logic [63:0]        coef_3;

  always_ff @(posedge clk) begin
    real_low   <= real_low_a - real_low_b;
    real_high  <= 24'(real_high_a - real_high_b);
    imag_low   <= imag_low_a + imag_low_b;
    imag_high  <= 24'(imag_high_a + imag_high_b);
    power_low  <= power_low_a + power_low_b;
    power_high <= 24'(power_high_a + power_high_b);
    coef_3     <= lms_rd_coef;
  end

  // Stage 4: whole products and the leading one of the mirror power
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;
  logic signed [31:0] power_sum;
  logic [4:0]         power_msb;

  // Every whole sum fits 32 bits, so the high part is kept modulo 2^24
  assign real_sum  = {real_high, 8'd0} + 32'(real_low);
  assign imag_sum  = {imag_high, 8'd0} + 32'(imag_low);
  assign power_sum = {power_high, 8'd0} + 32'(power_low);

  always_comb begin
    power_msb = '0;
    for (int b = 1; b < 32; b++) begin
      if (power_sum[b]) begin
        power_msb = 5'(b);
      end
    end
  end

  logic signed [31:0] real_4;
  logic signed [31:0] imag_4;
  logic [4:0]         msb_4;
  logic               power_zero_4;
  logic [63:0]        coef_4;

  always_ff @(posedge clk) begin
    real_4       <= real_sum;
    imag_4       <= imag_sum;
    msb_4        <= power_msb;
    power_zero_4 <= power_sum == '0;
    coef_4       <= coef_3;
  end

  // Stage 5: normalizing shift, keeping the rounding bit below it
  logic [6:0]         shift_raw;
  logic [5:0]         shift;
  logic signed [32:0] real_extended;
  logic signed [32:0] imag_extended;
  logic signed [32:0] real_shifted;
  logic signed [32:0] imag_shifted;

  assign shift_raw     = {2'b00, mu_shift} + {2'b00, msb_4} - 7'd15;
  assign shift         = shift_raw[6] ? 6'd0 : shift_raw[5:0];
  assign real_extended = {real_4, 1'b0};
  assign imag_extended = {imag_4, 1'b0};
  assign real_shifted  = real_extended >>> shift;
  assign imag_shifted  = imag_extended >>> shift;

  logic signed [31:0] real_5;
  logic signed [31:0] imag_5;
  logic               real_round_5;
  logic               imag_round_5;
  logic               write_5;
  logic [63:0]        coef_5;

  always_ff @(posedge clk) begin
    real_5       <= real_shifted[32:1];
    imag_5       <= imag_shifted[32:1];
    real_round_5 <= real_shifted[0];
    imag_round_5 <= imag_shifted[0];
    coef_5       <= coef_4;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_5 <= 1'b0;
    end else begin
      write_5 <= stage_valid[5] && !power_zero_4;
    end
  end

  assign write_due = write_5;

  // Stage 6: rounded saturating add into the coefficient's lane
  logic               upper_lane;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [33:0] new_re_wide;
  logic signed [33:0] new_im_wide;
  logic [15:0]        new_re;
  logic [15:0]        new_im;

  assign upper_lane  = stage_bin[6][8];
  assign weight_re   = upper_lane ? coef_5[47:32] : coef_5[15:0];
  assign weight_im   = upper_lane ? coef_5[63:48] : coef_5[31:16];
  assign new_re_wide = 34'(weight_re) + 34'(real_5) + 34'(real_round_5);
  assign new_im_wide = 34'(weight_im) + 34'(imag_5) + 34'(imag_round_5);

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
      lms_wr_valid <= write_5;
    end
  end

  always_ff @(posedge clk) begin
    lms_wr_bin  <= stage_bin[6];
    lms_wr_word <= upper_lane ? {new_im, new_re, coef_5[31:0]} : {coef_5[63:32], new_im, new_re};
  end

  assign lms_update_inc = lms_wr_valid;

endmodule
