// Pairing array and LMS request control

module sb_pairing
  import sb_pkg::*;
#(
  parameter int N = CAND_PER_HALF,
  localparam int INDEX_BITS = $clog2(N),
  localparam int GROUPS = (N + 7) / 8,
  localparam int TREE_STAGES = ($clog2(N) + 1) / 2,
  localparam int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  output logic        pair_clock_req,

  // chirp from the back end
  input  logic        pair_start,
  input  logic        pair_buffer,
  // verilator lint_off UNUSEDSIGNAL
  input  frame_tag_t  pair_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]  pair_n_up,
  input  logic [5:0]  pair_n_dn,
  input  logic [7:0]  pair_dropped_up,
  input  logic [7:0]  pair_dropped_dn,
  output logic        pair_done,

  // candidate list read ports
  output logic        cand_pos_re,
  output logic [5:0]  cand_pos_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cand_pos_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cand_neg_re,
  output logic [5:0]  cand_neg_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cand_neg_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // coefficient and mirror port
  output logic        lms_rd_valid,
  output logic [9:0]  lms_rd_bin,
  input  logic [31:0] lms_rd_mirror,
  input  logic [63:0] lms_rd_coef,
  output logic        lms_wr_valid,
  output logic [9:0]  lms_wr_bin,
  output logic [63:0] lms_wr_word,

  // points and end-of-chirp words
  output logic        pt_valid,
  output logic [63:0] pt_data,
  output logic        pt_last,
  input  logic        pt_ready,

  // counts
  output logic        lms_update_inc
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_SCREEN,
    PHASE_PAIR,
    PHASE_EOC,
    PHASE_FINISH
  } phase_t;

  phase_t phase;

  logic start;
  assign start = pair_start && phase == PHASE_IDLE;

  assign pair_clock_req = pair_start || phase != PHASE_IDLE || pair_done;

  // Chirp settings
  logic [8:0]  pair_doppler;
  logic [11:0] pair_level;
  logic [4:0]  mu_shift;
  logic        lms_en;
  logic [7:0]  seq;
  logic        malformed;
  logic        buffer;
  logic [5:0]  n_up;
  logic [5:0]  n_dn;
  logic [7:0]  dropped_up;
  logic [7:0]  dropped_dn;

  always_ff @(posedge clk) begin
    if (start) begin
      pair_doppler <= pair_tag.settings.pair_doppler;
      pair_level   <= pair_tag.settings.pair_level;
      mu_shift     <= pair_tag.settings.mu_shift;
      lms_en       <= pair_tag.settings.lms_en;
      seq          <= pair_tag.seq;
      malformed    <= pair_tag.kind == FRAME_MALFORMED;
      buffer       <= pair_buffer;
      n_up         <= pair_n_up;
      n_dn         <= pair_n_dn;
      dropped_up   <= pair_dropped_up;
      dropped_dn   <= pair_dropped_dn;
    end
  end

  // Comparator limits of the pass
  logic [8:0]  f_limit;
  logic [12:0] level_limit;
  logic        screen_done;

  always_ff @(posedge clk) begin
    if (start) begin
      f_limit     <= {7'd0, pair_tag.settings.img_tol};
      level_limit <= {1'b0, pair_tag.settings.img_ratio};
    end else if (screen_done) begin
      f_limit     <= pair_doppler;
      level_limit <= {1'b0, pair_level} + 1'b1;
    end
  end

  // Comparator array signals
  logic [N-1:0]             load_select;
  logic [N-1:0]             request;
  logic [N-1:0]             request_up;
  logic [N-1:0]             request_clear;
  logic [N-1:0]             use_set;
  logic [N-1:0]             open;
  logic [N-1:0]             legal;
  logic [N-1:0][12:0]       score;
  logic [N-1:0][8:0]        down_f;
  logic [N-1:0][11:0]       down_level;
  logic                     take;
  logic                     go;
  logic                     pair_end;

  // Read port tags: stage 0 is the read enable, stage 2 has the data
  logic [2:0]                 neg_load_tag;
  logic [2:0][INDEX_BITS-1:0] neg_load_index;
  logic [2:0]                 pos_bcast_tag;
  logic [2:0][INDEX_BITS-1:0] pos_bcast_index;
  logic [2:0]                 pos_lms_tag;

  // Broadcast register, one copy for each group of eight comparators
  logic                       bcast_valid;
  logic                       bcast_load;
  logic [INDEX_BITS-1:0]      bcast_index;
  logic [GROUPS-1:0][8:0]     bcast_f;
  logic [GROUPS-1:0][11:0]    bcast_level;
  logic [GROUPS-1:0]          bcast_mark;

  logic                       stall;
  logic                       bcast_arrives;
  logic [53:32]               arriving_word;

  assign bcast_arrives = neg_load_tag[2] || (pos_bcast_tag[2] && !stall);
  assign arriving_word = neg_load_tag[2] ? cand_neg_rdata[53:32] : cand_pos_rdata[53:32];

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= 1'b0;
    end else if (bcast_arrives) begin
      bcast_valid <= 1'b1;
    end else if (bcast_load || take || go || pair_end) begin
      bcast_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_arrives) begin
      bcast_load  <= neg_load_tag[2];
      bcast_index <= neg_load_tag[2] ? neg_load_index[2] : pos_bcast_index[2];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      if (bcast_arrives) begin
        bcast_f[g]     <= arriving_word[52:44];
        bcast_level[g] <= arriving_word[43:32];
        bcast_mark[g]  <= arriving_word[53];
      end
    end
  end

  // Comparators
  for (genvar j = 0; j < N; j++) begin : comparator
    assign load_select[j] = bcast_valid && bcast_load && bcast_index == INDEX_BITS'(j);

    sb_pair_comparator u_comparator (
      .clk           (clk),
      .clear         (rst || start),
      .load          (load_select[j]),
      .bcast_f       (bcast_f[j / 8]),
      .bcast_level   (bcast_level[j / 8]),
      .bcast_mark    (bcast_mark[j / 8]),
      .take          (take),
      .request_clear (request_clear[j]),
      .use_set       (use_set[j]),
      .f_limit       (f_limit),
      .level_limit   (level_limit),
      .down_f        (down_f[j]),
      .down_level    (down_level[j]),
      .request       (request[j]),
      .request_up    (request_up[j]),
      .open          (open[j]),
      .legal         (legal[j]),
      .score         (score[j])
    );
  end

  // Load pass
  logic [5:0] load_count;
  logic       load_issue;

  assign load_issue = phase == PHASE_LOAD && load_count != n_dn;

  always_ff @(posedge clk) begin
    if (start) begin
      load_count <= '0;
    end else if (load_issue) begin
      load_count <= load_count + 1'b1;
    end
  end

  // Screening: one broadcast a cycle into the request serializer
  logic [N-1:0]          pending_rest;
  logic [N-1:0]          lowest;
  logic                  queue_full;
  logic                  fire;
  logic                  lowest_up;
  logic [INDEX_BITS-1:0] lowest_index;
  logic [8:0]            lowest_f;
  logic                  screen_bcast;
  logic [5:0]            screen_count;
  logic [5:0]            taken_count;
  logic                  screen_issue;
  logic                  lms_pos_read;
  logic                  lms_neg_read;
  logic [INDEX_BITS-1:0] serial_index;
  logic [8:0]            serial_f;
  logic [N-1:0]          up_mark;

  assign lowest       = request & (~request + 1'b1);
  assign pending_rest = request & ~lowest;
  assign fire         = request != '0 && (!queue_full || !lms_en);
  assign screen_bcast = bcast_valid && !bcast_load && phase == PHASE_SCREEN;
  assign take         = screen_bcast && (request == '0 || (fire && pending_rest == '0));
  assign stall        = screen_bcast && !take;
  assign lowest_up    = (lowest & request_up) != '0;

  assign request_clear = fire ? lowest : '0;

  always_comb begin
    lowest_index = '0;
    lowest_f     = '0;
    for (int j = 0; j < N; j++) begin
      if (lowest[j]) begin
        lowest_index = lowest_index | INDEX_BITS'(j);
        lowest_f     = lowest_f | down_f[j];
      end
    end
  end

  assign screen_issue = phase == PHASE_SCREEN && screen_count != n_up && !stall && !lms_pos_read;

  // A held broadcast drops the reads behind it, which are then issued again
  always_ff @(posedge clk) begin
    if (start) begin
      screen_count <= '0;
    end else if (stall) begin
      screen_count <= 6'(bcast_index) + 1'b1;
    end else if (screen_issue) begin
      screen_count <= screen_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      taken_count <= '0;
    end else if (take) begin
      taken_count <= taken_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      serial_index <= bcast_index;
      serial_f     <= bcast_f[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      up_mark <= '0;
    end else begin
      if (take && bcast_mark[0]) begin
        up_mark[bcast_index] <= 1'b1;
      end
      if (fire && lowest_up) begin
        up_mark[serial_index] <= 1'b1;
      end
    end
  end

  logic [7:0] image_count;

  always_ff @(posedge clk) begin
    if (start) begin
      image_count <= '0;
    end else if (fire) begin
      image_count <= image_count + 1'b1;
    end
  end

  // LMS request queue: list side, list index and weaker bin
  logic                  queue_push;
  logic [15:0]           queue_entry;
  logic [15:0]           queue_head;
  logic                  queue_empty;
  logic                  req_take;
  logic                  head_down;
  logic [4:0]            head_index;
  logic [9:0]            head_bin;
  logic [9:0]            lowest_bin;

  assign lowest_bin  = lowest_up ? {1'b0, serial_f} : 10'd0 - {1'b0, lowest_f};
  assign queue_push  = fire && lms_en;
  assign queue_entry = {!lowest_up, 5'(lowest_up ? serial_index : lowest_index), lowest_bin};

  sb_pair_queue #(
    .WIDTH (16),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push),
    .push_data (queue_entry),
    .pop       (req_take),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign head_down  = queue_head[15];
  assign head_index = queue_head[14:10];
  assign head_bin   = queue_head[9:0];

  // Read the request's error term one cycle after its coefficient
  logic       fetch_valid;
  logic       fetch_down;
  logic [4:0] fetch_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= req_take;
    end
  end

  always_ff @(posedge clk) begin
    fetch_down  <= head_down;
    fetch_index <= head_index;
  end

  assign lms_pos_read = fetch_valid && !fetch_down;
  assign lms_neg_read = fetch_valid && fetch_down;

  // Pairing pass: one broadcast until its winner is marked
  logic [N-1:0]            remaining;
  logic [N-1:0]            next_up;
  logic [INDEX_BITS-1:0]   next_index;
  logic                    pair_issue;
  logic [TREE_STAGES:0]    flight;
  logic                    tree_idle;
  logic                    winner_valid;
  logic [INDEX_BITS-1:0]   winner_index;
  logic                    win;
  logic [N-1:0]            up_valid;
  logic [8:0]              current_f;
  logic [11:0]             current_level;

  assign next_up = remaining & (~remaining + 1'b1);

  always_comb begin
    next_index = '0;
    for (int j = 0; j < N; j++) begin
      if (next_up[j]) begin
        next_index = next_index | INDEX_BITS'(j);
      end
    end
  end

  for (genvar j = 0; j < N; j++) begin : up_list
    assign up_valid[j] = 6'(j) < n_up;
  end

  assign screen_done = phase == PHASE_SCREEN && taken_count == n_up && request == '0;
  assign tree_idle   = flight == '0;
  // The pass ends early once no down candidate is left open
  assign pair_issue  = phase == PHASE_PAIR && remaining != '0 && open != '0 &&
                       (!bcast_valid || go) && pos_bcast_tag == '0 && !lms_pos_read;
  assign pair_end    = phase == PHASE_PAIR && pos_bcast_tag == '0 && tree_idle &&
                       ((remaining == '0 && !bcast_valid) || open == '0);

  always_ff @(posedge clk) begin
    if (screen_done) begin
      remaining <= up_valid & ~up_mark;
    end else if (pair_issue) begin
      remaining <= remaining & ~next_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= '0;
    end else begin
      flight <= {flight[TREE_STAGES-1:0], go};
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      current_f     <= bcast_f[0];
      current_level <= bcast_level[0];
    end
  end

  sb_pair_reduce #(
    .N (N)
  ) u_reduce (
    .clk          (clk),
    .legal        (legal),
    .score        (score),
    .winner_valid (winner_valid),
    .winner_index (winner_index)
  );

  assign win = flight[TREE_STAGES] && winner_valid;

  for (genvar j = 0; j < N; j++) begin : mark_winner
    assign use_set[j] = win && winner_index == INDEX_BITS'(j);
  end

  // Pending point, then the output word
  logic        pend_valid;
  logic [8:0]  pend_up_f;
  logic [8:0]  pend_down_f;
  logic [11:0] pend_up_level;
  logic [11:0] pend_down_level;
  logic [7:0]  point_count;
  logic        out_free;
  logic        pend_move;
  logic        eoc_move;

  assign out_free  = !pt_valid || pt_ready;
  assign pend_move = pend_valid && out_free;
  assign eoc_move  = phase == PHASE_EOC && !pend_valid && out_free;
  assign go        = phase == PHASE_PAIR && bcast_valid && !bcast_load && tree_idle && (!pend_valid || pend_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (win) begin
      pend_valid <= 1'b1;
    end else if (pend_move) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win) begin
      pend_up_f       <= current_f;
      pend_up_level   <= current_level;
      pend_down_f     <= down_f[winner_index];
      pend_down_level <= down_level[winner_index];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      point_count <= '0;
    end else if (win) begin
      point_count <= point_count + 1'b1;
    end
  end

  logic [9:0]  point_range;
  logic [9:0]  point_velocity;
  logic [11:0] point_intensity;
  logic [63:0] point_word;
  logic [63:0] eoc_word;

  assign point_range    = {1'b0, pend_up_f} + {1'b0, pend_down_f};
  assign point_velocity = {1'b0, pend_up_f} - {1'b0, pend_down_f};
  assign point_intensity = 12'(({1'b0, pend_up_level} + {1'b0, pend_down_level}) >> 1);
  assign point_word     = {OUT_POINT, point_range, point_velocity, pend_up_f, pend_down_f,
                           point_intensity, 4'd0, seq};
  assign eoc_word       = {OUT_EOC, 1'b0, malformed, 12'd0, seq, point_count, image_count,
                           dropped_up, dropped_dn, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_valid <= 1'b0;
    end else if (pend_move || eoc_move) begin
      pt_valid <= 1'b1;
    end else if (pt_ready) begin
      pt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_move) begin
      pt_data <= point_word;
      pt_last <= 1'b0;
    end else if (eoc_move) begin
      pt_data <= eoc_word;
      pt_last <= 1'b1;
    end
  end

  // Read ports
  logic [4:0] pos_index;
  logic [4:0] neg_index;

  assign pos_index = lms_pos_read ? fetch_index : 5'(screen_issue ? screen_count : 6'(next_index));
  assign neg_index = lms_neg_read ? fetch_index : load_count[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_pos_re <= 1'b0;
      cand_neg_re <= 1'b0;
    end else begin
      cand_pos_re <= lms_pos_read || screen_issue || pair_issue;
      cand_neg_re <= lms_neg_read || load_issue;
    end
  end

  always_ff @(posedge clk) begin
    cand_pos_raddr <= {buffer, pos_index};
    cand_neg_raddr <= {buffer, neg_index};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      neg_load_tag  <= '0;
      pos_bcast_tag <= '0;
      pos_lms_tag   <= '0;
    end else begin
      neg_load_tag <= {neg_load_tag[1:0], load_issue};
      pos_lms_tag  <= {pos_lms_tag[1:0], lms_pos_read};
      if (stall) begin
        pos_bcast_tag <= '0;
      end else begin
        pos_bcast_tag <= {pos_bcast_tag[1:0], screen_issue || pair_issue};
      end
    end
  end

  always_ff @(posedge clk) begin
    neg_load_index  <= {neg_load_index[1:0], INDEX_BITS'(load_count)};
    pos_bcast_index <= {pos_bcast_index[1:0], screen_issue ? INDEX_BITS'(screen_count) : next_index};
  end

  // Error term of the request whose read is two edges old, in the cycle its mirror is taken
  logic [31:0] lms_error;

  always_ff @(posedge clk) begin
    lms_error <= pos_lms_tag[2] ? cand_pos_rdata[31:0] : cand_neg_rdata[31:0];
  end

  logic lms_busy;

  sb_lms u_lms (
    .clk            (clk),
    .rst            (rst),
    .mu_shift       (mu_shift),
    .req_valid      (!queue_empty),
    .req_bin        (head_bin),
    .req_take       (req_take),
    .req_error      (lms_error),
    .busy           (lms_busy),
    .lms_rd_valid   (lms_rd_valid),
    .lms_rd_bin     (lms_rd_bin),
    .lms_rd_mirror  (lms_rd_mirror),
    .lms_rd_coef    (lms_rd_coef),
    .lms_wr_valid   (lms_wr_valid),
    .lms_wr_bin     (lms_wr_bin),
    .lms_wr_word    (lms_wr_word),
    .lms_update_inc (lms_update_inc)
  );

  // Chirp sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= PHASE_IDLE;
      pair_done <= 1'b0;
    end else begin
      pair_done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (pair_start) begin
            if (pair_tag.kind == FRAME_MALFORMED) begin
              phase <= PHASE_EOC;
            end else begin
              phase <= PHASE_LOAD;
            end
          end
        end
        PHASE_LOAD: begin
          if (load_count == n_dn || load_count + 1'b1 == n_dn) begin
            phase <= PHASE_SCREEN;
          end
        end
        PHASE_SCREEN: begin
          if (screen_done) begin
            phase <= PHASE_PAIR;
          end
        end
        PHASE_PAIR: begin
          if (pair_end) begin
            phase <= PHASE_EOC;
          end
        end
        PHASE_EOC: begin
          if (eoc_move) begin
            phase <= PHASE_FINISH;
          end
        end
        PHASE_FINISH: begin
          if (!pt_valid && queue_empty && !lms_busy) begin
            phase     <= PHASE_IDLE;
            pair_done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

endmodule
