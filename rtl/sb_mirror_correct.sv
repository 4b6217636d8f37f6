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
  logic signed [15:0] m_re;
  logic signed [15:0] m_im;

  assign w_re = coef[15:0];
  assign w_im = coef[31:16];
  assign m_re = mirror[15:0];
  assign m_im = mirror[31:16];

  // Split each mirror component into an unsigned low byte and a signed high byte
  logic signed [24:0] m_re_low;
  logic signed [24:0] m_im_low;
  logic signed [23:0] m_re_high;
  logic signed [23:0] m_im_high;

  assign m_re_low  = 25'($signed({1'b0, m_re[7:0]}));
  assign m_im_low  = 25'($signed({1'b0, m_im[7:0]}));
  assign m_re_high = 24'($signed(m_re[15:8]));
  assign m_im_high = 24'($signed(m_im[15:8]));

  // Form the partial products
  logic signed [24:0] rr_low;
  logic signed [24:0] ii_low;
  logic signed [24:0] ir_low;
  logic signed [24:0] ri_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_high;
  logic signed [23:0] ir_high;
  logic signed [23:0] ri_high;
  logic        [31:0] value_1;

  always_ff @(posedge clk) begin
    rr_low  <= 25'(w_re) * m_re_low;
    ii_low  <= 25'(w_im) * m_im_low;
    ir_low  <= 25'(w_im) * m_re_low;
    ri_low  <= 25'(w_re) * m_im_low;
    rr_high <= 24'(w_re) * m_re_high;
    ii_high <= 24'(w_im) * m_im_high;
    ir_high <= 24'(w_im) * m_re_high;
    ri_high <= 24'(w_re) * m_im_high;
    value_1 <= value;
  end

  // Sum w conj(m) with the rounding constant of the 15-bit shift
  localparam logic signed [32:0] HALF = 33'sd16384;

  logic signed [32:0] image_re;
  logic signed [32:0] image_im;
  logic        [31:0] value_2;

  always_ff @(posedge clk) begin
    image_re <= ((33'(rr_high) + 33'(ii_high)) <<< 8) + 33'(rr_low) + 33'(ii_low) + HALF;
    image_im <= ((33'(ir_high) - 33'(ri_high)) <<< 8) + 33'(ir_low) - 33'(ri_low) + HALF;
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
