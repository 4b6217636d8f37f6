// Snowbrush-PF shared definitions

package sb_pkg;

  // Candidate list depth of each half
  parameter int CAND_PER_HALF = 16;

  // Processing settings, taken as one set at a chirp's first sample
  typedef struct packed {
    logic        cancel_en;
    logic        lms_en;
    logic [7:0]  cfar_scale;
    logic [23:0] cfar_min;
    logic [1:0]  img_tol;
    logic [11:0] img_ratio;
    logic [8:0]  pair_doppler;
    logic [11:0] pair_level;
    logic [4:0]  mu_shift;
  } settings_t;

  typedef enum logic [1:0] {
    FRAME_CHIRP     = 2'd0,
    FRAME_MALFORMED = 2'd1,
    FRAME_DRAIN     = 2'd2
  } frame_kind_t;

  typedef struct packed {
    frame_kind_t kind;
    logic [7:0]  seq;
    settings_t   settings;
  } frame_tag_t;

  // Input word types, bits [31:30]
  localparam logic [1:0] WORD_SAMPLE   = 2'b00;
  localparam logic [1:0] WORD_WRITE    = 2'b01;
  localparam logic [1:0] WORD_READ     = 2'b10;
  localparam logic [1:0] WORD_RESERVED = 2'b11;

  // Output word types, bits [63:62]
  localparam logic [1:0] OUT_POINT    = 2'b00;
  localparam logic [1:0] OUT_EOC      = 2'b01;
  localparam logic [1:0] OUT_REGISTER = 2'b10;

  // Register addresses
  localparam logic [5:0] ADDR_VERSION      = 6'h00;
  localparam logic [5:0] ADDR_CTRL         = 6'h01;
  localparam logic [5:0] ADDR_CFAR_SCALE   = 6'h02;
  localparam logic [5:0] ADDR_CFAR_MIN     = 6'h03;
  localparam logic [5:0] ADDR_IMG_TOL      = 6'h04;
  localparam logic [5:0] ADDR_IMG_RATIO    = 6'h05;
  localparam logic [5:0] ADDR_PAIR_DOPPLER = 6'h06;
  localparam logic [5:0] ADDR_PAIR_LEVEL   = 6'h07;
  localparam logic [5:0] ADDR_MU_SHIFT     = 6'h08;
  localparam logic [5:0] ADDR_DRAIN_TIME   = 6'h09;
  localparam logic [5:0] ADDR_COEF_INDEX   = 6'h0A;
  localparam logic [5:0] ADDR_COEF_I       = 6'h0B;
  localparam logic [5:0] ADDR_COEF_Q       = 6'h0C;
  localparam logic [5:0] ADDR_CHIRPS       = 6'h10;
  localparam logic [5:0] ADDR_POINTS       = 6'h11;
  localparam logic [5:0] ADDR_LOST_CHIRPS  = 6'h12;
  localparam logic [5:0] ADDR_BAD_WORDS    = 6'h13;
  localparam logic [5:0] ADDR_LMS_UPDATES  = 6'h14;
  localparam logic [5:0] ADDR_DROPPED      = 6'h15;

  // Register reset values
  localparam logic [23:0] VERSION_VALUE    = 24'h5B0100;
  localparam logic [15:0] RESET_DRAIN_TIME = 16'd4096;

  localparam settings_t RESET_SETTINGS = '{
    cancel_en:    1'b1,
    lms_en:       1'b1,
    cfar_scale:   8'd40,
    cfar_min:     24'd64,
    img_tol:      2'd1,
    img_ratio:    12'd384,
    pair_doppler: 9'd64,
    pair_level:   12'd512,
    mu_shift:     5'd4
  };

  // Frame length of the transform
  localparam int FRAME_POINTS = 1024;

endpackage
