// Input stage

module sb_input
  import sb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // Sample and configuration stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Register block
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [23:0] cfg_data,
  input  logic        cfg_ready,
  input  settings_t   settings,
  input  logic [15:0] drain_time,
  output logic [7:0]  next_seq,
  output logic        chirp_start,
  output logic        bad_word_inc,
  output logic        lost_chirp_inc,

  // Transform
  output logic        fft_step,
  output logic [11:0] fft_in_i,
  output logic [11:0] fft_in_q,
  input  logic        fft_may_step,
  output logic        tag_valid,
  output frame_tag_t  tag,

  input  logic        coef_clear_busy
);

  // Input buffer
  logic [32:0] buffer [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        ready_next;

  // Head word
  logic [32:0] head;
  logic        head_valid;
  logic [1:0]  head_type;
  logic        head_last;
  logic        head_sample;
  logic        head_config;
  logic        head_reserved;

  // Frame state
  logic [9:0]  position;
  logic        chirp_open;
  logic        discarding;
  logic        padding;
  logic        draining;
  logic        drain_first;
  logic        need_drain;
  logic [15:0] idle_cycles;
  logic        filling;
  logic        sample_step;
  logic        fill_step;
  logic        step;
  logic        frame_end;
  logic        config_load;
  logic        discard_pop;
  logic        reserved_pop;
  logic        sample_waiting;
  logic        sample_push;
  logic        timer_run;
  logic        drain_start;
  logic        settings_pending;
  logic [7:0]  tag_seq;
  settings_t   tag_settings;
  frame_kind_t tag_kind;

  // Select the head word
  assign head          = buffer[read_ptr];
  assign head_valid    = count != 2'd0;
  assign head_type     = head[31:30];
  assign head_last     = head[32];
  assign head_sample   = head_valid && head_type == WORD_SAMPLE;
  assign head_config   = head_valid && (head_type == WORD_WRITE || head_type == WORD_READ);
  assign head_reserved = head_valid && head_type == WORD_RESERVED;

  // Decide this cycle's work
  assign filling          = padding || draining;
  assign settings_pending = cfg_valid && !chirp_open;
  assign sample_step      = head_sample && !discarding && !filling && !settings_pending && fft_may_step;
  assign fill_step        = filling && fft_may_step;
  assign step             = sample_step || fill_step;
  assign frame_end        = step && position == 10'd1023;
  assign discard_pop      = head_sample && discarding;
  assign reserved_pop     = head_reserved;
  assign config_load      = head_config && (!cfg_valid || cfg_ready);
  assign pop              = sample_step || discard_pop || reserved_pop || config_load;

  // Count words in the buffer
  assign push       = s_axis_tvalid && s_axis_tready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign ready_next = !rst && !coef_clear_busy && count_next != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_ptr] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // Drive tready from a flop that the core reset clears at once
  sb_async_flop u_ready_flop (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .d         (ready_next),
    .q         (s_axis_tready),
    .scan_in   (1'b0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  // Find samples waiting in the buffer
  assign sample_waiting = (count == 2'd2 && buffer[0][31:30] == WORD_SAMPLE)
                       || (count == 2'd2 && buffer[1][31:30] == WORD_SAMPLE)
                       || head_sample;
  assign sample_push    = push && s_axis_tdata[31:30] == WORD_SAMPLE;

  // Time the idle stretch before a drain frame
  assign timer_run   = need_drain && !chirp_open && !filling && !sample_waiting && !sample_push;
  assign drain_start = timer_run && idle_cycles >= drain_time;

  always_ff @(posedge clk) begin
    if (rst || !timer_run) begin
      idle_cycles <= 16'd0;
    end else if (idle_cycles != 16'hFFFF) begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  // Track the frame and the chirp in it
  always_ff @(posedge clk) begin
    if (rst) begin
      position   <= 10'd0;
      chirp_open <= 1'b0;
      discarding <= 1'b0;
      padding     <= 1'b0;
      draining    <= 1'b0;
      drain_first <= 1'b0;
      need_drain  <= 1'b0;
    end else begin
      if (step) begin
        position <= position + 10'd1;
      end

      // Open, close or cut the chirp on its samples
      if (sample_step) begin
        if (head_last) begin
          chirp_open <= 1'b0;
          padding    <= position != 10'd1023;
        end else begin
          chirp_open <= 1'b1;
          discarding <= position == 10'd1023;
        end
      end

      // Drop an over-long chirp up to its last sample
      if (discard_pop && head_last) begin
        chirp_open <= 1'b0;
        discarding <= 1'b0;
      end

      // End padding frames
      if (frame_end) begin
        padding <= 1'b0;
      end

      // Drain with two frames after the last chirp frame. Its last output
      // position leaves the FFT 28 steps into the second frame after it.
      if (frame_end && !draining) begin
        need_drain <= 1'b1;
      end
      if (frame_end && draining) begin
        draining    <= drain_first;
        drain_first <= 1'b0;
      end
      if (drain_start) begin
        draining    <= 1'b1;
        drain_first <= 1'b1;
        need_drain  <= 1'b0;
      end
    end
  end

  // Take the settings and a sequence number at a chirp's first sample
  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq    <= 8'd0;
      chirp_start <= 1'b0;
    end else begin
      chirp_start <= sample_step && !chirp_open;
      if (sample_step && !chirp_open) begin
        next_seq <= next_seq + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_step && !chirp_open) begin
      tag_seq      <= next_seq;
      tag_settings <= settings;
    end
  end

  // Classify the frame at its last position
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      if (draining) begin
        tag_kind <= FRAME_DRAIN;
      end else if (sample_step && head_last) begin
        tag_kind <= FRAME_CHIRP;
      end else begin
        tag_kind <= FRAME_MALFORMED;
      end
    end
  end

  assign tag = '{kind: tag_kind, seq: tag_seq, settings: tag_settings};

  // Feed the transform
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_step <= 1'b0;
    end else begin
      fft_step <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      fft_in_i <= sample_step ? head[11:0] : 12'd0;
      fft_in_q <= sample_step ? head[23:12] : 12'd0;
    end
  end

  // Pass configuration words on
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (config_load) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ready) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_load) begin
      cfg_write <= head_type == WORD_WRITE;
      cfg_addr  <= head[29:24];
      cfg_data  <= head[23:0];
    end
  end

  // Count reserved and discarded words, and malformed chirps as they close
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_word_inc   <= 1'b0;
      lost_chirp_inc <= 1'b0;
    end else begin
      bad_word_inc   <= discard_pop || reserved_pop;
      lost_chirp_inc <= sample_step && (head_last != (position == 10'd1023));
    end
  end

endmodule
