// IEEE 1149.1 test access port
module sb_tap (
  input  logic        tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic        scan_mode,

  // MBIST_CTRL
  output logic        ctrl_start,
  output logic [12:0] ctrl_mask,

  // MBIST_STATUS, from the core clock
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_aborted,
  input  logic [12:0] status_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15B0_1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [13:0] ctrl;
  logic [13:0] ctrl_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bypass;
  logic        tdo_next;
  logic        tdo_q;
  logic        tck_n;
  logic        busy_sync;
  logic        done_sync;
  logic        held_valid;
  logic [13:0] held;
  logic [15:0] status_word;

  assign tck_n = ~tck;

  // step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  for (genvar i = 0; i < 4; i++) begin : g_state
    sb_async_flop u_flop (
      .clk(tck),
      .d(state_next[i]),
      .q(state[i]),
      .rst_n(tap_trst_n),
      .scan_in(1'b0),
      .scan_en(scan_en),
      .scan_mode(scan_mode)
    );
  end

  // shift the instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // update the instruction on the falling edge, IDCODE on reset
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end else begin
      instruction_next = instruction;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_instruction
    sb_async_flop #(
      .RESET_VALUE(IDCODE[i])
    ) u_flop (
      .clk(tck_n),
      .d(instruction_next[i]),
      .q(instruction[i]),
      .rst_n(tap_trst_n),
      .scan_in(1'b0),
      .scan_en(scan_en),
      .scan_mode(scan_mode)
    );
  end

  // decode the instruction, unlisted codes select BYPASS
  assign select_idcode = instruction == IDCODE;
  assign select_ctrl = instruction == MBIST_CTRL;
  assign select_status = instruction == MBIST_STATUS;
  assign select_bypass = ~select_idcode & ~select_ctrl & ~select_status;

  // shift one data register, entering tdi at its top bit
  always_comb begin
    dr_shifted = {tap_tdi, dr_shift[31:1]};
    if (select_ctrl) begin
      dr_shifted[13] = tap_tdi;
    end
    if (select_status) begin
      dr_shifted[15] = tap_tdi;
    end
    if (select_bypass) begin
      dr_shifted[0] = tap_tdi;
    end
  end

  assign status_word = {held, held_valid, busy_sync};

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_ctrl) begin
        dr_shift <= {18'd0, ctrl};
      end else if (select_status) begin
        dr_shift <= {16'd0, status_word};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // update MBIST_CTRL on the falling edge
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      ctrl_next = 14'd0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      ctrl_next = dr_shift[13:0];
    end else begin
      ctrl_next = ctrl;
    end
  end

  for (genvar i = 0; i < 14; i++) begin : g_ctrl
    sb_async_flop u_flop (
      .clk(tck_n),
      .d(ctrl_next[i]),
      .q(ctrl[i]),
      .rst_n(tap_trst_n),
      .scan_in(1'b0),
      .scan_en(scan_en),
      .scan_mode(scan_mode)
    );
  end

  assign ctrl_start = ctrl[0];
  assign ctrl_mask = ctrl[13:1];

  // drive tdo from the falling edge, low outside the shift states
  always_comb begin
    if (state == SHIFT_DR) begin
      tdo_next = dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  sb_async_flop u_tdo (
    .clk(tck_n),
    .d(tdo_next),
    .q(tdo_q),
    .rst_n(tap_trst_n),
    .scan_in(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  assign tap_tdo = tdo_q;

  // bring the status over to tck
  // The fail bits and aborted are stable while done is set, so they are
  // sampled once, in the first cycle that the synchronized done is seen.
  sb_sync2 u_busy_sync (
    .clk(tck),
    .rst(1'b0),
    .d(status_busy),
    .q(busy_sync)
  );

  sb_sync2 u_done_sync (
    .clk(tck),
    .rst(1'b0),
    .d(status_done),
    .q(done_sync)
  );

  always_ff @(posedge tck) begin
    if (!done_sync) begin
      held_valid <= 1'b0;
      held <= '0;
    end else if (!held_valid) begin
      held_valid <= 1'b1;
      held <= {status_fail, status_aborted};
    end
  end

endmodule
