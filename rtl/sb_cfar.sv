// Cell-averaging CFAR

module sb_cfar (
  input  logic        clk,
  input  logic        rst,
  input  logic        cell_first,
  input  logic [23:0] power,
  input  logic [31:0] value,
  input  logic [7:0]  scale,
  input  logic [23:0] min_power,
  output logic        judge_valid,
  output logic        judge_last,
  output logic [8:0]  judge_bin,
  output logic        peak,
  output logic [11:0] peak_log,
  output logic [31:0] peak_value
);

  // Count cells from the first one of the walk
  logic       running;
  logic [9:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (cell_first) begin
      running <= 1'b1;
    end else if (count == 10'd512) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_first) begin
      count <= 10'd1;
    end else if (running) begin
      count <= count + 10'd1;
    end
  end

  // Shift the power and value windows every cycle
  logic [23:0] window [1:21];
  logic [31:0] values [1:11];

  always_ff @(posedge clk) begin
    window[1] <= power;
    for (int i = 2; i <= 21; i++) begin
      window[i] <= window[i-1];
    end
    values[1] <= value;
    for (int i = 2; i <= 11; i++) begin
      values[i] <= values[i-1];
    end
  end

  // Slide both reference sums, taking cells from before the walk as zero
  logic        in_walk;
  logic        right_leave;
  logic        left_enter;
  logic        left_leave;
  logic [26:0] right_sum;
  logic [26:0] left_sum;

  assign in_walk     = running && !cell_first;
  assign right_leave = in_walk && count >= 10'd8;
  assign left_enter  = in_walk && count >= 10'd13;
  assign left_leave  = in_walk && count >= 10'd21;

  always_ff @(posedge clk) begin
    right_sum <= (in_walk ? right_sum : 27'd0) + 27'(power) - (right_leave ? 27'(window[8]) : 27'd0);
    left_sum  <= (in_walk ? left_sum : 27'd0) + (left_enter ? 27'(window[13]) : 27'd0)
                 - (left_leave ? 27'(window[21]) : 27'd0);
  end

  // Find the leading one of the power under test
  function automatic logic [4:0] leading_one(input logic [23:0] x);
    leading_one = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (x[i]) begin
        leading_one = 5'(i);
      end
    end
  endfunction

  // Stage 1: cell under test, shape tests and the reference sum
  logic        valid_1;
  logic        last_1;
  logic [8:0]  bin_1;
  logic        shape_1;
  logic [23:0] power_1;
  logic [4:0]  lead_1;
  logic [27:0] sum_1;
  logic [31:0] value_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_walk && count >= 10'd22;
    end
  end

  always_ff @(posedge clk) begin
    last_1  <= count == 10'd512;
    bin_1   <= 9'(count - 10'd11);
    shape_1 <= window[11] > window[12] && window[11] >= window[10] && window[11] >= min_power;
    power_1 <= window[11];
    lead_1  <= leading_one(window[11]);
    sum_1   <= 28'(left_sum) + 28'(right_sum);
    value_1 <= values[11];
  end

  // Stage 2: threshold partial products and the log power
  logic        valid_2;
  logic        last_2;
  logic [8:0]  bin_2;
  logic        shape_2;
  logic [23:0] power_2;
  logic [11:0] log_2;
  logic [31:0] scaled_low;
  logic [31:0] scaled_high;
  logic [31:0] value_2;
  logic [6:0]  mantissa;

  assign mantissa = 7'({power_1, 7'd0} >> lead_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    last_2      <= last_1;
    bin_2       <= bin_1;
    shape_2     <= shape_1;
    power_2     <= power_1;
    log_2       <= {lead_1, mantissa};
    scaled_low  <= 32'(sum_1) * 32'(scale[3:0]);
    scaled_high <= 32'(sum_1) * 32'(scale[7:4]);
    value_2     <= value_1;
  end

  // Stage 3: threshold product
  logic        valid_3;
  logic        last_3;
  logic [8:0]  bin_3;
  logic        shape_3;
  logic [23:0] power_3;
  logic [11:0] log_3;
  logic [35:0] threshold;
  logic [31:0] value_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    last_3    <= last_2;
    bin_3     <= bin_2;
    shape_3   <= shape_2;
    power_3   <= power_2;
    log_3     <= log_2;
    threshold <= 36'(scaled_low) + {scaled_high, 4'd0};
    value_3   <= value_2;
  end

  // Stage 4: compare 64 P with T S and judge the cell
  always_ff @(posedge clk) begin
    if (rst) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    judge_last <= last_3;
    judge_bin  <= bin_3;
    peak       <= valid_3 && shape_3 && 36'({power_3, 6'd0}) > threshold;
    peak_log   <= log_3;
    peak_value <= value_3;
  end

endmodule
