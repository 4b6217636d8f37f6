// Back end: image canceller, CFARs, candidate lists and macro ports

module sb_backend
  import sb_pkg::*;
#(
  parameter int CAND_LIMIT = CAND_PER_HALF
) (
  input  logic        clk,
  input  logic        rst,
  output logic        back_clock_req,
  output logic        coef_clear_busy,

  // Spectrum writer
  input  logic        spec_wr_valid,
  input  logic        spec_wr_buf,
  input  logic [7:0]  spec_wr_addr,
  input  logic [63:0] spec_wr_pos_word,
  input  logic [63:0] spec_wr_neg_word,
  input  logic        landed,
  input  logic        landed_buf,
  input  frame_tag_t  landed_tag,
  input  logic        landed_no_buffer,
  output logic        released,
  output logic        released_buf,

  // Spectrum macros
  output logic        spec_pos_a_ce,
  output logic        spec_pos_a_we,
  output logic [7:0]  spec_pos_a_addr,
  output logic [63:0] spec_pos_a_wdata,
  input  logic [63:0] spec_pos_a_rdata,
  output logic        spec_pos_b_ce,
  output logic        spec_pos_b_we,
  output logic [7:0]  spec_pos_b_addr,
  output logic [63:0] spec_pos_b_wdata,
  input  logic [63:0] spec_pos_b_rdata,
  output logic        spec_neg_a_ce,
  output logic        spec_neg_a_we,
  output logic [7:0]  spec_neg_a_addr,
  output logic [63:0] spec_neg_a_wdata,
  input  logic [63:0] spec_neg_a_rdata,
  output logic        spec_neg_b_ce,
  output logic        spec_neg_b_we,
  output logic [7:0]  spec_neg_b_addr,
  output logic [63:0] spec_neg_b_wdata,
  input  logic [63:0] spec_neg_b_rdata,

  // Coefficient macros
  output logic        coef_pos_ce,
  output logic        coef_pos_we,
  output logic [7:0]  coef_pos_addr,
  output logic [63:0] coef_pos_wdata,
  input  logic [63:0] coef_pos_rdata,
  output logic        coef_neg_ce,
  output logic        coef_neg_we,
  output logic [7:0]  coef_neg_addr,
  output logic [63:0] coef_neg_wdata,
  input  logic [63:0] coef_neg_rdata,

  // Candidate list write ports
  output logic        cand_pos_we,
  output logic [5:0]  cand_pos_waddr,
  output logic [63:0] cand_pos_wdata,
  output logic [63:0] cand_pos_wmask,
  output logic        cand_neg_we,
  output logic [5:0]  cand_neg_waddr,
  output logic [63:0] cand_neg_wdata,
  output logic [63:0] cand_neg_wmask,

  // Coefficient port
  input  logic        coef_req_valid,
  input  logic        coef_req_write,
  input  logic [9:0]  coef_req_bin,
  input  logic [31:0] coef_req_data,
  input  logic [7:0]  coef_req_seq,
  output logic        coef_req_ready,
  output logic        coef_rd_valid,
  output logic [31:0] coef_rd_data,

  // Pairing
  output logic        pair_start,
  output logic        pair_buffer,
  output frame_tag_t  pair_tag,
  output logic [5:0]  pair_n_up,
  output logic [5:0]  pair_n_dn,
  output logic [7:0]  pair_dropped_up,
  output logic [7:0]  pair_dropped_dn,
  input  logic        pair_done,

  // LMS memory port
  input  logic        lms_rd_valid,
  input  logic [9:0]  lms_rd_bin,
  output logic [31:0] lms_rd_mirror,
  output logic [63:0] lms_rd_coef,
  input  logic        lms_wr_valid,
  input  logic [9:0]  lms_wr_bin,
  input  logic [63:0] lms_wr_word,

  // Counts
  output logic        dropped_up_inc,
  output logic        dropped_dn_inc
);

  typedef enum logic [2:0] {
    S_CLEAR,
    S_IDLE,
    S_COEF,
    S_WALK,
    S_PAIR
  } state_t;

  state_t      state;
  state_t      state_next;

  // Hold one landing until the previous chirp is released
  logic        pend_valid;
  logic        pend_buf;
  frame_tag_t  pend_tag;
  logic        pend_no_buffer;
  logic        pend_valid_next;
  logic        take;

  assign pend_valid_next = landed || (pend_valid && !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= pend_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (landed) begin
      pend_buf       <= landed_buf;
      pend_tag       <= landed_tag;
      pend_no_buffer <= landed_no_buffer;
    end
  end

  // Order coefficient accesses against chirps by sequence number, modulo 256
  function automatic logic not_before(input logic [7:0] seq, input logic [7:0] other);
    not_before = 8'(seq - other) < 8'd128;
  endfunction

  logic [7:0]  next_seq;
  logic        pend_reached;
  logic        idle_reached;
  logic        coef_waiting;
  logic        coef_due;

  assign pend_reached = not_before(pend_tag.seq, coef_req_seq);
  assign idle_reached = not_before(next_seq, coef_req_seq);
  assign coef_waiting = coef_req_valid && !coef_req_ready;
  assign coef_due     = coef_waiting && (pend_valid ? pend_reached : idle_reached);

  // Sequence the chirp
  logic        walk_start;
  logic        writer_done;
  logic [7:0]  clear_addr;
  logic [1:0]  coef_phase;
  logic        coef_finish;

  assign coef_finish = state == S_COEF && coef_phase == 2'd2;

  always_comb begin
    state_next = state;
    take       = 1'b0;
    case (state)
      S_CLEAR: begin
        if (clear_addr == 8'd255) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (coef_due) begin
          state_next = S_COEF;
        end else if (pend_valid) begin
          take       = 1'b1;
          state_next = pend_no_buffer ? S_PAIR : S_WALK;
        end
      end
      S_COEF: begin
        if (coef_finish) begin
          state_next = S_IDLE;
        end
      end
      S_WALK: begin
        if (writer_done) begin
          state_next = S_PAIR;
        end
      end
      S_PAIR: begin
        if (pair_done) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_CLEAR;
    end else begin
      state <= state_next;
    end
  end

  // Clear both coefficient macros after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr      <= '0;
      coef_clear_busy <= 1'b1;
    end else if (state == S_CLEAR) begin
      clear_addr      <= clear_addr + 8'd1;
      coef_clear_busy <= clear_addr != 8'd255;
    end
  end

  // Keep the chirp in hand for the walk and the pairing phase
  logic        cur_buf;
  frame_tag_t  cur_tag;

  always_ff @(posedge clk) begin
    if (take) begin
      cur_buf <= pend_buf;
      cur_tag <= pend_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq <= '0;
    end else if (take) begin
      next_seq <= pend_tag.seq + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_start <= 1'b0;
    end else begin
      walk_start <= state == S_IDLE && state_next == S_WALK;
    end
  end

  // Start the pairing unit with the list counts
  logic [5:0]  up_count;
  logic [5:0]  dn_count;
  logic [7:0]  up_dropped;
  logic [7:0]  dn_dropped;
  logic        start_pairing;

  assign start_pairing = state != S_PAIR && state_next == S_PAIR;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_start <= 1'b0;
    end else begin
      pair_start <= start_pairing;
    end
  end

  // The chirp in hand and the list counts hold still through the pairing phase, and a
  // chirp without a spectrum finds the counts cleared at its take.
  assign pair_buffer     = cur_buf;
  assign pair_tag        = cur_tag;
  assign pair_n_up       = up_count;
  assign pair_n_dn       = dn_count;
  assign pair_dropped_up = up_dropped;
  assign pair_dropped_dn = dn_dropped;

  // Release the buffer once pairing is done, also for a chirp without a spectrum
  logic        release_next;

  assign release_next = state == S_PAIR && state_next == S_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 1'b0;
    end else begin
      released <= release_next;
    end
  end

  assign released_buf = cur_buf;

  // Walk, detect and list
  logic        walk_read;
  logic [7:0]  walk_pos_addr;
  logic [7:0]  walk_neg_addr;
  logic        cell_first;
  logic [23:0] pos_power;
  logic [23:0] neg_power;
  logic [31:0] pos_value;
  logic [31:0] neg_value;

  sb_canceller u_canceller (
    .clk              (clk),
    .rst              (rst),
    .start            (walk_start),
    .buffer           (cur_buf),
    .cancel_en        (cur_tag.settings.cancel_en),
    .read_valid       (walk_read),
    .read_pos_addr    (walk_pos_addr),
    .read_neg_addr    (walk_neg_addr),
    .spec_pos_a_rdata (spec_pos_a_rdata),
    .spec_pos_b_rdata (spec_pos_b_rdata),
    .spec_neg_a_rdata (spec_neg_a_rdata),
    .spec_neg_b_rdata (spec_neg_b_rdata),
    .coef_pos_rdata   (coef_pos_rdata),
    .coef_neg_rdata   (coef_neg_rdata),
    .cell_first       (cell_first),
    .pos_power        (pos_power),
    .neg_power        (neg_power),
    .pos_value        (pos_value),
    .neg_value        (neg_value)
  );

  logic        up_judge_valid;
  logic        up_judge_last;
  logic [8:0]  up_judge_bin;
  logic        up_peak;
  logic [11:0] up_log;
  logic [31:0] up_value;
  logic        dn_judge_valid;
  logic        dn_judge_last;
  logic [8:0]  dn_judge_bin;
  logic        dn_peak;
  logic [11:0] dn_log;
  logic [31:0] dn_value;

  sb_cfar u_cfar_pos (
    .clk         (clk),
    .rst         (rst),
    .cell_first  (cell_first),
    .power       (pos_power),
    .value       (pos_value),
    .scale       (cur_tag.settings.cfar_scale),
    .min_power   (cur_tag.settings.cfar_min),
    .judge_valid (up_judge_valid),
    .judge_last  (up_judge_last),
    .judge_bin   (up_judge_bin),
    .peak        (up_peak),
    .peak_log    (up_log),
    .peak_value  (up_value)
  );

  sb_cfar u_cfar_neg (
    .clk         (clk),
    .rst         (rst),
    .cell_first  (cell_first),
    .power       (neg_power),
    .value       (neg_value),
    .scale       (cur_tag.settings.cfar_scale),
    .min_power   (cur_tag.settings.cfar_min),
    .judge_valid (dn_judge_valid),
    .judge_last  (dn_judge_last),
    .judge_bin   (dn_judge_bin),
    .peak        (dn_peak),
    .peak_log    (dn_log),
    .peak_value  (dn_value)
  );

  sb_cand_writer #(
    .LIMIT (CAND_LIMIT)
  ) u_cand_writer (
    .clk            (clk),
    .rst            (rst),
    .start          (take),
    .buffer         (cur_buf),
    .img_tol        (cur_tag.settings.img_tol),
    .img_ratio      (cur_tag.settings.img_ratio),
    .judge_valid    (up_judge_valid),
    .judge_last     (up_judge_last),
    .judge_bin      (up_judge_bin),
    .up_peak        (up_peak),
    .up_log         (up_log),
    .up_value       (up_value),
    .dn_peak        (dn_peak),
    .dn_log         (dn_log),
    .dn_value       (dn_value),
    .done           (writer_done),
    .up_count       (up_count),
    .dn_count       (dn_count),
    .up_dropped     (up_dropped),
    .dn_dropped     (dn_dropped),
    .up_drop_inc    (dropped_up_inc),
    .dn_drop_inc    (dropped_dn_inc),
    .cand_pos_we    (cand_pos_we),
    .cand_pos_waddr (cand_pos_waddr),
    .cand_pos_wdata (cand_pos_wdata),
    .cand_pos_wmask (cand_pos_wmask),
    .cand_neg_we    (cand_neg_we),
    .cand_neg_waddr (cand_neg_waddr),
    .cand_neg_wdata (cand_neg_wdata),
    .cand_neg_wmask (cand_neg_wmask)
  );

  // Map LMS bins to macro words
  logic        lms_serving;
  logic [9:0]  lms_mirror_bin;
  logic        lms_wr_lane_unused;

  // An LMS write carries both coefficients of its word, so its lane bit is not needed.
  assign lms_wr_lane_unused = lms_wr_bin[8];

  assign lms_serving    = state == S_PAIR;
  assign lms_mirror_bin = 10'd0 - lms_rd_bin;

  // Spectrum macro ports, index 0 to 3 for pos_a, pos_b, neg_a, neg_b
  logic        spec_ce    [4];
  logic        spec_we    [4];
  logic [7:0]  spec_addr  [4];
  logic        spec_access [4];

  for (genvar i = 0; i < 4; i++) begin : g_spec
    localparam logic BANK   = 1'(i / 2);
    localparam logic BUFFER = 1'(i % 2);

    logic write_here;
    logic walk_here;
    logic lms_here;

    assign write_here     = spec_wr_valid && spec_wr_buf == BUFFER;
    assign walk_here      = walk_read && cur_buf == BUFFER;
    assign lms_here       = lms_serving && lms_rd_valid && cur_buf == BUFFER && lms_mirror_bin[9] == BANK;
    assign spec_access[i] = write_here || walk_here || lms_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        spec_ce[i] <= 1'b0;
        spec_we[i] <= 1'b0;
      end else begin
        spec_ce[i] <= spec_access[i];
        spec_we[i] <= write_here;
      end
    end

    // The writer never offers the buffer that is walked or served to LMS.
    always_ff @(posedge clk) begin
      if (write_here) begin
        spec_addr[i] <= spec_wr_addr;
      end else if (walk_here) begin
        spec_addr[i] <= BANK ? walk_neg_addr : walk_pos_addr;
      end else if (lms_here) begin
        spec_addr[i] <= lms_mirror_bin[7:0];
      end
    end
  end

  // Share the write data of each ping-pong pair, since only one buffer is written at a time
  logic [63:0] spec_pos_wdata;
  logic [63:0] spec_neg_wdata;

  always_ff @(posedge clk) begin
    if (spec_wr_valid) begin
      spec_pos_wdata <= spec_wr_pos_word;
      spec_neg_wdata <= spec_wr_neg_word;
    end
  end

  assign spec_pos_a_ce    = spec_ce[0];
  assign spec_pos_a_we    = spec_we[0];
  assign spec_pos_a_addr  = spec_addr[0];
  assign spec_pos_a_wdata = spec_pos_wdata;
  assign spec_pos_b_ce    = spec_ce[1];
  assign spec_pos_b_we    = spec_we[1];
  assign spec_pos_b_addr  = spec_addr[1];
  assign spec_pos_b_wdata = spec_pos_wdata;
  assign spec_neg_a_ce    = spec_ce[2];
  assign spec_neg_a_we    = spec_we[2];
  assign spec_neg_a_addr  = spec_addr[2];
  assign spec_neg_a_wdata = spec_neg_wdata;
  assign spec_neg_b_ce    = spec_ce[3];
  assign spec_neg_b_we    = spec_we[3];
  assign spec_neg_b_addr  = spec_addr[3];
  assign spec_neg_b_wdata = spec_neg_wdata;

  // Merge a coefficient into its word
  logic [63:0] coef_port_word;
  logic [63:0] coef_merged;

  assign coef_port_word = coef_req_bin[9] ? coef_neg_rdata : coef_pos_rdata;
  assign coef_merged    = coef_req_bin[8] ? {coef_req_data, coef_port_word[31:0]}
                                          : {coef_port_word[63:32], coef_req_data};

  // Coefficient macro ports, index 0 for pos and 1 for neg
  logic        coef_ce    [2];
  logic        coef_we    [2];
  logic [7:0]  coef_addr  [2];
  logic [63:0] coef_wdata [2];
  logic        coef_access [2];

  for (genvar j = 0; j < 2; j++) begin : g_coef
    localparam logic BANK = 1'(j);

    logic clear_here;
    logic port_read_here;
    logic port_write_here;
    logic lms_write_here;
    logic lms_read_here;

    assign clear_here      = state == S_CLEAR;
    assign port_read_here  = state == S_IDLE && coef_due && coef_req_bin[9] == BANK;
    assign port_write_here = coef_finish && coef_req_write && coef_req_bin[9] == BANK;
    assign lms_write_here  = lms_serving && lms_wr_valid && lms_wr_bin[9] == BANK;
    assign lms_read_here   = lms_serving && lms_rd_valid && lms_rd_bin[9] == BANK && !lms_write_here;
    assign coef_access[j]  = clear_here || port_read_here || port_write_here || walk_read
                             || lms_write_here || lms_read_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        coef_ce[j] <= 1'b0;
        coef_we[j] <= 1'b0;
      end else begin
        coef_ce[j] <= coef_access[j];
        coef_we[j] <= clear_here || port_write_here || lms_write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_here) begin
        coef_addr[j]  <= clear_addr;
        coef_wdata[j] <= '0;
      end else if (port_read_here || port_write_here) begin
        coef_addr[j]  <= coef_req_bin[7:0];
        coef_wdata[j] <= coef_merged;
      end else if (walk_read) begin
        coef_addr[j]  <= BANK ? walk_neg_addr : walk_pos_addr;
      end else if (lms_write_here) begin
        coef_addr[j]  <= lms_wr_bin[7:0];
        coef_wdata[j] <= lms_wr_word;
      end else if (lms_read_here) begin
        coef_addr[j]  <= lms_rd_bin[7:0];
      end
    end
  end

  assign coef_pos_ce    = coef_ce[0];
  assign coef_pos_we    = coef_we[0];
  assign coef_pos_addr  = coef_addr[0];
  assign coef_pos_wdata = coef_wdata[0];
  assign coef_neg_ce    = coef_ce[1];
  assign coef_neg_we    = coef_we[1];
  assign coef_neg_addr  = coef_addr[1];
  assign coef_neg_wdata = coef_wdata[1];

  // Answer the coefficient port once its word is read
  always_ff @(posedge clk) begin
    if (rst || state != S_COEF) begin
      coef_phase <= '0;
    end else begin
      coef_phase <= coef_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_req_ready <= 1'b0;
      coef_rd_valid  <= 1'b0;
    end else begin
      coef_req_ready <= coef_finish;
      coef_rd_valid  <= coef_finish && !coef_req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_finish && !coef_req_write) begin
      coef_rd_data <= coef_req_bin[8] ? coef_port_word[63:32] : coef_port_word[31:0];
    end
  end

  // Return LMS reads three edges after the request
  logic [3:1]  lms_sel_bank;
  logic [3:1]  lms_sel_lane;
  logic [3:1]  lms_sel_coef;
  logic [63:0] lms_mirror_word;

  always_ff @(posedge clk) begin
    lms_sel_bank <= {lms_sel_bank[2:1], lms_mirror_bin[9]};
    lms_sel_lane <= {lms_sel_lane[2:1], lms_mirror_bin[8]};
    lms_sel_coef <= {lms_sel_coef[2:1], lms_rd_bin[9]};
  end

  always_comb begin
    case ({lms_sel_bank[3], cur_buf})
      2'b00:   lms_mirror_word = spec_pos_a_rdata;
      2'b01:   lms_mirror_word = spec_pos_b_rdata;
      2'b10:   lms_mirror_word = spec_neg_a_rdata;
      default: lms_mirror_word = spec_neg_b_rdata;
    endcase
  end

  assign lms_rd_mirror = lms_sel_lane[3] ? lms_mirror_word[63:32] : lms_mirror_word[31:0];
  assign lms_rd_coef   = lms_sel_coef[3] ? coef_neg_rdata : coef_pos_rdata;

  // Request clock edges for own work, and for every input that brings work
  logic        any_access;
  logic        awake;

  assign any_access = spec_access[0] || spec_access[1] || spec_access[2] || spec_access[3]
                      || coef_access[0] || coef_access[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      awake <= 1'b1;
    end else begin
      awake <= state_next != S_IDLE || pend_valid_next || any_access || release_next || coef_finish;
    end
  end

  assign back_clock_req = awake || spec_wr_valid || landed || (coef_req_valid && idle_reached);

  // Protocol checks
  a_lms_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(lms_serving && lms_rd_valid && lms_wr_valid && lms_rd_bin[9] == lms_wr_bin[9]));

  a_spec_owner : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(spec_wr_valid && spec_wr_buf == cur_buf && (state == S_WALK || state == S_PAIR)));

  a_cfar_aligned : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    up_judge_valid == dn_judge_valid
    && (!up_judge_valid || (up_judge_bin == dn_judge_bin && up_judge_last == dn_judge_last)));

  a_one_landing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(landed && pend_valid && !take));

endmodule
