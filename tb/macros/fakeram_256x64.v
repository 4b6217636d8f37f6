// fakeram_256x64 behavioural model
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    i;

  macro_stuck_bit u_stuck ();

  // corrupt the array on an unknown enable or address, and hold the
  // last read word through writes and idle cycles
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      // apply an injected stuck bit
      if (u_stuck.active && addr_in == u_stuck.word[7:0] && u_stuck.word < 256) begin
        rd_out[u_stuck.index] <= u_stuck.value;
      end
    end
  end

endmodule
