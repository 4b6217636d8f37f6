// Pairing reduction tree

module sb_pair_reduce #(
  parameter int N = 32,
  localparam int INDEX_BITS = $clog2(N),
  localparam int LEVELS = $clog2(N),
  localparam int LEAVES = 1 << LEVELS
) (
  input  logic                       clk,
  input  logic [N-1:0]               legal,
  input  logic [N-1:0][12:0]         score,
  output logic                       winner_valid,
  output logic [INDEX_BITS-1:0]      winner_index
);

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int NODES = LEAVES >> l;

    logic [NODES-1:0]                  node_legal;
    logic [NODES-1:0][INDEX_BITS-1:0]  node_index;

    if (l < LEVELS) begin : scored
      logic [NODES-1:0][12:0] node_score;
    end

    if (l == 0) begin : leaf
      // Pad the leaves past N with candidates that are never legal
      for (genvar i = 0; i < NODES; i++) begin : node
        if (i < N) begin : used
          assign node_legal[i] = legal[i];
          assign scored.node_score[i] = score[i];
        end else begin : unused
          assign node_legal[i] = 1'b0;
          assign scored.node_score[i] = '0;
        end
        assign node_index[i] = INDEX_BITS'(i);
      end
    end else begin : select
      for (genvar i = 0; i < NODES; i++) begin : node
        logic                  pick_right;
        logic                  next_legal;
        logic [INDEX_BITS-1:0] next_index;

        // Least score wins, the lower index on a tie
        assign pick_right = level[l-1].node_legal[2*i+1] &&
                            (!level[l-1].node_legal[2*i] ||
                             level[l-1].scored.node_score[2*i+1] < level[l-1].scored.node_score[2*i]);
        assign next_legal = level[l-1].node_legal[2*i] || level[l-1].node_legal[2*i+1];
        assign next_index = pick_right ? level[l-1].node_index[2*i+1] : level[l-1].node_index[2*i];

        // Register after every second level and after the root
        if (l % 2 == 0 || l == LEVELS) begin : stage
          always_ff @(posedge clk) begin
            node_legal[i] <= next_legal;
            node_index[i] <= next_index;
          end
        end else begin : direct
          assign node_legal[i] = next_legal;
          assign node_index[i] = next_index;
        end

        if (l < LEVELS) begin : carry
          logic [12:0] next_score;

          assign next_score = pick_right ? level[l-1].scored.node_score[2*i+1]
                                         : level[l-1].scored.node_score[2*i];

          if (l % 2 == 0) begin : stage
            always_ff @(posedge clk) begin
              scored.node_score[i] <= next_score;
            end
          end else begin : direct
            assign scored.node_score[i] = next_score;
          end
        end
      end
    end
  end

  assign winner_valid = level[LEVELS].node_legal[0];
  assign winner_index = level[LEVELS].node_index[0];

endmodule
