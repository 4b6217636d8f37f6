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

  macro_fault u_fault ();

  // apply injected faults to a word read
  function automatic [63:0] faulted(input [63:0] data, input integer address);
    faulted = data;
    if (u_fault.short_active && address == u_fault.short_word) begin
      faulted[u_fault.short_index] = data[u_fault.short_index] & data[u_fault.short_index + 1];
    end
    if (u_fault.npsf_active && address == u_fault.npsf_word && address > 0 && address < 255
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
      rd_out <= faulted(mem[addr_in], {24'd0, addr_in});
    end
  end

endmodule
