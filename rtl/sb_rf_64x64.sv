// 64 x 64 two-port register file with MBIST collar
module sb_rf_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // BIST bus
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_we;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_re;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;

  sb_mbist_collar_tp #(
    .ADDR_BITS(6),
    .WIDTH(64)
  ) u_collar (
    .wclk(wclk),
    .rclk(rclk),
    .we(we),
    .waddr(waddr),
    .wdata(wdata),
    .wmask(wmask),
    .re(re),
    .raddr(raddr),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .macro_we(macro_we),
    .macro_waddr(macro_waddr),
    .macro_wdata(macro_wdata),
    .macro_wmask(macro_wmask),
    .macro_re(macro_re),
    .macro_raddr(macro_raddr),
    .macro_rdata(macro_rdata)
  );

  fakeregfile_64x64 u_macro (
    .wclk(wclk),
    .wen_in(macro_we),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .rclk(rclk),
    .ren_in(macro_re),
    .raddr_in(macro_raddr),
    .rdata_out(macro_rdata)
  );

endmodule
