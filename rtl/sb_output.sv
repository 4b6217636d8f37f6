// Output stage

module sb_output
  import sb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        bist_abort,
  input  logic        bist_hold,

  // Points and end-of-chirp words
  input  logic        pt_valid,
  input  logic [63:0] pt_data,
  input  logic        pt_last,
  output logic        pt_ready,

  // Read answers
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_ready,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Counter pulses
  output logic        points_inc,
  output logic        chirp_done_inc,
  output logic        chirp_closed
);

  // Output and skid registers
  logic        out_valid_next;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // Word offered to the registers this cycle
  logic        grant_abort;
  logic        point_push;
  logic        answer_push;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        take;
  logic [1:0]  count_next;
  logic        space_next;

  // Open packet
  logic        packet_open;
  logic        packet_open_next;
  logic [7:0]  packet_seq;
  logic [7:0]  packet_points;
  logic        abort_pending;
  logic        abort_pending_next;
  logic [63:0] abort_word;

  // Select this cycle's word
  assign point_push  = pt_ready && pt_valid;
  assign answer_push = rd_ready && rd_valid;
  assign push        = point_push || answer_push || grant_abort;

  assign abort_word = {OUT_EOC, 1'b1, 1'b0, 12'd0, packet_seq, packet_points, 32'd0};

  always_comb begin
    if (grant_abort) begin
      push_data = abort_word;
      push_last = 1'b1;
    end else if (answer_push) begin
      push_data = rd_data;
      push_last = 1'b1;
    end else begin
      push_data = pt_data;
      push_last = pt_last;
    end
  end

  // Move words through the two registers
  assign take           = m_axis_tvalid && m_axis_tready;
  assign count_next     = {1'b0, m_axis_tvalid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, take};
  assign space_next     = count_next != 2'd2;
  assign out_valid_next = !rst && count_next != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= skid_valid && push;
    end else begin
      skid_valid <= skid_valid || (m_axis_tvalid && push);
    end
  end

  always_ff @(posedge clk) begin
    if (m_axis_tvalid && !take && push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end else if (take && skid_valid && push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if ((take || !m_axis_tvalid) && push) begin
      m_axis_tdata <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (take && skid_valid) begin
      m_axis_tlast <= skid_last;
    end else if ((take || !m_axis_tvalid) && push) begin
      m_axis_tlast <= push_last;
    end
  end

  // Drive tvalid from a flop that the core reset clears at once
  sb_async_flop u_valid_flop (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .d         (out_valid_next),
    .q         (m_axis_tvalid),
    .scan_in   (1'b0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode)
  );

  // Follow the open chirp packet
  always_comb begin
    packet_open_next = packet_open;
    if (point_push) begin
      packet_open_next = !pt_last;
    end
    if (grant_abort) begin
      packet_open_next = 1'b0;
    end
  end

  assign abort_pending_next = (abort_pending || bist_abort) && packet_open_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open   <= 1'b0;
      packet_seq    <= 8'd0;
      packet_points <= 8'd0;
      abort_pending <= 1'b0;
    end else begin
      packet_open   <= packet_open_next;
      abort_pending <= abort_pending_next;
      if (point_push && !pt_last) begin
        packet_seq    <= pt_data[7:0];
        packet_points <= packet_open ? packet_points + 8'd1 : 8'd1;
      end
    end
  end

  // Grant one source a cycle ahead: never a read inside a packet, and a
  // waiting read first between packets. Points stop from the BIST start on,
  // because the pairing unit runs on until the hold resets it.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_abort <= 1'b0;
      pt_ready    <= 1'b0;
      rd_ready    <= 1'b0;
    end else begin
      grant_abort <= space_next && abort_pending_next;
      pt_ready    <= space_next && !abort_pending_next && !bist_abort && !bist_hold
                  && (packet_open_next || !rd_valid);
      rd_ready    <= space_next && !abort_pending_next && !packet_open_next && rd_valid;
    end
  end

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      points_inc     <= 1'b0;
      chirp_done_inc <= 1'b0;
      chirp_closed   <= 1'b0;
    end else begin
      points_inc     <= point_push && !pt_last;
      chirp_done_inc <= (point_push && pt_last) || grant_abort;
      chirp_closed   <= point_push && pt_last && !pt_data[60];
    end
  end

endmodule
