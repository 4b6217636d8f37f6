// FFT constant W16 rotation

module sb_fft_rotate16 #(
  parameter int WIDTH          = 16,
  parameter int TOP_BIT        = 9,
  parameter int RESET_POSITION = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int PRODUCT = WIDTH + 16;

  // Entries 64, 128 and 192 of the twiddle table
  localparam logic signed [15:0] COS_64  = 16'sd15137;
  localparam logic signed [15:0] SIN_64  = 16'sd6270;
  localparam logic signed [15:0] COS_128 = 16'sd11585;

  typedef enum logic [2:0] {
    PATH_CROSS,     // e = 64, 192, 576
    PATH_SUM,       // e = 128
    PATH_SUM_SWAP,  // e = 384
    PATH_NONE,      // e = 0
    PATH_QUARTER    // e = 256
  } path_t;

  logic [TOP_BIT:0]     position;
  logic [1:0]           digit_low;
  logic [1:0]           digit_high;
  logic [3:0]           multiple;

  logic signed [WIDTH-1:0] re_1;
  logic signed [WIDTH-1:0] im_1;
  logic signed [WIDTH:0]   sum_1;
  logic signed [WIDTH:0]   difference_1;
  path_t                   path_1;
  logic                    swap_1;
  logic                    negate_re_1;
  logic                    negate_im_1;

  logic signed [WIDTH-1:0]   first;
  logic signed [WIDTH-1:0]   second;
  logic signed [PRODUCT-1:0] cross_re;
  logic signed [PRODUCT-1:0] cross_im;
  logic signed [PRODUCT-1:0] sum_product;
  logic signed [PRODUCT-1:0] difference_product;

  logic signed [PRODUCT-1:0] product_re_2;
  logic signed [PRODUCT-1:0] product_im_2;
  logic                      negate_re_2;
  logic                      negate_im_2;

  function automatic logic signed [PRODUCT-1:0] round_signed(input logic signed [PRODUCT-1:0] value,
                                                            input logic negate);
    // -v + 2^13 is ~v + 2^13 + 1, so a negated product costs no extra adder
    if (negate)
      return ~value + PRODUCT'(8193);
    else
      return value + PRODUCT'(8192);
  endfunction

  // Count the position of the input sample
  always_ff @(posedge clk) begin
    if (rst)
      position <= (TOP_BIT+1)'(RESET_POSITION);
    else
      position <= position + 1'b1;
  end

  // Form the multiple of 1/16 turn from two radix-4 digits
  assign digit_low = position[TOP_BIT-2:TOP_BIT-3];
  assign digit_high = {position[TOP_BIT-1], position[TOP_BIT]};
  assign multiple = 4'(digit_low * digit_high);

  // Register the operands, their sum and difference, and the decoded rotation
  always_ff @(posedge clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
    sum_1 <= (WIDTH+1)'(in_re) + (WIDTH+1)'(in_im);
    difference_1 <= (WIDTH+1)'(in_im) - (WIDTH+1)'(in_re);
    swap_1 <= multiple == 4'd3;
    negate_re_1 <= multiple == 4'd9;
    negate_im_1 <= multiple == 4'd3 || multiple == 4'd4 || multiple == 4'd6 || multiple == 4'd9;
    case (multiple)
      4'd0:    path_1 <= PATH_NONE;
      4'd2:    path_1 <= PATH_SUM;
      4'd4:    path_1 <= PATH_QUARTER;
      4'd6:    path_1 <= PATH_SUM_SWAP;
      default: path_1 <= PATH_CROSS;
    endcase
  end

  // Multiply by the constants. For e = 192, re and im are exchanged and the
  // result is that of e = 64 with im negated. e = 576 is e = 64 negated.
  assign first = swap_1 ? im_1 : re_1;
  assign second = swap_1 ? re_1 : im_1;
  assign cross_re = PRODUCT'(first) * COS_64 + PRODUCT'(second) * SIN_64;
  assign cross_im = PRODUCT'(second) * COS_64 - PRODUCT'(first) * SIN_64;
  assign sum_product = PRODUCT'(sum_1) * COS_128;
  assign difference_product = PRODUCT'(difference_1) * COS_128;

  // Select the products before rounding
  always_ff @(posedge clk) begin
    negate_re_2 <= negate_re_1;
    negate_im_2 <= negate_im_1;
    case (path_1)
      PATH_SUM: begin
        product_re_2 <= sum_product;
        product_im_2 <= difference_product;
      end
      PATH_SUM_SWAP: begin
        product_re_2 <= difference_product;
        product_im_2 <= sum_product;
      end
      PATH_NONE: begin
        product_re_2 <= PRODUCT'(re_1) <<< 14;
        product_im_2 <= PRODUCT'(im_1) <<< 14;
      end
      PATH_QUARTER: begin
        product_re_2 <= PRODUCT'(im_1) <<< 14;
        product_im_2 <= PRODUCT'(re_1) <<< 14;
      end
      default: begin
        product_re_2 <= cross_re;
        product_im_2 <= cross_im;
      end
    endcase
  end

  // Round 14 fraction bits off, negating where needed
  always_ff @(posedge clk) begin
    out_re <= WIDTH'(round_signed(product_re_2, negate_re_2) >>> 14);
    out_im <= WIDTH'(round_signed(product_im_2, negate_im_2) >>> 14);
  end

endmodule
