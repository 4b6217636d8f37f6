// Bin power

module sb_power (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [23:0] power
);

  // Split each component into a signed high byte and an unsigned low byte
  logic signed [8:0] re_high;
  logic signed [8:0] im_high;
  logic signed [8:0] re_low;
  logic signed [8:0] im_low;

  assign re_high = 9'($signed(value[15:8]));
  assign im_high = 9'($signed(value[31:24]));
  assign re_low  = $signed({1'b0, value[7:0]});
  assign im_low  = $signed({1'b0, value[23:16]});

  // Square each component as three byte products
  logic [14:0]        re_hh;
  logic [14:0]        im_hh;
  logic signed [16:0] re_hl;
  logic signed [16:0] im_hl;
  logic [15:0]        re_ll;
  logic [15:0]        im_ll;

  always_ff @(posedge clk) begin
    re_hh <= 15'(re_high * re_high);
    im_hh <= 15'(im_high * im_high);
    re_hl <= 17'(re_high * re_low);
    im_hl <= 17'(im_high * im_low);
    re_ll <= 16'(re_low * re_low);
    im_ll <= 16'(im_low * im_low);
  end

  // Add the squares and drop eight fraction bits
  logic signed [32:0] total;

  assign total = ((33'(re_hh) + 33'(im_hh)) <<< 16) + ((33'(re_hl) + 33'(im_hl)) <<< 9)
                 + 33'(re_ll) + 33'(im_ll);

  always_ff @(posedge clk) begin
    power <= 24'(total >>> 8);
  end

endmodule
