// Stuck-bit injection for the macro models
//
// A run with +stuck=<path>:<word>:<bit>:<value> makes one cell of every
// model whose hierarchical name contains <path> read back <value>, whatever
// was written, for example +stuck=u_coef_neg.:17:42:1. Only the first such
// plusarg is used.
module macro_stuck_bit;

  reg        active;
  integer    word;
  integer    index;
  reg        value;

  string     arg;
  string     path;
  string     target;
  integer    colon;
  integer    fields;
  integer    stuck_value;
  integer    i;

  initial begin
    active = 1'b0;
    word = 0;
    index = 0;
    value = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck=%s", arg)) begin
      // split the path from the numbers
      colon = -1;
      for (i = arg.len() - 1; i >= 0; i = i - 1) begin
        if (arg.getc(i) == ":") begin
          colon = i;
        end
      end
      if (colon <= 0) begin
        $fatal(1, "bad +stuck=%s, expected <path>:<word>:<bit>:<value>", arg);
      end
      target = arg.substr(0, colon - 1);
      fields = $sscanf(arg.substr(colon + 1, arg.len() - 1), "%d:%d:%d", word, index, stuck_value);
      if (fields != 3) begin
        $fatal(1, "bad +stuck=%s, expected <path>:<word>:<bit>:<value>", arg);
      end
      value = stuck_value != 0;

      // match the path against this model's name
      for (i = 0; i + target.len() <= path.len(); i = i + 1) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          active = 1'b1;
        end
      end
      if (active) begin
        $display("%m: word %0d bit %0d stuck at %0d", word, index, value);
      end
    end
  end

endmodule
