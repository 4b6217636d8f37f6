// Macro access probe

// Count the rising edges of one macro clock pin and the enable at each
module power_access_probe #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic enable
);

  longint unsigned edges = 0;
  longint unsigned accesses = 0;
  longint unsigned unknown = 0;

  always @(posedge clock) begin
    if (clock === 1'b1) begin
      edges++;
      if (enable === 1'b1)
        accesses++;
      else if (enable !== 1'b0)
        unknown++;
    end
  end

  final $display("ACCESS %m %s %0d %0d %0d", PIN, edges, accesses, unknown);

endmodule

// Count the cycles of the bench clock
module power_cycle_probe (
  input logic clock
);

  longint unsigned cycles = 0;

  always @(posedge clock) begin
    if (clock === 1'b1)
      cycles++;
  end

  final $display("CYCLES %m %0d", cycles);

endmodule

// Bind into the macro models, which the RTL and the netlist runs share
bind fakeram_256x64 power_access_probe #(.PIN("clk")) u_access_clk (.clock(clk), .enable(ce_in));
bind fakeram7_128x64 power_access_probe #(.PIN("clk")) u_access_clk (.clock(clk), .enable(ce_in));
bind fakeregfile_128x64 power_access_probe #(.PIN("wclk")) u_access_wclk (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 power_access_probe #(.PIN("rclk")) u_access_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 power_access_probe #(.PIN("wclk")) u_access_wclk (.clock(wclk), .enable(wen_in));
bind fakeregfile_64x64 power_access_probe #(.PIN("rclk")) u_access_rclk (.clock(rclk), .enable(ren_in));
bind fakeregfile_32x46 power_access_probe #(.PIN("wclk")) u_access_wclk (.clock(wclk), .enable(wen_in));
bind fakeregfile_32x46 power_access_probe #(.PIN("rclk")) u_access_rclk (.clock(rclk), .enable(ren_in));
bind snowbrush_pf_tb power_cycle_probe u_power_cycles (.clock(clk));
