// IEEE 1149.1 test access port

module tap_ctrl (
  input  logic       tck,
  input  logic       tap_rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       test_mode,
  output logic       bist_request,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [9:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  TEST_MODE   = 4'b1000;
  localparam logic [3:0]  BIST_CTRL   = 4'b1001;
  localparam logic [3:0]  BIST_STATUS = 4'b1010;
  localparam logic [31:0] ID_VALUE    = 32'h1D5C_0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        test_mode_q;
  logic        bist_request_q;
  logic        tdo_q;
  logic        busy_sync;
  logic        done_sync;
  logic        done_seen;
  logic [9:0]  fail_captured;
  logic [9:0]  fail_qualified;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift    <= IDCODE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Bring the BIST status into tck
  sync_2ff u_busy_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_busy),
    .data_out (busy_sync)
  );

  sync_2ff u_done_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_done),
    .data_out (done_sync)
  );

  // Take the fail flags at the rise of the synchronized done, when they have
  // held still since done rose in clk. Done and the flags then come from one
  // run, also while the core clears both at the next start.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      done_seen     <= 1'b0;
      fail_captured <= 10'd0;
    end else begin
      done_seen <= done_sync;
      if (done_sync && !done_seen) begin
        fail_captured <= bist_fail;
      end
    end
  end

  assign fail_qualified = done_seen ? fail_captured : 10'd0;

  // Data register values at Capture-DR
  always_comb begin
    case (instruction)
      IDCODE:      dr_capture = ID_VALUE;
      TEST_MODE:   dr_capture = {31'd0, test_mode_q};
      BIST_CTRL:   dr_capture = {31'd0, bist_request_q};
      BIST_STATUS: dr_capture = {20'd0, fail_qualified, busy_sync, done_seen};
      default:     dr_capture = 32'd0;
    endcase
  end

  // Enter TDI at the top bit of the selected register
  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    case (instruction)
      IDCODE:      ;
      BIST_STATUS: dr_shifted[11] = tdi;
      default:     dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Test-mode and BIST request registers
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      test_mode_q    <= 1'b0;
      bist_request_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode_q    <= 1'b0;
      bist_request_q <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == TEST_MODE) begin
        test_mode_q <= dr_shift[0];
      end
      if (instruction == BIST_CTRL) begin
        bist_request_q <= dr_shift[0];
      end
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
    end
  end

  assign tdo          = tdo_q;
  assign test_mode    = test_mode_q;
  assign bist_request = bist_request_q;

  a_reset_clears: assert property (
    @(posedge tck) disable iff (!tap_rst_n)
    state == TEST_LOGIC_RESET |=> !test_mode && !bist_request && instruction == IDCODE
  ) else $error("tap_ctrl: Test-Logic-Reset left a register set");

  a_five_tms: assert property (
    @(posedge tck) disable iff (!tap_rst_n)
    tms && $past(tms) && $past(tms, 2) && $past(tms, 3) && $past(tms, 4) |=> state == TEST_LOGIC_RESET
  ) else $error("tap_ctrl: five TMS ones did not reach Test-Logic-Reset");

endmodule
