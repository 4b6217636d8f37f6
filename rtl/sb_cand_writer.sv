// Candidate list writer

module sb_cand_writer #(
  parameter int LIMIT = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        buffer,
  input  logic [1:0]  img_tol,
  input  logic [11:0] img_ratio,
  input  logic        judge_valid,
  input  logic        judge_last,
  input  logic [8:0]  judge_bin,
  input  logic        up_peak,
  input  logic [11:0] up_log,
  input  logic [31:0] up_value,
  input  logic        dn_peak,
  input  logic [11:0] dn_log,
  input  logic [31:0] dn_value,
  output logic        done,
  output logic [5:0]  up_count,
  output logic [5:0]  dn_count,
  output logic [7:0]  up_dropped,
  output logic [7:0]  dn_dropped,
  output logic        up_drop_inc,
  output logic        dn_drop_inc,
  output logic        cand_pos_we,
  output logic [5:0]  cand_pos_waddr,
  output logic [63:0] cand_pos_wdata,
  output logic [63:0] cand_pos_wmask,
  output logic        cand_neg_we,
  output logic [5:0]  cand_neg_waddr,
  output logic [63:0] cand_neg_wdata,
  output logic [63:0] cand_neg_wmask
);

  localparam logic [5:0] LAST_SLOT = 6'(LIMIT - 1);

  // Per-half views, index 0 for the positive half and 1 for the negative half
  logic        peak_in   [2];
  logic [11:0] log_in    [2];
  logic [31:0] value_in  [2];
  logic [5:0]  count     [2];
  logic [7:0]  dropped   [2];

  assign peak_in[0]  = judge_valid && up_peak;
  assign peak_in[1]  = judge_valid && dn_peak;
  assign log_in[0]   = up_log;
  assign log_in[1]   = dn_log;
  assign value_in[0] = up_value;
  assign value_in[1] = dn_value;

  // Append while open, and close both lists once either is full after this cell
  logic       open;
  logic       append [2];
  logic       fills  [2];
  logic       close_now;

  for (genvar h = 0; h < 2; h++) begin : g_append
    assign append[h] = open && peak_in[h];
    assign fills[h]  = append[h] && count[h] == LAST_SLOT;
  end

  assign close_now = fills[0] || fills[1];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      open <= 1'b1;
    end else if (close_now) begin
      open <= 1'b0;
    end
  end

  // Test dropped peaks against the last kept peaks of the other half. Every kept peak
  // lies at or below the close, so a kept peak within the tolerance of a dropped one
  // also places that drop within the tolerance of the close.
  logic       drop   [2];

  for (genvar h = 0; h < 2; h++) begin : g_drop
    assign drop[h] = !open && peak_in[h];
  end

  // Keep the two latest kept peaks of each half
  logic       kept_valid [2][2];
  logic [8:0] kept_bin   [2][2];
  logic [11:0] kept_log  [2][2];
  logic [4:0] kept_slot  [2][2];
  logic       hit        [2][2];
  logic       pending    [2][2];
  logic       mark       [2];
  logic       mark_first [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst || start) begin
        kept_valid[h][0] <= 1'b0;
        kept_valid[h][1] <= 1'b0;
      end else if (append[h]) begin
        kept_valid[h][0] <= 1'b1;
        kept_valid[h][1] <= kept_valid[h][0];
      end
    end

    always_ff @(posedge clk) begin
      if (append[h]) begin
        kept_bin[h][0]  <= judge_bin;
        kept_log[h][0]  <= log_in[h];
        kept_slot[h][0] <= count[h][4:0];
        kept_bin[h][1]  <= kept_bin[h][0];
        kept_log[h][1]  <= kept_log[h][0];
        kept_slot[h][1] <= kept_slot[h][0];
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic signed [9:0]  distance;
      logic signed [12:0] lead;

      assign distance = $signed(10'(judge_bin)) - $signed(10'(kept_bin[h][s]));
      assign lead     = $signed(13'(log_in[1-h])) - $signed(13'(kept_log[h][s]));
      assign hit[h][s] = drop[1-h] && kept_valid[h][s]
                         && distance <= $signed(10'(img_tol)) && distance >= -$signed(10'(img_tol))
                         && lead >= $signed(13'(img_ratio));
    end

    // Write one pending mark a cycle, slot 0 first
    assign mark[h]       = pending[h][0] || pending[h][1];
    assign mark_first[h] = pending[h][0];

    always_ff @(posedge clk) begin
      if (rst || start) begin
        pending[h][0] <= 1'b0;
        pending[h][1] <= 1'b0;
      end else begin
        pending[h][0] <= hit[h][0];
        pending[h][1] <= (pending[h][1] && pending[h][0]) || hit[h][1];
      end
    end

    // Count kept and dropped peaks
    always_ff @(posedge clk) begin
      if (rst || start) begin
        count[h]   <= '0;
        dropped[h] <= '0;
      end else begin
        if (append[h]) begin
          count[h] <= count[h] + 6'd1;
        end
        if (drop[h]) begin
          dropped[h] <= dropped[h] + 8'd1;
        end
      end
    end
  end

  // Drive the list write ports, each chirp's list in the half of the macro named by its buffer
  logic        write_en   [2];
  logic [5:0]  write_addr [2];
  logic [63:0] write_data [2];
  logic        write_full [2];

  for (genvar h = 0; h < 2; h++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst) begin
        write_en[h] <= 1'b0;
      end else begin
        write_en[h] <= append[h] || mark[h];
      end
    end

    always_ff @(posedge clk) begin
      if (append[h]) begin
        write_addr[h] <= {buffer, count[h][4:0]};
        write_data[h] <= {10'd0, 1'b0, judge_bin, log_in[h], value_in[h]};
        write_full[h] <= 1'b1;
      end else if (mark[h]) begin
        write_addr[h] <= {buffer, mark_first[h] ? kept_slot[h][0] : kept_slot[h][1]};
        write_data[h] <= 64'd1 << 53;
        write_full[h] <= 1'b0;
      end
    end
  end

  // The mark bit is always written, every other bit only on an append.
  assign cand_pos_we    = write_en[0];
  assign cand_pos_waddr = write_addr[0];
  assign cand_pos_wdata = write_data[0];
  assign cand_pos_wmask = {{10{write_full[0]}}, 1'b1, {53{write_full[0]}}};
  assign cand_neg_we    = write_en[1];
  assign cand_neg_waddr = write_addr[1];
  assign cand_neg_wdata = write_data[1];
  assign cand_neg_wmask = {{10{write_full[1]}}, 1'b1, {53{write_full[1]}}};

  // Finish once the last cell is judged and every write has left
  logic last_seen;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      last_seen <= 1'b0;
    end else if (judge_valid && judge_last) begin
      last_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else begin
      done <= last_seen && !mark[0] && !mark[1] && !write_en[0] && !write_en[1];
    end
  end

  // Report counts and drops
  assign up_count   = count[0];
  assign dn_count   = count[1];
  assign up_dropped = dropped[0];
  assign dn_dropped = dropped[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      up_drop_inc <= 1'b0;
      dn_drop_inc <= 1'b0;
    end else begin
      up_drop_inc <= drop[0];
      dn_drop_inc <= drop[1];
    end
  end

endmodule
