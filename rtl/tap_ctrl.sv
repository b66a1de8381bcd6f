// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST registers.
module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start_toggle,
  input  logic [21:0] bist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h2A1F_1001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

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

  // CONTROLLER
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // BIST STATUS
  logic [21:0] bist_seen;

  rglru_sync #(.WIDTH(22)) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_status),
    .q     (bist_seen)
  );

  // DATA REGISTERS
  // One shift register serves every data register. Bits above the selected
  // length are don't-care, and tdi enters at the top of the selected length.
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    case (ir)
      IR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tdi, dr_shift[31:1]};
      end
      IR_MBIST_STAT: begin
        dr_capture = {10'd0, bist_seen};
        dr_shifted = {10'd0, tdi, dr_shift[21:1]};
      end
      default: begin
        dr_capture = '0;
        dr_shifted = {31'd0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST START
  // The toggle is cleared only by trst_n and never in Test-Logic-Reset, so
  // a TMS reset of the TAP cannot look like a start to the core clock.
  always_ff @(posedge tck) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) & (ir == IR_MBIST_CTRL) & dr_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // TDO
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
