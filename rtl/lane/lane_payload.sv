// ------------------------------------------------------------------
// lane_payload.sv   Payload queue, response and bank entry registers
// ------------------------------------------------------------------

module lane_payload
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 front_hold,
  input  logic                 back_hold,

  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  check_fields_t        in_fields,

  input  logic                 bank_rsp_valid,
  input  logic [WORD_BITS-1:0] bank_rsp_data,

  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_entry,
  output logic                 out_uncorrectable,
  output logic [SLOT_BITS-1:0] head_slot,
  output check_fields_t        head_fields
);

  // A header holds its entry from its bank request until it enters
  // stage 11. At most five are in that span: the top's skid, request
  // register and pending release, and stages 9 and 10.
  localparam int DEPTH         = 5;
  localparam int COUNT_BITS    = $clog2(DEPTH + 1);

  logic                    push;
  logic                    pop;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [SLOT_BITS-1:0]    entry_slot   [DEPTH];
  check_fields_t           entry_fields [DEPTH];

  logic                    stage9_clk;
  logic                    stage9_valid;
  logic [WORD_BITS-1:0]    stage9_word;

  logic [DATA_BITS-1:0]    bank_data;
  logic                    bank_corrected;
  logic                    bank_uncorrectable;
  logic                    stage10_clk;
  logic                    stage10_data_clk;

  // ---- payload queue -------------------------------------------------

  // An entry is released as its header moves from stage 10 into the
  // decision register, which reads the slot and fields from the queue.
  assign push = !front_hold && in_valid;
  assign pop  = out_valid && !back_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] slot;
    check_fields_t        fields;

    acs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset || (push && write_select[entry])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot   <= in_slot;
      fields <= in_fields;
    end

    assign entry_slot[entry]   = slot;
    assign entry_fields[entry] = fields;
  end

  // ---- queue head ----------------------------------------------------

  always_comb begin
    head_slot   = '0;
    head_fields = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_slot   = head_slot | ({SLOT_BITS{read_select[entry]}} & entry_slot[entry]);
      head_fields = head_fields | ({$bits(check_fields_t){read_select[entry]}} & entry_fields[entry]);
    end
  end

  // ---- response register ---------------------------------------------

  acs_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (reset || !back_hold),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    if (reset) begin
      stage9_valid <= 1'b0;
    end else begin
      stage9_valid <= bank_rsp_valid;
    end
  end

  always_ff @(posedge stage9_clk) begin
    stage9_word <= bank_rsp_data;
  end

  // ---- bank entry register -------------------------------------------

  acs_secded_dec u_bank_decode (
    .word          (stage9_word),
    .data          (bank_data),
    .corrected     (bank_corrected),
    .uncorrectable (bank_uncorrectable)
  );

  acs_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (reset || !back_hold),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage9_valid;
    end
  end

  // The entry is read only with out_valid, so it loads with a header.
  acs_clock_gate u_stage10_data_gate (
    .clk         (clk),
    .enable      (reset || (stage9_valid && !back_hold)),
    .test_enable (scan_en),
    .gated_clk   (stage10_data_clk)
  );

  always_ff @(posedge stage10_data_clk) begin
    out_entry         <= bank_data;
    out_uncorrectable <= bank_uncorrectable;
  end

  // ---- queue checks --------------------------------------------------

  // count, reset_run and checks_on serve the assertions alone. The checks
  // are armed by a reset held for its minimum of 8 cycles and disarmed by
  // scan shift, which fills the top's registers with test data. Random or
  // shifted values in the top's reset synchronizer and pipeline can assert
  // the lane's reset for up to 7 cycles (two synchronizer stages, four
  // pipeline stages and reset_chain) without resetting the top. The flags
  // are two-state with an initial value, so that a random or all-ones
  // start of a simulation cannot arm the checks.
  localparam int RESET_CYCLES = 8;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] waiting;
  bit [3:0]              reset_run = '0;
  bit                    checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset && !scan_en) begin
      if (reset_run != 4'(RESET_CYCLES)) begin
        reset_run <= reset_run + 1'b1;
      end
    end else begin
      reset_run <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (reset && (reset_run == 4'(RESET_CYCLES - 1))) begin
      checks_on <= 1'b1;
    end
  end

  // count holds every header with an entry. waiting, which also serves
  // the assertions alone, holds those whose bank entry is not released.
  always_ff @(posedge clk) begin
    if (reset) begin
      count   <= '0;
      waiting <= '0;
    end else begin
      count   <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      waiting <= waiting + COUNT_BITS'(push) - COUNT_BITS'(bank_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset && !scan_en) begin
      push_full: assert (!(push && !pop && (count == COUNT_BITS'(DEPTH))))
        else $error("push onto a full payload queue");
      pop_empty: assert (!(bank_rsp_valid && (waiting == '0)))
        else $error("bank response with no header waiting in the payload queue");
      pop_held: assert (!(bank_rsp_valid && back_hold))
        else $error("bank response under back_hold");
    end
  end

endmodule
