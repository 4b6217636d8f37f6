// Fault injection for the macro models
//
// A run with +stuck=<path>:<word>:<bit>:<value> makes one cell of every model
// whose hierarchical name contains <path> read back <value>, whatever was
// written, for example +stuck=u_coef_neg.:17:42:1. A run with
// +short=<path>:<word>:<bit> shorts cell <bit> of that word to its neighbour
// <bit> + 1, so that it reads back the AND of the two; only a background in
// which neighbours differ can find it. A run with +npsf=<path>:<word>:<bit>
// makes that cell read back inverted while the cells beside it in its word
// and above and below it in the next words all hold its opposite; of the
// usual backgrounds only a checkerboard sets that up. Each plusarg is used
// once.
module macro_fault;

  reg        stuck_active;
  integer    stuck_word;
  integer    stuck_index;
  reg        stuck_value;
  reg        short_active;
  integer    short_word;
  integer    short_index;
  reg        npsf_active;
  integer    npsf_word;
  integer    npsf_index;

  string     path;
  string     arg;
  string     target;
  integer    fields;
  integer    value;

  initial begin
    stuck_active = 1'b0;
    stuck_word = 0;
    stuck_index = 0;
    stuck_value = 1'b0;
    short_active = 1'b0;
    short_word = 0;
    short_index = 0;
    npsf_active = 1'b0;
    npsf_word = 0;
    npsf_index = 0;
    path = $sformatf("%m");

    if ($value$plusargs("stuck=%s", arg)) begin
      target = before_colon(arg);
      fields = $sscanf(after_colon(arg), "%d:%d:%d", stuck_word, stuck_index, value);
      if (fields != 3) begin
        $fatal(1, "bad +stuck=%s, expected <path>:<word>:<bit>:<value>", arg);
      end
      stuck_value = value != 0;
      stuck_active = contains(path, target);
      if (stuck_active) begin
        $display("%m: word %0d bit %0d stuck at %0d", stuck_word, stuck_index, stuck_value);
      end
    end

    if ($value$plusargs("short=%s", arg)) begin
      target = before_colon(arg);
      fields = $sscanf(after_colon(arg), "%d:%d", short_word, short_index);
      if (fields != 2) begin
        $fatal(1, "bad +short=%s, expected <path>:<word>:<bit>", arg);
      end
      short_active = contains(path, target);
      if (short_active) begin
        $display("%m: word %0d bits %0d and %0d shorted", short_word, short_index, short_index + 1);
      end
    end

    if ($value$plusargs("npsf=%s", arg)) begin
      target = before_colon(arg);
      fields = $sscanf(after_colon(arg), "%d:%d", npsf_word, npsf_index);
      if (fields != 2) begin
        $fatal(1, "bad +npsf=%s, expected <path>:<word>:<bit>", arg);
      end
      npsf_active = contains(path, target);
      if (npsf_active) begin
        $display("%m: word %0d bit %0d sensitive to its neighbours", npsf_word, npsf_index);
      end
    end
  end

  // find the first colon
  function automatic integer first_colon(input string text);
    first_colon = -1;
    for (int i = text.len() - 1; i >= 0; i--) begin
      if (text.getc(i) == ":") begin
        first_colon = i;
      end
    end
    if (first_colon <= 0) begin
      $fatal(1, "bad fault plusarg %s", text);
    end
  endfunction

  function automatic string before_colon(input string text);
    before_colon = text.substr(0, first_colon(text) - 1);
  endfunction

  function automatic string after_colon(input string text);
    after_colon = text.substr(first_colon(text) + 1, text.len() - 1);
  endfunction

  // match a path against a model's name
  function automatic bit contains(input string text, input string part);
    contains = 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        contains = 1'b1;
      end
    end
  endfunction

endmodule
