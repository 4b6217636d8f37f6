// Bin power

module sb_power (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [23:0] power
);

  logic signed [15:0] re;
  logic signed [15:0] im;

  assign re = value[15:0];
  assign im = value[31:16];

  // Square each component as a low-byte and a high-byte product
  logic signed [24:0] re_low;
  logic signed [24:0] im_low;
  logic signed [23:0] re_high;
  logic signed [23:0] im_high;

  always_ff @(posedge clk) begin
    re_low  <= 25'(re) * 25'($signed({1'b0, re[7:0]}));
    im_low  <= 25'(im) * 25'($signed({1'b0, im[7:0]}));
    re_high <= 24'(re) * 24'($signed(re[15:8]));
    im_high <= 24'(im) * 24'($signed(im[15:8]));
  end

  // Add the squares and drop eight fraction bits
  logic signed [32:0] total;

  assign total = ((33'(re_high) + 33'(im_high)) <<< 8) + 33'(re_low) + 33'(im_low);

  always_ff @(posedge clk) begin
    power <= 24'(total >>> 8);
  end

endmodule
