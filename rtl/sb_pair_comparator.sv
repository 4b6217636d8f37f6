// Pairing comparator

module sb_pair_comparator (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [8:0]  bcast_f,
  input  logic [11:0] bcast_level,
  input  logic        bcast_mark,
  input  logic        take,
  input  logic        request_clear,
  input  logic        use_set,
  input  logic [8:0]  f_limit,
  input  logic [12:0] level_limit,
  output logic [8:0]  down_f,
  output logic [11:0] down_level,
  output logic        request,
  output logic        request_up,
  output logic        open,
  output logic        legal,
  output logic [12:0] score
);

  logic        valid;
  logic        mark;
  logic        used;

  logic [9:0]  f_diff;
  logic [12:0] level_diff;
  logic [8:0]  f_dist;
  logic [11:0] level_dist;
  logic        f_near;
  logic        level_apart;
  logic        image;

  // Differences against the broadcast
  assign f_diff     = {1'b0, bcast_f} - {1'b0, down_f};
  assign level_diff = {1'b0, bcast_level} - {1'b0, down_level};
  assign f_dist     = f_diff[9] ? 9'(-f_diff) : f_diff[8:0];
  assign level_dist = level_diff[12] ? 12'(-level_diff) : level_diff[11:0];

  // One pair of limits serves both passes: IMG_TOL and IMG_RATIO while
  // screening, PAIR_DOPPLER and PAIR_LEVEL + 1 while pairing
  assign f_near      = f_dist <= f_limit;
  assign level_apart = {1'b0, level_dist} >= level_limit;

  // Screening: the down candidate is the weaker one unless its level is higher
  assign image = valid && f_near && level_apart;

  // Down candidate and its state
  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= 1'b0;
      used  <= 1'b0;
    end else begin
      if (load) begin
        valid <= 1'b1;
      end
      if (use_set) begin
        used <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      down_f     <= bcast_f;
      down_level <= bcast_level;
      mark       <= bcast_mark;
    end else if (take && image && !level_diff[12]) begin
      mark <= 1'b1;
    end
  end

  // Screening request, held until the serializer issues it
  always_ff @(posedge clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (take) begin
      request <= image;
    end else if (request_clear) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_up <= level_diff[12];
    end
  end

  // Pairing score, registered every cycle
  assign open = valid && !mark && !used;

  always_ff @(posedge clk) begin
    legal <= open && f_near && !level_apart;
    score <= {1'b0, level_dist} + {1'b0, f_dist, 3'b000};
  end

endmodule
