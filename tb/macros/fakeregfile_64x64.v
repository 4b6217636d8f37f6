// fakeregfile_64x64 behavioural model
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  integer    i;

  macro_stuck_bit u_stuck ();

  // write the masked bits
  always @(posedge wclk) begin
    // corrupt the array on an unknown enable or address
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, holding the last word between reads
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
      // apply an injected stuck bit
      if (u_stuck.active && raddr_in == u_stuck.word[5:0] && u_stuck.word < 64) begin
        rdata_out[u_stuck.index] <= u_stuck.value;
      end
    end
  end

endmodule
