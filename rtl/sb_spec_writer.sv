// Spectrum writer

module sb_spec_writer
  import sb_pkg::*;
(
  input  logic               clk_fft,
  input  logic               clk_aon,
  input  logic               rst,

  input  logic               fft_step,
  output logic               fft_may_step,
  input  logic               tag_valid,
  input  frame_tag_t         tag,

  input  logic               fft_valid,
  input  logic signed [15:0] fft_re,
  input  logic signed [15:0] fft_im,
  input  logic [9:0]         fft_pos,

  output logic               spec_wr_valid,
  output logic               spec_wr_buf,
  output logic [7:0]         spec_wr_addr,
  output logic [63:0]        spec_wr_pos_word,
  output logic [63:0]        spec_wr_neg_word,

  output logic               landed,
  output logic               landed_buf,
  output logic               landed_no_buffer,
  output frame_tag_t         landed_tag,
  input  logic               released,
  input  logic               released_buf
);

  frame_tag_t tag_head;
  frame_tag_t tag_next;
  frame_tag_t tag_head_next;
  frame_tag_t tag_next_next;
  logic [1:0] tag_count;
  logic [1:0] tag_count_next;
  logic       pop_pending;

  logic       word_end;
  logic       frame_first;
  logic       frame_last;
  logic       head_chirp;
  logic       head_needs_buffer;
  logic       claim;
  logic       offer;
  logic       writing;
  logic       landing_due;
  logic       next_buffer;

  logic [1:0] busy;
  logic [1:0] busy_next;
  logic       claim_near;

  // Decode the FFT position about to be taken
  assign word_end = fft_valid & (fft_pos[1:0] == 2'd3);
  assign frame_first = fft_valid & (fft_pos == 10'd3);
  assign frame_last = fft_valid & (fft_pos == 10'd1023);

  assign head_chirp = tag_head.kind == FRAME_CHIRP;
  assign head_needs_buffer = tag_head.kind != FRAME_DRAIN;
  assign claim = frame_first & head_needs_buffer;
  assign offer = word_end & ((fft_pos[9:2] == 8'd0) ? head_chirp : writing);

  // Queue the frame tags. The tag of frame n is pushed at its last input
  // position and popped on the step after its last output, and the pipeline
  // is shorter than two frames, so two entries suffice.
  always_comb begin
    tag_head_next = tag_head;
    tag_next_next = tag_next;
    tag_count_next = tag_count;
    if (pop_pending) begin
      tag_head_next = tag_next;
      tag_count_next = tag_count_next - 2'd1;
    end
    if (tag_valid) begin
      if (tag_count_next == 2'd0)
        tag_head_next = tag;
      else
        tag_next_next = tag;
      tag_count_next = tag_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk_fft) begin
    tag_head <= tag_head_next;
    tag_next <= tag_next_next;
  end

  always_ff @(posedge clk_fft) begin
    if (rst) begin
      tag_count <= 2'd0;
      pop_pending <= 1'b0;
    end else begin
      tag_count <= tag_count_next;
      pop_pending <= frame_last;
    end
  end

  // Claim the next buffer at the first word of every frame that lands
  always_ff @(posedge clk_fft) begin
    if (rst) begin
      writing <= 1'b0;
      landing_due <= 1'b0;
      landed_no_buffer <= 1'b0;
      spec_wr_buf <= 1'b0;
      next_buffer <= 1'b0;
    end else if (frame_first) begin
      writing <= head_chirp;
      landing_due <= head_needs_buffer;
      landed_no_buffer <= ~head_chirp;
      if (head_needs_buffer) begin
        spec_wr_buf <= next_buffer;
        next_buffer <= ~next_buffer;
      end
    end
  end

  assign landed_buf = spec_wr_buf;
  assign landed_tag = tag_head;

  // Collect positions 4m to 4m+3 into the bank words of bin k0 = bitrev(4m)
  always_ff @(posedge clk_fft) begin
    case (fft_pos[1:0])
      2'd0: spec_wr_pos_word[31:0] <= {fft_im, fft_re};
      2'd1: spec_wr_neg_word[31:0] <= {fft_im, fft_re};
      2'd2: spec_wr_pos_word[63:32] <= {fft_im, fft_re};
      default: begin
        spec_wr_neg_word[63:32] <= {fft_im, fft_re};
        spec_wr_addr <= {fft_pos[2], fft_pos[3], fft_pos[4], fft_pos[5],
                         fft_pos[6], fft_pos[7], fft_pos[8], fft_pos[9]};
      end
    endcase
  end

  // Pulse the write offer and the landing for one clk cycle after the step
  // that completes them. The clk_fft registers behind them hold still until
  // the next step, which is never earlier than the end of that cycle.
  always_ff @(posedge clk_aon) begin
    if (rst) begin
      spec_wr_valid <= 1'b0;
      landed <= 1'b0;
    end else begin
      spec_wr_valid <= fft_step & offer;
      landed <= fft_step & frame_last & landing_due;
    end
  end

  // Track the buffers on the free-running clock so that releases are seen
  // while the FFT is stalled
  always_comb begin
    busy_next = busy;
    if (released)
      busy_next[released_buf] = 1'b0;
    if (fft_step & claim)
      busy_next[next_buffer] = 1'b1;
  end

  // Hold the step that would claim a buffer until the buffer is free. The
  // input may step in this cycle unseen, so the claim is up to two steps away.
  assign claim_near = fft_valid & (fft_step ? (fft_pos == 10'd1 || fft_pos == 10'd2)
                                            : (fft_pos == 10'd2 || fft_pos == 10'd3));

  always_ff @(posedge clk_aon) begin
    if (rst) begin
      busy <= 2'b00;
      fft_may_step <= 1'b0;
    end else begin
      busy <= busy_next;
      fft_may_step <= ~(claim_near & head_needs_buffer & busy_next[next_buffer]);
    end
  end

endmodule
