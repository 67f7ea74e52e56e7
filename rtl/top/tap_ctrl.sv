// ------------------------------------------------------------------
// tap_ctrl.sv   IEEE 1149.1 TAP with MBIST registers
// ------------------------------------------------------------------

module tap_ctrl
  import acs_pkg::*;
(
  input  logic                                tck,
  input  logic                                trst_n,
  input  logic                                tms,
  input  logic                                tdi,
  output logic                                tdo,
  output logic                                run,
  input  logic                                status_done,
  input  logic                                status_busy,
  input  logic [NUM_MACROS-1:0]               status_fail,
  input  logic [NUM_MACROS-1:0][ROW_BITS-1:0] status_address
);

  // ---- instructions and registers --------------------------------------

  localparam int          IR_BITS      = 4;
  localparam int          STATUS_BITS  = 2 + NUM_MACROS + NUM_MACROS * ROW_BITS;
  localparam int          IDCODE_BITS  = 32;

  localparam logic [3:0]  INS_IDCODE   = 4'h1;
  localparam logic [3:0]  INS_CTRL     = 4'h8;
  localparam logic [3:0]  INS_STATUS   = 4'h9;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t               state;
  tap_state_t               state_next;
  logic [IR_BITS-1:0]       ir_shift;
  logic [IR_BITS-1:0]       instruction;
  logic [STATUS_BITS-1:0]   dr_shift;
  logic [STATUS_BITS-1:0]   dr_next;
  logic [STATUS_BITS-1:0]   status_vector;
  logic                     done_tck;
  logic                     busy_tck;
  logic                     select_idcode;
  logic                     select_status;
  logic                     select_ctrl;
  logic                     test_logic_reset;

  // ---- controller ------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Every tck flop resets asynchronously on trst_n, so the TAP leaves
  // any power-up state even with tck stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---- instruction register --------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_BITS-1:1]};
    end
  end

  // The instruction and the run bit change on the falling edge of tck,
  // so that both take effect with tck stopped low in Update-IR or
  // Update-DR.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INS_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INS_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = instruction == INS_IDCODE;
  assign select_ctrl   = instruction == INS_CTRL;
  assign select_status = instruction == INS_STATUS;

  // ---- status crossing -------------------------------------------------

  acs_sync u_done_sync (
    .clk (tck),
    .d   (status_done),
    .q   (done_tck)
  );

  acs_sync u_busy_sync (
    .clk (tck),
    .d   (status_busy),
    .q   (busy_tck)
  );

  // The fail and address vector is sampled only while the synchronized
  // done is set. The core holds it stable from before done rises until
  // after done falls.
  assign status_vector = done_tck ? {status_address, status_fail, busy_tck, 1'b1} : {{(STATUS_BITS-2){1'b0}}, busy_tck, 1'b0};

  // ---- data registers --------------------------------------------------

  // One shift register serves every data register. Its serial input
  // enters at the last bit of the selected register.
  always_comb begin
    dr_next = {tdi, dr_shift[STATUS_BITS-1:1]};
    if (select_idcode) begin
      dr_next[IDCODE_BITS-1] = tdi;
    end else if (!select_status) begin
      dr_next[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (select_idcode) begin
            dr_shift <= STATUS_BITS'(IDCODE);
          end else if (select_status) begin
            dr_shift <= status_vector;
          end else if (select_ctrl) begin
            dr_shift <= STATUS_BITS'(run);
          end else begin
            dr_shift <= '0;
          end
        end
        SHIFT_DR: begin
          dr_shift <= dr_next;
        end
        default: ;
      endcase
    end
  end

  // ---- MBIST run bit ---------------------------------------------------

  // The rising edge that enters Test-Logic-Reset clears the run bit, so
  // five TMS ones from any state leave the core alone. The run bit
  // itself loads on the falling edge, so the clear reaches it
  // asynchronously from a register of its own.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_logic_reset <= 1'b1;
    end else begin
      test_logic_reset <= state_next == TEST_LOGIC_RESET;
    end
  end

  always_ff @(negedge tck or posedge test_logic_reset) begin
    if (test_logic_reset) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      run <= dr_shift[0];
    end
  end

  // ---- TDO -------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
