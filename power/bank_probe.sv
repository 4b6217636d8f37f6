// Register bank probe

// Count the clock edges of one bank, the edges at which its load condition
// holds, and the edges that change its value. A value is sampled before each
// edge takes effect, so a change is seen at the next edge, and the last one
// at the end of the run.
module power_bank_probe #(
  parameter int    WIDTH = 1,
  parameter int    DELAY = 0,
  parameter string ROW   = ""
) (
  input logic             clock,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  longint unsigned edges = 0;
  longint unsigned loads = 0;
  longint unsigned changes = 0;
  longint unsigned unknown = 0;
  logic [WIDTH-1:0] last_value;
  logic [DELAY:0]   condition = '0;
  bit               sampled = 0;

  always @(posedge clock) begin
    if (clock === 1'b1) begin
      edges++;

      // delay the condition by DELAY edges of the bank's own clock
      condition[0] = load;
      if (condition[DELAY] === 1'b1)
        loads++;
      else if (condition[DELAY] !== 1'b0)
        unknown++;
      if (DELAY > 0)
        condition = condition << 1;

      if (sampled && value !== last_value)
        changes++;
      last_value = value;
      sampled = 1;
    end
  end

  final begin
    if (sampled && value !== last_value)
      changes++;
    $display("BANK %m %s %0d %0d %0d %0d %0d", ROW, WIDTH, edges, loads, changes, unknown);
  end

endmodule
