// Clock gate probes

// Judge one gate of the gate table at every edge of its input clock. The
// load condition is sampled at the rising edge, and the edge counts as
// passed when the gated clock rises before the input clock falls again.
// Counts after the bench's first reset release are kept apart, so that
// the netlist run can be compared without the power-up edges.
module power_gate_probe #(
  parameter string ROW = ""
) (
  input logic clock,
  input logic gated,
  input logic load,
  input logic reset_n
);

  longint unsigned edges = 0;
  longint unsigned passes = 0;
  longint unsigned loads = 0;
  longint unsigned idle_passed = 0;
  longint unsigned load_gated = 0;
  longint unsigned unknown_before = 0;
  longint unsigned unknown_after = 0;
  longint unsigned loads_after = 0;
  longint unsigned passes_after = 0;
  longint unsigned stray = 0;
  longint unsigned rises = 0;
  longint unsigned rises_judged = 0;
  logic            condition;
  bit              pending = 0;
  bit              edge_after = 0;
  bit              reset_seen = 0;
  bit              released = 0;

  // Follow the bench reset
  always @(negedge reset_n) reset_seen = 1;
  always @(posedge reset_n) if (reset_seen) released = 1;

  // Sample the condition at the input edge
  always @(posedge clock) begin
    if (clock === 1'b1) begin
      if (pending)
        judge();
      edges++;
      condition = load;
      edge_after = released;
      pending = 1;
    end
  end

  // Count the gated clock's rises; one outside a high input phase is stray
  always @(posedge gated) begin
    if (gated === 1'b1) begin
      rises++;
      if (clock !== 1'b1)
        stray++;
    end
  end

  always @(negedge clock) begin
    if (pending)
      judge();
  end

  // Classify the last input edge by its condition and its gated rises
  function automatic void judge();
    longint unsigned count = rises - rises_judged;
    bit passed = count != 0;
    rises_judged = rises;
    pending = 0;
    if (count > 1)
      stray += count - 1;
    if (passed) begin
      passes++;
      if (edge_after)
        passes_after++;
    end
    if (condition === 1'b1) begin
      loads++;
      if (edge_after)
        loads_after++;
      if (!passed)
        load_gated++;
    end else if (condition === 1'b0) begin
      if (passed)
        idle_passed++;
    end else if (edge_after) begin
      unknown_after++;
    end else begin
      unknown_before++;
    end
  endfunction

  final begin
    if (pending)
      judge();
    $display("GATE %m %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", ROW, edges, passes, loads, idle_passed,
             load_gated, unknown_before, unknown_after, loads_after, passes_after, stray);
  end

endmodule

// Count one clock gate cell's input edges, passed edges and enabled edges,
// the same way, from its own pins. It is bound into the cell models, so
// the RTL run and the netlist run both list every gate of the design.
module power_gate_cell_probe (
  input logic clock,
  input logic enable,
  input logic test,
  input logic gated,
  input logic reset_n
);

  longint unsigned edges = 0;
  longint unsigned passes = 0;
  longint unsigned enabled = 0;
  longint unsigned tested = 0;
  longint unsigned mismatched = 0;
  longint unsigned unknown_before = 0;
  longint unsigned unknown_after = 0;
  longint unsigned enabled_after = 0;
  longint unsigned passes_after = 0;
  longint unsigned stray = 0;
  longint unsigned rises = 0;
  longint unsigned rises_judged = 0;
  logic            sampled_enable;
  logic            sampled_test;
  bit              pending = 0;
  bit              edge_after = 0;
  bit              reset_seen = 0;
  bit              released = 0;

  always @(negedge reset_n) reset_seen = 1;
  always @(posedge reset_n) if (reset_seen) released = 1;

  always @(posedge clock) begin
    if (clock === 1'b1) begin
      if (pending)
        judge();
      edges++;
      sampled_enable = enable;
      sampled_test = test;
      edge_after = released;
      pending = 1;
    end
  end

  always @(posedge gated) begin
    if (gated === 1'b1) begin
      rises++;
      if (clock !== 1'b1)
        stray++;
    end
  end

  always @(negedge clock) begin
    if (pending)
      judge();
  end

  function automatic void judge();
    longint unsigned count = rises - rises_judged;
    bit passed = count != 0;
    rises_judged = rises;
    pending = 0;
    if (count > 1)
      stray += count - 1;
    if (passed) begin
      passes++;
      if (edge_after)
        passes_after++;
    end
    if (sampled_test === 1'b1)
      tested++;
    if (sampled_enable === 1'b1) begin
      enabled++;
      if (edge_after)
        enabled_after++;
    end else if (sampled_enable !== 1'b0) begin
      if (edge_after)
        unknown_after++;
      else
        unknown_before++;
    end
    if (passed != (sampled_enable === 1'b1))
      mismatched++;
  endfunction

  final begin
    if (pending)
      judge();
    $display("GATECELL %m %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", edges, passes, enabled, tested, mismatched,
             unknown_before, unknown_after, enabled_after, passes_after, stray);
  end

endmodule
