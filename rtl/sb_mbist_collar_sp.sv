// MBIST collar, single-port macro
module sb_mbist_collar_sp #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 64
) (
  input  logic                 clk,

  // functional side
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  output logic [WIDTH-1:0]     rdata,

  // BIST bus
  input  logic                 bist_en,
  input  logic                 bist_read,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic [1:0]           bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  // macro pins
  output logic                 macro_ce,
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_wdata,
  input  logic [WIDTH-1:0]     macro_rdata
);

  logic                 in_range;
  logic                 selected;
  logic                 mode;
  logic                 ce_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [1:0]           data_q;
  logic                 clear_q;
  logic                 check_d1;
  logic                 check_d2;
  logic [1:0]           expect_d1;
  logic [1:0]           expect_d2;
  logic [WIDTH-1:0]     rdata_q;
  logic                 mismatch;
  logic                 fail_q;

  // skip addresses beyond the macro depth
  assign in_range = (bist_addr >> ADDR_BITS) == 8'd0;
  assign selected = bist_en & in_range;

  // register the bus next to the macro
  always_ff @(posedge clk) begin
    mode <= bist_en;
    ce_q <= selected & (bist_read | bist_write);
    we_q <= selected & bist_write;
    addr_q <= bist_addr[ADDR_BITS-1:0];
    data_q <= bist_data;
    clear_q <= bist_clear;
  end

  // select the macro inputs at its pins
  assign macro_ce = mode ? ce_q : ce;
  assign macro_we = mode ? we_q : we;
  assign macro_addr = mode ? addr_q : addr;
  assign macro_wdata = mode ? {(WIDTH / 2){data_q}} : wdata;

  // capture read data for both sides
  always_ff @(posedge clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // align the expected data with the output flop
  always_ff @(posedge clk) begin
    check_d1 <= ce_q & ~we_q;
    expect_d1 <= data_q;
    check_d2 <= check_d1;
    expect_d2 <= expect_d1;
  end

  // compare and hold any failure
  assign mismatch = |(rdata_q ^ {(WIDTH / 2){expect_d2}});

  always_ff @(posedge clk) begin
    if (clear_q) begin
      fail_q <= 1'b0;
    end else if (check_d2 && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
