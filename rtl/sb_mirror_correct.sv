// Mirror correction of one bin

module sb_mirror_correct (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] coef,
  input  logic [31:0] mirror,
  output logic [31:0] corrected
);

  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  assign w_re = coef[15:0];
  assign w_im = coef[31:16];

  // Split each mirror component into an unsigned low byte and a signed high byte
  logic signed [8:0] m_re_low;
  logic signed [8:0] m_im_low;
  logic signed [7:0] m_re_high;
  logic signed [7:0] m_im_high;

  assign m_re_low  = $signed({1'b0, mirror[7:0]});
  assign m_im_low  = $signed({1'b0, mirror[23:16]});
  assign m_re_high = mirror[15:8];
  assign m_im_high = mirror[31:24];

  // Sum the products of w conj(m) on each byte of the mirror
  logic signed [25:0] re_low;
  logic signed [25:0] im_low;
  logic signed [24:0] re_high;
  logic signed [24:0] im_high;
  logic        [31:0] value_1;

  always_ff @(posedge clk) begin
    re_low  <= 26'(w_re * m_re_low) + 26'(w_im * m_im_low);
    im_low  <= 26'(w_im * m_re_low) - 26'(w_re * m_im_low);
    re_high <= 25'(w_re * m_re_high) + 25'(w_im * m_im_high);
    im_high <= 25'(w_im * m_re_high) - 25'(w_re * m_im_high);
    value_1 <= value;
  end

  // Join the bytes with the rounding constant of the 15-bit shift
  localparam logic signed [32:0] HALF = 33'sd16384;

  logic signed [32:0] image_re;
  logic signed [32:0] image_im;
  logic        [31:0] value_2;

  always_ff @(posedge clk) begin
    image_re <= (33'(re_high) <<< 8) + 33'(re_low) + HALF;
    image_im <= (33'(im_high) <<< 8) + 33'(im_low) + HALF;
    value_2  <= value_1;
  end

  // Subtract the image and saturate
  function automatic logic [15:0] saturate(input logic signed [18:0] x);
    if (x > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (x < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = x[15:0];
    end
  endfunction

  logic signed [18:0] out_re;
  logic signed [18:0] out_im;

  assign out_re = 19'($signed(value_2[15:0])) - 19'(image_re >>> 15);
  assign out_im = 19'($signed(value_2[31:16])) - 19'(image_im >>> 15);

  always_ff @(posedge clk) begin
    corrected <= {saturate(out_im), saturate(out_re)};
  end

endmodule
