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

  macro_fault u_fault ();

  // apply injected faults to a word read
  function automatic [63:0] faulted(input [63:0] data, input integer address);
    faulted = data;
    if (u_fault.short_active && address == u_fault.short_word) begin
      faulted[u_fault.short_index] = data[u_fault.short_index] & data[u_fault.short_index + 1];
    end
    if (u_fault.npsf_active && address == u_fault.npsf_word && address > 0 && address < 63
        && data[u_fault.npsf_index - 1] != data[u_fault.npsf_index]
        && data[u_fault.npsf_index + 1] != data[u_fault.npsf_index]
        && mem[address - 1][u_fault.npsf_index] != data[u_fault.npsf_index]
        && mem[address + 1][u_fault.npsf_index] != data[u_fault.npsf_index]) begin
      faulted[u_fault.npsf_index] = ~data[u_fault.npsf_index];
    end
    if (u_fault.stuck_active && address == u_fault.stuck_word) begin
      faulted[u_fault.stuck_index] = u_fault.stuck_value;
    end
  endfunction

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
      rdata_out <= faulted(mem[raddr_in], {26'd0, raddr_in});
    end
  end

endmodule
