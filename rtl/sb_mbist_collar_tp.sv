// MBIST collar, two-port register file
module sb_mbist_collar_tp #(
  parameter int ADDR_BITS = 6,
  parameter int WIDTH = 64
) (
  input  logic                 wclk,
  input  logic                 rclk,

  // functional write port
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic [WIDTH-1:0]     wmask,

  // functional read port
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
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
  output logic                 macro_we,
  output logic [ADDR_BITS-1:0] macro_waddr,
  output logic [WIDTH-1:0]     macro_wdata,
  output logic [WIDTH-1:0]     macro_wmask,
  output logic                 macro_re,
  output logic [ADDR_BITS-1:0] macro_raddr,
  input  logic [WIDTH-1:0]     macro_rdata
);

  logic                 in_range;
  logic                 selected;
  logic                 write_mode;
  logic                 we_q;
  logic [ADDR_BITS-1:0] waddr_q;
  logic [1:0]           data_q;
  logic                 read_mode;
  logic                 re_q;
  logic [ADDR_BITS-1:0] raddr_q;
  logic [1:0]           expect_q;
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

  // register the bus next to the write port
  always_ff @(posedge wclk) begin
    write_mode <= bist_en;
    we_q <= selected & bist_write;
    waddr_q <= bist_addr[ADDR_BITS-1:0];
    data_q <= bist_data;
  end

  // register the bus next to the read port
  always_ff @(posedge rclk) begin
    read_mode <= bist_en;
    re_q <= selected & bist_read;
    raddr_q <= bist_addr[ADDR_BITS-1:0];
    expect_q <= bist_data;
    clear_q <= bist_clear;
  end

  // select the macro inputs at its pins
  assign macro_we = write_mode ? we_q : we;
  assign macro_waddr = write_mode ? waddr_q : waddr;
  assign macro_wdata = write_mode ? {(WIDTH / 2){data_q}} : wdata;
  assign macro_wmask = write_mode ? {WIDTH{1'b1}} : wmask;
  assign macro_re = read_mode ? re_q : re;
  assign macro_raddr = read_mode ? raddr_q : raddr;

  // capture read data for both sides
  always_ff @(posedge rclk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // align the expected data with the output flop
  always_ff @(posedge rclk) begin
    check_d1 <= re_q;
    expect_d1 <= expect_q;
    check_d2 <= check_d1;
    expect_d2 <= expect_d1;
  end

  // compare and hold any failure
  assign mismatch = |(rdata_q ^ {(WIDTH / 2){expect_d2}});

  always_ff @(posedge rclk) begin
    if (clear_q) begin
      fail_q <= 1'b0;
    end else if (check_d2 && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
