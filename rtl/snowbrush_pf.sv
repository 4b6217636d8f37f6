// Snowbrush-PF point former

module snowbrush_pf
  import sb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Samples and configuration
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Points, end-of-chirp words and register data
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Test access port
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,

  // Scan, stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // Clocks and resets
  logic        clk_aon;
  logic        clk_fft;
  logic        clk_back;
  logic        clk_pair;
  logic        clk_bist;
  logic        tap_clock;
  logic        core_rst_n;
  logic        core_rst;
  logic        datapath_rst;
  logic        fft_clock_enable;
  logic        back_clock_enable;
  logic        pair_clock_enable;
  logic        bist_clock_enable;

  // Input stage and registers
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [23:0] cfg_data;
  logic        cfg_ready;
  settings_t   settings;
  logic [15:0] drain_time;
  logic [7:0]  next_seq;
  logic        chirp_start;
  logic        bad_word_inc;
  logic        lost_chirp_inc;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_ready;

  // Transform
  logic        fft_step;
  logic [11:0] fft_in_i;
  logic [11:0] fft_in_q;
  logic        fft_may_step;
  logic        tag_valid;
  frame_tag_t  tag;
  logic        fft_valid;
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic [9:0]  fft_pos;

  // Delay-line macro ports
  logic        dl512_ce;
  logic        dl512_we;
  logic [7:0]  dl512_addr;
  logic [63:0] dl512_wdata;
  logic [63:0] dl512_rdata;
  logic        dl256_ce;
  logic        dl256_we;
  logic [6:0]  dl256_addr;
  logic [63:0] dl256_wdata;
  logic [63:0] dl256_rdata;
  logic        dl128_we;
  logic [6:0]  dl128_waddr;
  logic [63:0] dl128_wdata;
  logic [63:0] dl128_wmask;
  logic        dl128_re;
  logic [6:0]  dl128_raddr;
  logic [63:0] dl128_rdata;
  logic        dl64_we;
  logic [5:0]  dl64_waddr;
  logic [63:0] dl64_wdata;
  logic [63:0] dl64_wmask;
  logic        dl64_re;
  logic [5:0]  dl64_raddr;
  logic [63:0] dl64_rdata;
  logic        dl32_we;
  logic [4:0]  dl32_waddr;
  logic [45:0] dl32_wdata;
  logic [45:0] dl32_wmask;
  logic        dl32_re;
  logic [4:0]  dl32_raddr;
  logic [45:0] dl32_rdata;

  // Spectrum writer to back end
  logic        spec_wr_valid;
  logic        spec_wr_buf;
  logic [7:0]  spec_wr_addr;
  logic [63:0] spec_wr_pos_word;
  logic [63:0] spec_wr_neg_word;
  logic        landed;
  logic        landed_buf;
  logic        landed_no_buffer;
  frame_tag_t  landed_tag;
  logic        released;
  logic        released_buf;

  // Back end
  logic        back_clock_req;
  logic        coef_clear_busy;
  logic        dropped_up_inc;
  logic        dropped_dn_inc;
  logic        coef_req_valid;
  logic        coef_req_write;
  logic [9:0]  coef_req_bin;
  logic [31:0] coef_req_data;
  logic [7:0]  coef_req_seq;
  logic        coef_req_ready;
  logic        coef_rd_valid;
  logic [31:0] coef_rd_data;

  // Spectrum and coefficient macro ports
  logic        spec_pos_a_ce;
  logic        spec_pos_a_we;
  logic [7:0]  spec_pos_a_addr;
  logic [63:0] spec_pos_a_wdata;
  logic [63:0] spec_pos_a_rdata;
  logic        spec_pos_b_ce;
  logic        spec_pos_b_we;
  logic [7:0]  spec_pos_b_addr;
  logic [63:0] spec_pos_b_wdata;
  logic [63:0] spec_pos_b_rdata;
  logic        spec_neg_a_ce;
  logic        spec_neg_a_we;
  logic [7:0]  spec_neg_a_addr;
  logic [63:0] spec_neg_a_wdata;
  logic [63:0] spec_neg_a_rdata;
  logic        spec_neg_b_ce;
  logic        spec_neg_b_we;
  logic [7:0]  spec_neg_b_addr;
  logic [63:0] spec_neg_b_wdata;
  logic [63:0] spec_neg_b_rdata;
  logic        coef_pos_ce;
  logic        coef_pos_we;
  logic [7:0]  coef_pos_addr;
  logic [63:0] coef_pos_wdata;
  logic [63:0] coef_pos_rdata;
  logic        coef_neg_ce;
  logic        coef_neg_we;
  logic [7:0]  coef_neg_addr;
  logic [63:0] coef_neg_wdata;
  logic [63:0] coef_neg_rdata;

  // Candidate list macro ports
  logic        cand_pos_we;
  logic [5:0]  cand_pos_waddr;
  logic [63:0] cand_pos_wdata;
  logic [63:0] cand_pos_wmask;
  logic        cand_pos_re;
  logic [5:0]  cand_pos_raddr;
  logic [63:0] cand_pos_rdata;
  logic        cand_neg_we;
  logic [5:0]  cand_neg_waddr;
  logic [63:0] cand_neg_wdata;
  logic [63:0] cand_neg_wmask;
  logic        cand_neg_re;
  logic [5:0]  cand_neg_raddr;
  logic [63:0] cand_neg_rdata;

  // Pairing and LMS
  logic        pair_clock_req;
  logic        pair_start;
  logic        pair_buffer;
  frame_tag_t  pair_tag;
  logic [5:0]  pair_n_up;
  logic [5:0]  pair_n_dn;
  logic [7:0]  pair_dropped_up;
  logic [7:0]  pair_dropped_dn;
  logic        pair_done;
  logic        lms_rd_valid;
  logic [9:0]  lms_rd_bin;
  logic [31:0] lms_rd_mirror;
  logic [63:0] lms_rd_coef;
  logic        lms_wr_valid;
  logic [9:0]  lms_wr_bin;
  logic [63:0] lms_wr_word;
  logic        lms_update_inc;
  logic        pt_valid;
  logic [63:0] pt_data;
  logic        pt_last;
  logic        pt_ready;

  // Output stage counts
  logic        points_inc;
  logic        chirp_done_inc;
  logic        chirp_closed;

  // Memory BIST
  logic        bist_clock_req;
  logic        bist_hold;
  logic        bist_abort;
  logic        ctrl_start;
  logic [12:0] ctrl_mask;
  logic        status_busy;
  logic        status_done;
  logic        status_aborted;
  logic [12:0] bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_data;
  logic        bist_clear;
  logic [12:0] bist_fail;

  assign scan_out = '0;

  // Synchronize the core reset
  sb_reset_sync u_core_reset_sync (
    .clk       (clk_aon),
    .arst_n    (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  // Register the core and datapath resets for their fanout
  always_ff @(posedge clk_aon) begin
    core_rst     <= !core_rst_n;
    datapath_rst <= !core_rst_n || bist_hold;
  end

  // Gate the branch clocks, open through resets and BIST runs
  assign fft_clock_enable  = fft_step || datapath_rst || bist_hold;
  assign back_clock_enable = back_clock_req || datapath_rst || bist_hold;
  assign pair_clock_enable = pair_clock_req || datapath_rst || bist_hold;
  assign bist_clock_enable = bist_clock_req || datapath_rst || bist_hold;

  sb_clock_gate u_gate_aon (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_aon)
  );

  sb_clock_gate u_gate_fft (
    .clk       (clk),
    .enable    (fft_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_fft)
  );

  sb_clock_gate u_gate_back (
    .clk       (clk),
    .enable    (back_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_back)
  );

  sb_clock_gate u_gate_pair (
    .clk       (clk),
    .enable    (pair_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_pair)
  );

  sb_clock_gate u_gate_bist (
    .clk       (clk),
    .enable    (bist_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_bist)
  );

  // Give the TAP the core clock in test modes
  sb_clock_mux u_tap_clock_mux (
    .func_clk  (tap_tck),
    .test_clk  (clk),
    .scan_mode (scan_mode),
    .clk_out   (tap_clock)
  );

  // Input stage
  sb_input u_input (
    .clk             (clk_aon),
    .rst             (datapath_rst),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .settings        (settings),
    .drain_time      (drain_time),
    .next_seq        (next_seq),
    .chirp_start     (chirp_start),
    .bad_word_inc    (bad_word_inc),
    .lost_chirp_inc  (lost_chirp_inc),
    .fft_step        (fft_step),
    .fft_in_i        (fft_in_i),
    .fft_in_q        (fft_in_q),
    .fft_may_step    (fft_may_step),
    .tag_valid       (tag_valid),
    .tag             (tag),
    .coef_clear_busy (coef_clear_busy),
    .coef_busy       (coef_req_valid)
  );

  // Registers and counters
  sb_regs u_regs (
    .clk             (clk_aon),
    .rst             (core_rst),
    .bist_hold       (bist_hold),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .settings        (settings),
    .drain_time      (drain_time),
    .next_seq        (next_seq),
    .chirp_start     (chirp_start),
    .chirp_closed    (chirp_closed),
    .chirp_done_inc  (chirp_done_inc),
    .points_inc      (points_inc),
    .lost_chirp_inc  (lost_chirp_inc),
    .bad_word_inc    (bad_word_inc),
    .lms_update_inc  (lms_update_inc),
    .dropped_up_inc  (dropped_up_inc),
    .dropped_dn_inc  (dropped_dn_inc),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_ready        (rd_ready),
    .coef_req_valid  (coef_req_valid),
    .coef_req_write  (coef_req_write),
    .coef_req_bin    (coef_req_bin),
    .coef_req_data   (coef_req_data),
    .coef_req_seq    (coef_req_seq),
    .coef_req_ready  (coef_req_ready),
    .coef_rd_valid   (coef_rd_valid),
    .coef_rd_data    (coef_rd_data)
  );

  // Window and FFT
  sb_fft u_fft (
    .clk         (clk_fft),
    .rst         (datapath_rst),
    .in_i        (fft_in_i),
    .in_q        (fft_in_q),
    .out_valid   (fft_valid),
    .out_re      (fft_re),
    .out_im      (fft_im),
    .out_pos     (fft_pos),
    .dl512_ce    (dl512_ce),
    .dl512_we    (dl512_we),
    .dl512_addr  (dl512_addr),
    .dl512_wdata (dl512_wdata),
    .dl512_rdata (dl512_rdata),
    .dl256_ce    (dl256_ce),
    .dl256_we    (dl256_we),
    .dl256_addr  (dl256_addr),
    .dl256_wdata (dl256_wdata),
    .dl256_rdata (dl256_rdata),
    .dl128_we    (dl128_we),
    .dl128_waddr (dl128_waddr),
    .dl128_wdata (dl128_wdata),
    .dl128_wmask (dl128_wmask),
    .dl128_re    (dl128_re),
    .dl128_raddr (dl128_raddr),
    .dl128_rdata (dl128_rdata),
    .dl64_we     (dl64_we),
    .dl64_waddr  (dl64_waddr),
    .dl64_wdata  (dl64_wdata),
    .dl64_wmask  (dl64_wmask),
    .dl64_re     (dl64_re),
    .dl64_raddr  (dl64_raddr),
    .dl64_rdata  (dl64_rdata),
    .dl32_we     (dl32_we),
    .dl32_waddr  (dl32_waddr),
    .dl32_wdata  (dl32_wdata),
    .dl32_wmask  (dl32_wmask),
    .dl32_re     (dl32_re),
    .dl32_raddr  (dl32_raddr),
    .dl32_rdata  (dl32_rdata)
  );

  // Spectrum writer
  sb_spec_writer u_spec_writer (
    .clk_fft          (clk_fft),
    .clk_aon          (clk_aon),
    .rst              (datapath_rst),
    .fft_step         (fft_step),
    .fft_may_step     (fft_may_step),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .fft_valid        (fft_valid),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .fft_pos          (fft_pos),
    .spec_wr_valid    (spec_wr_valid),
    .spec_wr_buf      (spec_wr_buf),
    .spec_wr_addr     (spec_wr_addr),
    .spec_wr_pos_word (spec_wr_pos_word),
    .spec_wr_neg_word (spec_wr_neg_word),
    .landed           (landed),
    .landed_buf       (landed_buf),
    .landed_no_buffer (landed_no_buffer),
    .landed_tag       (landed_tag),
    .released         (released),
    .released_buf     (released_buf)
  );

  // Canceller, CFARs and list writer
  sb_backend u_backend (
    .clk              (clk_back),
    .rst              (datapath_rst),
    .back_clock_req   (back_clock_req),
    .coef_clear_busy  (coef_clear_busy),
    .spec_wr_valid    (spec_wr_valid),
    .spec_wr_buf      (spec_wr_buf),
    .spec_wr_addr     (spec_wr_addr),
    .spec_wr_pos_word (spec_wr_pos_word),
    .spec_wr_neg_word (spec_wr_neg_word),
    .landed           (landed),
    .landed_buf       (landed_buf),
    .landed_tag       (landed_tag),
    .landed_no_buffer (landed_no_buffer),
    .released         (released),
    .released_buf     (released_buf),
    .spec_pos_a_ce    (spec_pos_a_ce),
    .spec_pos_a_we    (spec_pos_a_we),
    .spec_pos_a_addr  (spec_pos_a_addr),
    .spec_pos_a_wdata (spec_pos_a_wdata),
    .spec_pos_a_rdata (spec_pos_a_rdata),
    .spec_pos_b_ce    (spec_pos_b_ce),
    .spec_pos_b_we    (spec_pos_b_we),
    .spec_pos_b_addr  (spec_pos_b_addr),
    .spec_pos_b_wdata (spec_pos_b_wdata),
    .spec_pos_b_rdata (spec_pos_b_rdata),
    .spec_neg_a_ce    (spec_neg_a_ce),
    .spec_neg_a_we    (spec_neg_a_we),
    .spec_neg_a_addr  (spec_neg_a_addr),
    .spec_neg_a_wdata (spec_neg_a_wdata),
    .spec_neg_a_rdata (spec_neg_a_rdata),
    .spec_neg_b_ce    (spec_neg_b_ce),
    .spec_neg_b_we    (spec_neg_b_we),
    .spec_neg_b_addr  (spec_neg_b_addr),
    .spec_neg_b_wdata (spec_neg_b_wdata),
    .spec_neg_b_rdata (spec_neg_b_rdata),
    .coef_pos_ce      (coef_pos_ce),
    .coef_pos_we      (coef_pos_we),
    .coef_pos_addr    (coef_pos_addr),
    .coef_pos_wdata   (coef_pos_wdata),
    .coef_pos_rdata   (coef_pos_rdata),
    .coef_neg_ce      (coef_neg_ce),
    .coef_neg_we      (coef_neg_we),
    .coef_neg_addr    (coef_neg_addr),
    .coef_neg_wdata   (coef_neg_wdata),
    .coef_neg_rdata   (coef_neg_rdata),
    .cand_pos_we      (cand_pos_we),
    .cand_pos_waddr   (cand_pos_waddr),
    .cand_pos_wdata   (cand_pos_wdata),
    .cand_pos_wmask   (cand_pos_wmask),
    .cand_neg_we      (cand_neg_we),
    .cand_neg_waddr   (cand_neg_waddr),
    .cand_neg_wdata   (cand_neg_wdata),
    .cand_neg_wmask   (cand_neg_wmask),
    .coef_req_valid   (coef_req_valid),
    .coef_req_write   (coef_req_write),
    .coef_req_bin     (coef_req_bin),
    .coef_req_data    (coef_req_data),
    .coef_req_seq     (coef_req_seq),
    .coef_req_ready   (coef_req_ready),
    .coef_rd_valid    (coef_rd_valid),
    .coef_rd_data     (coef_rd_data),
    .pair_start       (pair_start),
    .pair_buffer      (pair_buffer),
    .pair_tag         (pair_tag),
    .pair_n_up        (pair_n_up),
    .pair_n_dn        (pair_n_dn),
    .pair_dropped_up  (pair_dropped_up),
    .pair_dropped_dn  (pair_dropped_dn),
    .pair_done        (pair_done),
    .lms_rd_valid     (lms_rd_valid),
    .lms_rd_bin       (lms_rd_bin),
    .lms_rd_mirror    (lms_rd_mirror),
    .lms_rd_coef      (lms_rd_coef),
    .lms_wr_valid     (lms_wr_valid),
    .lms_wr_bin       (lms_wr_bin),
    .lms_wr_word      (lms_wr_word),
    .dropped_up_inc   (dropped_up_inc),
    .dropped_dn_inc   (dropped_dn_inc)
  );

  // Pairing array and LMS
  sb_pairing u_pairing (
    .clk             (clk_pair),
    .rst             (datapath_rst),
    .pair_clock_req  (pair_clock_req),
    .pair_start      (pair_start),
    .pair_buffer     (pair_buffer),
    .pair_tag        (pair_tag),
    .pair_n_up       (pair_n_up),
    .pair_n_dn       (pair_n_dn),
    .pair_dropped_up (pair_dropped_up),
    .pair_dropped_dn (pair_dropped_dn),
    .pair_done       (pair_done),
    .cand_pos_re     (cand_pos_re),
    .cand_pos_raddr  (cand_pos_raddr),
    .cand_pos_rdata  (cand_pos_rdata),
    .cand_neg_re     (cand_neg_re),
    .cand_neg_raddr  (cand_neg_raddr),
    .cand_neg_rdata  (cand_neg_rdata),
    .lms_rd_valid    (lms_rd_valid),
    .lms_rd_bin      (lms_rd_bin),
    .lms_rd_mirror   (lms_rd_mirror),
    .lms_rd_coef     (lms_rd_coef),
    .lms_wr_valid    (lms_wr_valid),
    .lms_wr_bin      (lms_wr_bin),
    .lms_wr_word     (lms_wr_word),
    .pt_valid        (pt_valid),
    .pt_data         (pt_data),
    .pt_last         (pt_last),
    .pt_ready        (pt_ready),
    .lms_update_inc  (lms_update_inc)
  );

  // Output stage
  sb_output u_output (
    .clk            (clk_aon),
    .rst            (core_rst),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .bist_abort     (bist_abort),
    .bist_hold      (bist_hold),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_last        (pt_last),
    .pt_ready       (pt_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_ready       (rd_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .points_inc     (points_inc),
    .chirp_done_inc (chirp_done_inc),
    .chirp_closed   (chirp_closed)
  );

  // Test access port
  sb_tap u_tap (
    .tck            (tap_clock),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .ctrl_start     (ctrl_start),
    .ctrl_mask      (ctrl_mask),
    .status_busy    (status_busy),
    .status_done    (status_done),
    .status_aborted (status_aborted),
    .status_fail    (bist_fail)
  );

  // Memory BIST controller
  sb_mbist u_mbist (
    .clk_aon        (clk_aon),
    .clk_bist       (clk_bist),
    .core_rst       (core_rst),
    .tap_trst_n     (tap_trst_n),
    .ctrl_start     (ctrl_start),
    .ctrl_mask      (ctrl_mask),
    .bist_clock_req (bist_clock_req),
    .bist_hold      (bist_hold),
    .bist_abort     (bist_abort),
    .status_busy    (status_busy),
    .status_done    (status_done),
    .status_aborted (status_aborted),
    .bist_en        (bist_en),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear)
  );

  // FFT delay lines
  sb_ram_256x64 u_dl512 (
    .clk        (clk_fft),
    .ce         (dl512_ce),
    .we         (dl512_we),
    .addr       (dl512_addr),
    .wdata      (dl512_wdata),
    .rdata      (dl512_rdata),
    .bist_en    (bist_en[0]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  sb_ram_128x64 u_dl256 (
    .clk        (clk_fft),
    .ce         (dl256_ce),
    .we         (dl256_we),
    .addr       (dl256_addr),
    .wdata      (dl256_wdata),
    .rdata      (dl256_rdata),
    .bist_en    (bist_en[1]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  sb_rf_128x64 u_dl128 (
    .wclk       (clk_fft),
    .rclk       (clk_fft),
    .we         (dl128_we),
    .waddr      (dl128_waddr),
    .wdata      (dl128_wdata),
    .wmask      (dl128_wmask),
    .re         (dl128_re),
    .raddr      (dl128_raddr),
    .rdata      (dl128_rdata),
    .bist_en    (bist_en[2]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  sb_rf_64x64 u_dl64 (
    .wclk       (clk_fft),
    .rclk       (clk_fft),
    .we         (dl64_we),
    .waddr      (dl64_waddr),
    .wdata      (dl64_wdata),
    .wmask      (dl64_wmask),
    .re         (dl64_re),
    .raddr      (dl64_raddr),
    .rdata      (dl64_rdata),
    .bist_en    (bist_en[3]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  sb_rf_32x46 u_dl32 (
    .wclk       (clk_fft),
    .rclk       (clk_fft),
    .we         (dl32_we),
    .waddr      (dl32_waddr),
    .wdata      (dl32_wdata),
    .wmask      (dl32_wmask),
    .re         (dl32_re),
    .raddr      (dl32_raddr),
    .rdata      (dl32_rdata),
    .bist_en    (bist_en[4]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  // Spectrum buffers
  sb_ram_256x64 u_spec_pos_a (
    .clk        (clk_back),
    .ce         (spec_pos_a_ce),
    .we         (spec_pos_a_we),
    .addr       (spec_pos_a_addr),
    .wdata      (spec_pos_a_wdata),
    .rdata      (spec_pos_a_rdata),
    .bist_en    (bist_en[5]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5])
  );

  sb_ram_256x64 u_spec_pos_b (
    .clk        (clk_back),
    .ce         (spec_pos_b_ce),
    .we         (spec_pos_b_we),
    .addr       (spec_pos_b_addr),
    .wdata      (spec_pos_b_wdata),
    .rdata      (spec_pos_b_rdata),
    .bist_en    (bist_en[6]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6])
  );

  sb_ram_256x64 u_spec_neg_a (
    .clk        (clk_back),
    .ce         (spec_neg_a_ce),
    .we         (spec_neg_a_we),
    .addr       (spec_neg_a_addr),
    .wdata      (spec_neg_a_wdata),
    .rdata      (spec_neg_a_rdata),
    .bist_en    (bist_en[7]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7])
  );

  sb_ram_256x64 u_spec_neg_b (
    .clk        (clk_back),
    .ce         (spec_neg_b_ce),
    .we         (spec_neg_b_we),
    .addr       (spec_neg_b_addr),
    .wdata      (spec_neg_b_wdata),
    .rdata      (spec_neg_b_rdata),
    .bist_en    (bist_en[8]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[8])
  );

  // Image-rejection coefficients
  sb_ram_256x64 u_coef_pos (
    .clk        (clk_back),
    .ce         (coef_pos_ce),
    .we         (coef_pos_we),
    .addr       (coef_pos_addr),
    .wdata      (coef_pos_wdata),
    .rdata      (coef_pos_rdata),
    .bist_en    (bist_en[9]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[9])
  );

  sb_ram_256x64 u_coef_neg (
    .clk        (clk_back),
    .ce         (coef_neg_ce),
    .we         (coef_neg_we),
    .addr       (coef_neg_addr),
    .wdata      (coef_neg_wdata),
    .rdata      (coef_neg_rdata),
    .bist_en    (bist_en[10]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[10])
  );

  // Candidate lists, written by the back end and read by the pairing array
  sb_rf_64x64 u_cand_pos (
    .wclk       (clk_back),
    .rclk       (clk_pair),
    .we         (cand_pos_we),
    .waddr      (cand_pos_waddr),
    .wdata      (cand_pos_wdata),
    .wmask      (cand_pos_wmask),
    .re         (cand_pos_re),
    .raddr      (cand_pos_raddr),
    .rdata      (cand_pos_rdata),
    .bist_en    (bist_en[11]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[11])
  );

  sb_rf_64x64 u_cand_neg (
    .wclk       (clk_back),
    .rclk       (clk_pair),
    .we         (cand_neg_we),
    .waddr      (cand_neg_waddr),
    .wdata      (cand_neg_wdata),
    .wmask      (cand_neg_wmask),
    .re         (cand_neg_re),
    .raddr      (cand_neg_raddr),
    .rdata      (cand_neg_rdata),
    .bist_en    (bist_en[12]),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[12])
  );

endmodule
