// Image canceller

module sb_canceller (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        buffer,
  input  logic        cancel_en,
  output logic        read_valid,
  output logic [7:0]  read_pos_addr,
  output logic [7:0]  read_neg_addr,
  input  logic [63:0] spec_pos_a_rdata,
  input  logic [63:0] spec_pos_b_rdata,
  input  logic [63:0] spec_neg_a_rdata,
  input  logic [63:0] spec_neg_b_rdata,
  input  logic [63:0] coef_pos_rdata,
  input  logic [63:0] coef_neg_rdata,
  output logic        cell_first,
  output logic [23:0] pos_power,
  output logic [23:0] neg_power,
  output logic [31:0] pos_value,
  output logic [31:0] neg_value
);

  // Step through both passes, one mirror pair a cycle
  logic       walking;
  logic [8:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
    end else if (step == 9'd511) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      step <= '0;
    end else if (walking) begin
      step <= step + 9'd1;
    end
  end

  assign read_valid    = walking;
  assign read_pos_addr = step[7:0];
  assign read_neg_addr = 8'd0 - step[7:0];

  // Follow each read through the macro and its output register
  logic [3:1] read_live;
  logic [3:1] read_pass;
  logic [3:1] read_word0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_live <= '0;
    end else begin
      read_live <= {read_live[2:1], walking};
    end
  end

  always_ff @(posedge clk) begin
    read_pass  <= {read_pass[2:1], step[8]};
    read_word0 <= {read_word0[2:1], step[7:0] == 8'd0};
  end

  // Select the walked buffer and the lanes of this pass
  logic        pass;
  logic        neg_upper;
  logic [63:0] pos_word;
  logic [63:0] neg_word;
  logic [31:0] pos_bin;
  logic [31:0] neg_bin;
  logic [31:0] pos_coef;
  logic [31:0] neg_coef;

  assign pass      = read_pass[3];
  assign neg_upper = !pass || read_word0[3];
  assign pos_word  = buffer ? spec_pos_b_rdata : spec_pos_a_rdata;
  assign neg_word  = buffer ? spec_neg_b_rdata : spec_neg_a_rdata;
  assign pos_bin   = pass ? pos_word[63:32] : pos_word[31:0];
  assign neg_bin   = neg_upper ? neg_word[63:32] : neg_word[31:0];
  assign pos_coef  = pass ? coef_pos_rdata[63:32] : coef_pos_rdata[31:0];
  assign neg_coef  = neg_upper ? coef_neg_rdata[63:32] : coef_neg_rdata[31:0];

  // Register the read mux ahead of the multipliers. The pair at f = 0 is walked like
  // any other: no CFAR test or reference sum ever reads cell 0 of either half.
  logic [31:0] pos_x;
  logic [31:0] pos_w;
  logic [31:0] neg_x;
  logic [31:0] neg_w;

  always_ff @(posedge clk) begin
    pos_x <= pos_bin;
    pos_w <= cancel_en ? pos_coef : 32'd0;
    neg_x <= neg_bin;
    neg_w <= cancel_en ? neg_coef : 32'd0;
  end

  // Correct both bins of the pair
  logic [31:0] pos_corrected;
  logic [31:0] neg_corrected;

  sb_mirror_correct u_pos_correct (
    .clk       (clk),
    .value     (pos_x),
    .coef      (pos_w),
    .mirror    (neg_x),
    .corrected (pos_corrected)
  );

  sb_mirror_correct u_neg_correct (
    .clk       (clk),
    .value     (neg_x),
    .coef      (neg_w),
    .mirror    (pos_x),
    .corrected (neg_corrected)
  );

  // Take the power of both corrected bins
  sb_power u_pos_power (
    .clk   (clk),
    .value (pos_corrected),
    .power (pos_power)
  );

  sb_power u_neg_power (
    .clk   (clk),
    .value (neg_corrected),
    .power (neg_power)
  );

  // Delay the corrected values to meet their powers
  logic [31:0] pos_delay;
  logic [31:0] neg_delay;

  always_ff @(posedge clk) begin
    pos_delay <= pos_corrected;
    neg_delay <= neg_corrected;
    pos_value <= pos_delay;
    neg_value <= neg_delay;
  end

  // Mark the first cell through the mux, correction and power stages
  logic [9:4] cell_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_head <= '0;
    end else begin
      cell_head <= {cell_head[8:4], read_live[3] && !pass && read_word0[3]};
    end
  end

  assign cell_first = cell_head[9];

endmodule
