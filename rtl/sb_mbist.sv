// Memory BIST controller
module sb_mbist (
  input  logic        clk_aon,
  input  logic        clk_bist,
  input  logic        core_rst,
  input  logic        tap_trst_n,

  // MBIST_CTRL, from the TAP
  input  logic        ctrl_start,
  input  logic [12:0] ctrl_mask,

  // datapath control
  output logic        bist_clock_req,
  output logic        bist_hold,
  output logic        bist_abort,

  // MBIST_STATUS, to the TAP
  output logic        status_busy,
  output logic        status_done,
  output logic        status_aborted,

  // collar bus
  output logic [12:0] bist_en,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_data,
  output logic        bist_clear
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    MARCH = 2'd1,
    DRAIN = 2'd2
  } state_t;

  logic       tap_trst_sync_n;
  logic       tap_rst;
  logic       stop;
  logic       start_level;
  logic       start_prev;
  logic       start_pulse;

  state_t     state;
  logic [7:0] count;
  logic [2:0] element;
  logic       phase;
  logic       background;
  logic [1:0] drain;
  logic       stopped;
  logic       done;
  logic       aborted;

  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       op_value;
  logic [7:0] op_addr;
  logic       op_even;
  logic       word_end;
  logic       element_end;
  logic       run_end;

  // synchronize the start level and the TAP reset
  // The start synchronizer is never reset, so that the edge detector can be
  // loaded from the true level during a reset.
  sb_sync2 u_start_sync (
    .clk(clk_aon),
    .rst(1'b0),
    .d(ctrl_start),
    .q(start_level)
  );

  // The TAP reset only stops a run and clears the status here, so it crosses
  // as a plain level and needs no asynchronous assertion.
  sb_sync2 u_trst_sync (
    .clk(clk_aon),
    .rst(1'b0),
    .d(tap_trst_n),
    .q(tap_trst_sync_n)
  );

  assign tap_rst = ~tap_trst_sync_n;

  assign stop = core_rst | tap_rst;

  // detect the start edge
  // The previous level is loaded during a reset with the output held low, so
  // a start bit that was already set never starts a run again.
  always_ff @(posedge clk_aon) begin
    start_prev <= start_level;
    if (stop || bist_hold) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= start_level & ~start_prev;
    end
  end

  assign bist_abort = start_pulse;

  // clock the march for a start, a run and either reset
  assign bist_clock_req = start_pulse | bist_hold | stop;

  // decode the march step
  // Elements 0 to 5 are w0, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0.
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (two_ops && phase);
  assign op_value = two_ops & (phase ^ ~element[0]);
  assign op_addr = down ? ~count : count;
  assign op_even = op_value ^ (background & op_addr[0]);
  assign word_end = ~two_ops | phase;
  assign element_end = word_end && (count == 8'hff);
  assign run_end = element_end && (element == 3'd5) && background;

  // run the march
  always_ff @(posedge clk_bist) begin
    bist_read <= 1'b0;
    bist_write <= 1'b0;
    bist_clear <= 1'b0;
    if (core_rst) begin
      // stop at once, the branch gates stay open through the reset so the
      // collars drain in its first four cycles
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_en <= '0;
      if (tap_rst) begin
        done <= 1'b0;
        aborted <= 1'b0;
      end else if (state == MARCH) begin
        done <= 1'b1;
        aborted <= 1'b1;
      end else if (state == DRAIN) begin
        done <= 1'b1;
        aborted <= stopped;
      end
    end else if (state == MARCH) begin
      if (tap_rst) begin
        state <= DRAIN;
        stopped <= 1'b1;
        drain <= 2'd3;
        bist_en <= '0;
      end else begin
        bist_read <= ~op_write;
        bist_write <= op_write;
        bist_addr <= op_addr;
        bist_data <= {op_even ^ background, op_even};
        if (two_ops) begin
          phase <= ~phase;
        end
        if (word_end) begin
          count <= count + 8'd1;
        end
        if (element_end) begin
          element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        end
        if (element_end && (element == 3'd5)) begin
          background <= 1'b1;
        end
        if (run_end) begin
          state <= DRAIN;
          drain <= 2'd3;
        end
      end
    end else if (state == DRAIN) begin
      // wait for the last compare and for the end of a TAP reset
      bist_en <= '0;
      if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end else if (!tap_rst) begin
        state <= IDLE;
        bist_hold <= 1'b0;
        done <= 1'b1;
        aborted <= stopped;
      end
    end else begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_en <= '0;
      if (start_pulse) begin
        state <= MARCH;
        bist_hold <= 1'b1;
        bist_en <= ctrl_mask;
        bist_clear <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
        stopped <= 1'b0;
        count <= 8'd0;
        element <= 3'd0;
        phase <= 1'b0;
        background <= 1'b0;
      end else if (tap_rst) begin
        done <= 1'b0;
        aborted <= 1'b0;
      end
    end
  end

  assign status_busy = bist_hold;
  assign status_done = done;
  assign status_aborted = aborted;

endmodule
