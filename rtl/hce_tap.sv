// IEEE 1149.1 test access port
module hce_tap (
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,

  output logic       test_mode,
  output logic       scan_en,
  output logic       bist_mode,
  output logic [2:0] inst_sel,
  output logic [5:0] scan_mask,
  output logic       wrap_hold,
  output logic       bist_start_req,

  input  logic       bist_running,
  input  logic       bist_done,
  input  logic [7:0] bist_fail
);

  // Controller states, IEEE 1149.1 encoding
  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_RESET = 4'hF
  } tap_state_t;

  // Instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_SHIFT = 4'b0010;
  localparam logic [3:0] IR_SCAN_CAPTURE = 4'b0011;
  localparam logic [3:0] IR_MBIST = 4'b0100;
  localparam logic [3:0] IR_TESTCTRL = 4'b0101;
  localparam logic [3:0] IR_CAPTURE_VALUE = 4'b0001;

  // Data registers
  localparam logic [31:0] IDCODE_VALUE = 32'h1EC0_6001;
  localparam int IDCODE_LENGTH = 32;
  localparam int STATUS_LENGTH = 16;
  localparam int TESTCTRL_BITS = 10;
  localparam logic [TESTCTRL_BITS-1:0] TESTCTRL_RESET = {1'b0, 6'b111111, 3'd0};

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [TESTCTRL_BITS-1:0] testctrl;
  logic        test_mode_q;
  logic        scan_en_q;
  logic        bist_mode_q;
  logic        start_req_q;
  logic        tdo_q;

  // Next state
  always_comb begin
    case (state)
      TEST_RESET: state_next = tms ? TEST_RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = TEST_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // BIST status into tck
  logic       running_sync;
  logic       done_sync;
  logic [7:0] fail_sync;

  hce_sync u_running_sync (
    .clk(tck),
    .d(bist_running),
    .q(running_sync)
  );

  hce_sync u_done_sync (
    .clk(tck),
    .d(bist_done),
    .q(done_sync)
  );

  for (genvar b = 0; b < 8; b++) begin : g_fail_sync
    hce_sync u_fail_sync (
      .clk(tck),
      .d(bist_fail[b]),
      .q(fail_sync[b])
    );
  end

  // Instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE_VALUE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE_VALUE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Data register capture values
  logic [31:0] capture_value;

  always_comb begin
    case (instruction)
      IR_IDCODE: capture_value = IDCODE_VALUE;
      IR_MBIST: capture_value = {16'd0, running_sync, done_sync, |fail_sync, 5'd0, fail_sync};
      IR_TESTCTRL: capture_value = {22'd0, testctrl};
      default: capture_value = '0;
    endcase
  end

  // Data shift register, shared by every data register
  // Each register shifts in at its own length, so TDI enters at bit 31 for
  // IDCODE, bit 15 for MBIST and TESTCTRL and bit 0 for the bypass bit.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[IDCODE_LENGTH-1:1]};
        IR_MBIST,
        IR_TESTCTRL: dr_shift <= {16'd0, tdi, dr_shift[STATUS_LENGTH-1:1]};
        default: dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // Instruction and test controls, updated on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode_q <= 1'b0;
      scan_en_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state == TEST_RESET) begin
      instruction <= IR_IDCODE;
      test_mode_q <= 1'b0;
      scan_en_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode_q <= (ir_shift == IR_SCAN_SHIFT) || (ir_shift == IR_SCAN_CAPTURE);
      scan_en_q <= (ir_shift == IR_SCAN_SHIFT);
      bist_mode_q <= (ir_shift == IR_MBIST);
    end
  end

  // Test control register
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      testctrl <= TESTCTRL_RESET;
    end else if (state == TEST_RESET) begin
      testctrl <= TESTCTRL_RESET;
    end else if (state == UPDATE_DR && instruction == IR_TESTCTRL) begin
      testctrl <= dr_shift[TESTCTRL_BITS-1:0];
    end
  end

  // BIST start request
  // The request is a level that only a written 1 raises. Test-Logic-Reset,
  // trst_n and every new instruction lower it, and the clk side starts a run
  // on a rising edge only, so a reset can never look like a start.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_req_q <= 1'b0;
    end else if (state == TEST_RESET || state == UPDATE_IR) begin
      start_req_q <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST) begin
      start_req_q <= dr_shift[0];
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // Test-control roots
  hce_tbuf u_test_mode_buf (
    .a(test_mode_q),
    .y(test_mode)
  );

  hce_tbuf u_scan_en_buf (
    .a(scan_en_q),
    .y(scan_en)
  );

  // Remaining controls
  assign bist_mode = bist_mode_q;
  assign inst_sel = testctrl[2:0];
  assign scan_mask = testctrl[8:3];
  assign wrap_hold = testctrl[9];
  assign bist_start_req = start_req_q;

endmodule
