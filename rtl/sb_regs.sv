// Register block

module sb_regs
  import sb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_hold,

  // Configuration words from the input stage
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  output logic        cfg_ready,

  // Live settings
  output settings_t   settings,
  output logic [15:0] drain_time,

  // Chirp accounting
  input  logic [7:0]  next_seq,
  input  logic        chirp_start,
  input  logic        chirp_closed,
  input  logic        chirp_done_inc,
  input  logic        points_inc,
  input  logic        lost_chirp_inc,
  input  logic        bad_word_inc,
  input  logic        lms_update_inc,
  input  logic        dropped_up_inc,
  input  logic        dropped_dn_inc,

  // Read answers
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,

  // Coefficient port
  output logic        coef_req_valid,
  output logic        coef_req_write,
  output logic [9:0]  coef_req_bin,
  output logic [31:0] coef_req_data,
  output logic [7:0]  coef_req_seq,
  input  logic        coef_req_ready,
  input  logic        coef_rd_valid,
  input  logic [31:0] coef_rd_data
);

  localparam int ANSWERS = 4;

  // Registers
  logic [9:0]  coef_index;
  logic [15:0] coef_i;

  // Counters
  logic [23:0] chirps;
  logic [23:0] points;
  logic [23:0] lost_chirps;
  logic [23:0] bad_words;
  logic [23:0] lms_updates;
  logic [11:0] dropped_up;
  logic [11:0] dropped_dn;
  logic [7:0]  in_flight;
  logic [7:0]  in_flight_next;
  logic [7:0]  lost_add;
  logic [24:0] lost_sum;
  logic [23:0] lost_next;

  // Answer queue, entry 0 at the head
  logic [5:0]  answer_addr    [ANSWERS];
  logic [31:0] answer_value   [ANSWERS];
  logic        answer_valid   [ANSWERS];
  logic        answer_waiting [ANSWERS];
  logic        next_valid     [ANSWERS];
  logic        next_waiting   [ANSWERS];
  logic [5:0]  next_addr      [ANSWERS];
  logic [31:0] next_value     [ANSWERS];
  logic [2:0]  answer_count;
  logic [1:0]  push_index;
  logic        answer_full;
  logic        answer_pop;

  // Decoded request
  logic        accept;
  logic        coef_access;
  logic        coef_busy;
  logic        coef_read_wait;
  logic        read_accept;
  logic        write_accept;
  logic        coef_write_accept;
  logic        coef_read_accept;
  logic [31:0] read_value;

  // Hold words that cannot be taken yet
  assign coef_access = cfg_addr == ADDR_COEF_Q;
  assign coef_busy   = coef_req_valid || coef_read_wait;
  assign answer_full = answer_count == 3'(ANSWERS);
  assign cfg_ready   = !bist_hold
                    && !(coef_access && coef_busy)
                    && !(!cfg_write && answer_full);

  assign accept            = cfg_valid && cfg_ready;
  assign write_accept      = accept && cfg_write;
  assign read_accept       = accept && !cfg_write;
  assign coef_write_accept = write_accept && coef_access;
  assign coef_read_accept  = read_accept && coef_access;

  // Write the processing settings
  always_ff @(posedge clk) begin
    if (rst) begin
      settings   <= RESET_SETTINGS;
      drain_time <= RESET_DRAIN_TIME;
      coef_i     <= 16'd0;
    end else if (write_accept) begin
      case (cfg_addr)
        ADDR_CTRL: begin
          settings.cancel_en <= cfg_data[0];
          settings.lms_en    <= cfg_data[1];
        end
        ADDR_CFAR_SCALE:   settings.cfar_scale   <= cfg_data[7:0];
        ADDR_CFAR_MIN:     settings.cfar_min     <= cfg_data[23:0];
        ADDR_IMG_TOL:      settings.img_tol      <= cfg_data[1:0];
        ADDR_IMG_RATIO:    settings.img_ratio    <= cfg_data[11:0];
        ADDR_PAIR_DOPPLER: settings.pair_doppler <= cfg_data[8:0];
        ADDR_PAIR_LEVEL:   settings.pair_level   <= cfg_data[11:0];
        ADDR_MU_SHIFT:     settings.mu_shift     <= cfg_data[4:0];
        ADDR_DRAIN_TIME:   drain_time            <= cfg_data[15:0];
        ADDR_COEF_I:       coef_i                <= cfg_data[15:0];
        default: ;
      endcase
    end
  end

  // Step the coefficient index on every coefficient access
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_index <= 10'd0;
    end else if (write_accept && cfg_addr == ADDR_COEF_INDEX) begin
      coef_index <= cfg_data[9:0];
    end else if (coef_write_accept || coef_read_accept) begin
      coef_index <= coef_index + 10'd1;
    end
  end

  // Issue coefficient requests to the back end
  // A BIST run resets the back end and clears the coefficients, so a request
  // that still waits is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_req_valid <= 1'b0;
    end else if (coef_write_accept || coef_read_accept) begin
      coef_req_valid <= 1'b1;
    end else if (coef_req_ready || bist_hold) begin
      coef_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write_accept || coef_read_accept) begin
      coef_req_write <= cfg_write;
      coef_req_bin   <= coef_index;
      coef_req_data  <= {cfg_data[15:0], coef_i};
      coef_req_seq   <= next_seq;
    end
  end

  // Wait for coefficient read data
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_read_wait <= 1'b0;
    end else if (coef_read_accept) begin
      coef_read_wait <= 1'b1;
    end else if (coef_rd_valid || bist_hold) begin
      coef_read_wait <= 1'b0;
    end
  end

  // Select the value of a read
  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDR_VERSION:      read_value = {8'd0, VERSION_VALUE};
      ADDR_CTRL:         read_value = {30'd0, settings.lms_en, settings.cancel_en};
      ADDR_CFAR_SCALE:   read_value = {24'd0, settings.cfar_scale};
      ADDR_CFAR_MIN:     read_value = {8'd0, settings.cfar_min};
      ADDR_IMG_TOL:      read_value = {30'd0, settings.img_tol};
      ADDR_IMG_RATIO:    read_value = {20'd0, settings.img_ratio};
      ADDR_PAIR_DOPPLER: read_value = {23'd0, settings.pair_doppler};
      ADDR_PAIR_LEVEL:   read_value = {20'd0, settings.pair_level};
      ADDR_MU_SHIFT:     read_value = {27'd0, settings.mu_shift};
      ADDR_DRAIN_TIME:   read_value = {16'd0, drain_time};
      ADDR_COEF_INDEX:   read_value = {22'd0, coef_index};
      ADDR_COEF_I:       read_value = {16'd0, coef_i};
      ADDR_CHIRPS:       read_value = {8'd0, chirps};
      ADDR_POINTS:       read_value = {8'd0, points};
      ADDR_LOST_CHIRPS:  read_value = {8'd0, lost_chirps};
      ADDR_BAD_WORDS:    read_value = {8'd0, bad_words};
      ADDR_LMS_UPDATES:  read_value = {8'd0, lms_updates};
      ADDR_DROPPED:      read_value = {8'd0, dropped_dn, dropped_up};
      default:           read_value = 32'd0;
    endcase
  end

  // Queue the answers in request order
  assign answer_pop = rd_valid && rd_ready;
  assign push_index = answer_count[1:0] - {1'b0, answer_pop};

  always_comb begin
    for (int i = 0; i < ANSWERS; i++) begin
      next_valid[i]   = answer_valid[i];
      next_waiting[i] = answer_waiting[i];
      next_addr[i]    = answer_addr[i];
      next_value[i]   = answer_value[i];
    end

    // Shift the queue on a pop
    if (answer_pop) begin
      for (int i = 0; i < ANSWERS - 1; i++) begin
        next_valid[i]   = answer_valid[i + 1];
        next_waiting[i] = answer_waiting[i + 1];
        next_addr[i]    = answer_addr[i + 1];
        next_value[i]   = answer_value[i + 1];
      end
      next_valid[ANSWERS-1]   = 1'b0;
      next_waiting[ANSWERS-1] = 1'b0;
    end

    // Fill the answer that waits for coefficient data, with zero once BIST
    // has started
    for (int i = 0; i < ANSWERS; i++) begin
      if (next_waiting[i] && (coef_rd_valid || bist_hold)) begin
        next_waiting[i] = 1'b0;
        next_value[i]   = bist_hold ? 32'd0 : coef_rd_data;
      end
    end

    // Append a new answer
    if (read_accept) begin
      next_valid[push_index]   = 1'b1;
      next_waiting[push_index] = coef_access;
      next_addr[push_index]    = cfg_addr;
      next_value[push_index]   = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_count <= 3'd0;
      for (int i = 0; i < ANSWERS; i++) begin
        answer_valid[i]   <= 1'b0;
        answer_waiting[i] <= 1'b0;
      end
    end else begin
      answer_count <= answer_count + {2'd0, read_accept} - {2'd0, answer_pop};
      for (int i = 0; i < ANSWERS; i++) begin
        answer_valid[i]   <= next_valid[i];
        answer_waiting[i] <= next_waiting[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ANSWERS; i++) begin
      answer_addr[i]  <= next_addr[i];
      answer_value[i] <= next_value[i];
    end
  end

  assign rd_valid = answer_valid[0] && !answer_waiting[0];
  assign rd_data  = {OUT_REGISTER, answer_addr[0], 24'd0, answer_value[0]};

  // Count chirps that started and are neither closed nor counted lost yet.
  // While BIST holds the datapath, every such chirp is lost.
  assign in_flight_next = in_flight + {7'd0, chirp_start} - {7'd0, lost_chirp_inc} - {7'd0, chirp_closed};

  always_ff @(posedge clk) begin
    if (rst || bist_hold) begin
      in_flight <= 8'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Add malformed and aborted chirps, saturating
  assign lost_add  = (bist_hold ? in_flight_next : 8'd0) + {7'd0, lost_chirp_inc};
  assign lost_sum  = {1'b0, lost_chirps} + {17'd0, lost_add};
  assign lost_next = lost_sum[24] ? 24'hFFFFFF : lost_sum[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_chirps <= 24'd0;
    end else begin
      lost_chirps <= lost_next;
    end
  end

  // Count events, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      chirps      <= 24'd0;
      points      <= 24'd0;
      bad_words   <= 24'd0;
      lms_updates <= 24'd0;
      dropped_up  <= 12'd0;
      dropped_dn  <= 12'd0;
    end else begin
      if (chirp_done_inc && chirps != 24'hFFFFFF) begin
        chirps <= chirps + 24'd1;
      end
      if (points_inc && points != 24'hFFFFFF) begin
        points <= points + 24'd1;
      end
      if (bad_word_inc && bad_words != 24'hFFFFFF) begin
        bad_words <= bad_words + 24'd1;
      end
      if (lms_update_inc && lms_updates != 24'hFFFFFF) begin
        lms_updates <= lms_updates + 24'd1;
      end
      if (dropped_up_inc && dropped_up != 12'hFFF) begin
        dropped_up <= dropped_up + 12'd1;
      end
      if (dropped_dn_inc && dropped_dn != 12'hFFF) begin
        dropped_dn <= dropped_dn + 12'd1;
      end
    end
  end

endmodule
