// ------------------------------------------------------------------
// lane_rid_table.sv   RID context SRAM, read and entry registers
// ------------------------------------------------------------------

module lane_rid_table
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 front_hold,

  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  output logic                 bist_fail,

  input  logic                 lookup_read,
  input  logic [7:0]           lookup_index,
  input  logic                 command_maint,
  input  maint_command_t       command,
  input  logic [WORD_BITS-1:0] status_word,

  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  decode_fields_t       in_fields,
  input  logic [3:0]           in_reason,
  input  logic                 in_bus_outside,
  input  logic                 in_rid_read,
  input  logic                 in_maint,
  input  logic                 in_maint_rid_read,
  input  logic                 in_maint_status_read,

  output logic                 out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output decode_fields_t       out_fields,
  output logic [3:0]           out_reason,
  output logic                 out_bus_outside,
  output logic                 out_rid_read,
  output logic [DATA_BITS-1:0] out_entry,
  output logic                 out_uncorrectable,
  output logic                 out_maint,
  output bank_split_t          out_stored_split,
  output bank_split_t          out_offset_split,
  output logic                 out_context_outside,

  output logic                 maint_rsp_valid,
  output logic [WORD_BITS-1:0] maint_rsp_data,
  output logic [1:0]           maint_rsp_status
);

  logic                 bist_active;
  logic                 bist_write;
  logic [7:0]           bist_address;
  logic                 bist_background;
  logic                 bist_compare;
  logic                 bist_expected;

  logic                 maint_access;
  logic                 table_request;
  logic                 table_ce;
  logic                 table_we;
  logic [7:0]           table_addr;
  logic [WORD_BITS-1:0] table_wdata;
  logic [WORD_BITS-1:0] table_rdata;
  logic                 table_read;
  logic                 read_pending;

  logic                 spare_clk;
  logic                 spare_valid;
  logic [WORD_BITS-1:0] spare_word;

  logic                 stage4_clk;
  logic                 stage4_valid;
  logic [SLOT_BITS-1:0] stage4_slot;
  decode_fields_t       stage4_fields;
  logic [3:0]           stage4_reason;
  logic                 stage4_bus_outside;
  logic                 stage4_rid_read;
  logic                 stage4_maint;
  logic                 stage4_maint_rid_read;
  logic                 stage4_maint_status_read;
  logic [WORD_BITS-1:0] stage4_word;

  logic [DATA_BITS-1:0] rid_data;
  logic                 rid_corrected;
  logic                 rid_uncorrectable;
  logic                 stage5_clk;
  logic                 stage5_corrected;

  // ---- BIST input registers ------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_en;
    end
  end

  always_ff @(posedge clk) begin
    bist_write      <= bist_we;
    bist_address    <= bist_addr;
    bist_background <= bist_data;
  end

  // ---- macro port mux ------------------------------------------------

  // front_hold arrives late from the top, so it gates only the enable.
  assign maint_access  = command_maint && (command.rid_read || command.rid_write);
  assign table_request = maint_access || lookup_read;

  always_comb begin
    if (bist_active) begin
      table_we    = bist_write;
      table_addr  = bist_address;
      table_wdata = {WORD_BITS{bist_background}};
    end else if (maint_access) begin
      table_we    = command.rid_write;
      table_addr  = command.index;
      table_wdata = command.data;
    end else begin
      table_we    = 1'b0;
      table_addr  = lookup_index;
      table_wdata = command.data;
    end
  end

  assign table_ce   = bist_active || (!front_hold && table_request);
  assign table_read = !bist_active && !front_hold && (lookup_read || (command_maint && command.rid_read));

  acs_sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // ---- read tracking -------------------------------------------------

  // Read data are on the macro output for one cycle only. If stage 3 is
  // held in that cycle they go to the spare entry, which stage 4 takes
  // first when the hold ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      read_pending <= table_read;
      spare_valid  <= front_hold && (spare_valid || read_pending);
    end
  end

  acs_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (reset || (front_hold && read_pending)),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= table_rdata;
  end

  // ---- BIST compare --------------------------------------------------

  // bist_fail rises in the third cycle after the cycle in which the top drives the read
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_compare <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      bist_compare <= bist_active && !bist_write;
      bist_fail    <= bist_compare && (table_rdata != {WORD_BITS{bist_expected}});
    end
  end

  always_ff @(posedge clk) begin
    bist_expected <= bist_background;
  end

  // ---- RID read register ---------------------------------------------

  acs_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (reset || !front_hold),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (reset) begin
      stage4_valid             <= 1'b0;
      stage4_rid_read          <= 1'b0;
      stage4_maint             <= 1'b0;
      stage4_maint_rid_read    <= 1'b0;
      stage4_maint_status_read <= 1'b0;
    end else begin
      stage4_valid             <= in_valid;
      stage4_rid_read          <= in_rid_read;
      stage4_maint             <= in_maint;
      stage4_maint_rid_read    <= in_maint_rid_read;
      stage4_maint_status_read <= in_maint_status_read;
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_slot        <= in_slot;
    stage4_fields      <= in_fields;
    stage4_reason      <= in_reason;
    stage4_bus_outside <= in_bus_outside;
    if (in_maint_status_read) begin
      stage4_word <= status_word;
    end else if (spare_valid) begin
      stage4_word <= spare_word;
    end else begin
      stage4_word <= table_rdata;
    end
  end

  // ---- RID entry register --------------------------------------------

  acs_secded_dec u_rid_decode (
    .word          (stage4_word),
    .data          (rid_data),
    .corrected     (rid_corrected),
    .uncorrectable (rid_uncorrectable)
  );

  acs_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (reset || !front_hold),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (reset) begin
      out_valid    <= 1'b0;
      out_rid_read <= 1'b0;
      out_maint    <= 1'b0;
    end else begin
      out_valid    <= stage4_valid;
      out_rid_read <= stage4_rid_read;
      out_maint    <= stage4_maint;
    end
  end

  always_ff @(posedge stage5_clk) begin
    out_slot          <= stage4_slot;
    out_fields        <= stage4_fields;
    out_reason        <= stage4_reason;
    out_bus_outside   <= stage4_bus_outside;
    out_entry         <= rid_data;
    stage5_corrected  <= rid_corrected;
    out_uncorrectable <= rid_uncorrectable;
  end

  // ---- bank split of base and PASID ----------------------------------

  // With a bank count that is not a power of two, stage 6 adds the
  // quotient and remainder pairs of the base as stored and of an offset,
  // which is the PASID plus the change that the correction makes to the
  // base. The PASID is divided in stage 4, which has no other logic. The
  // stored base is divided beside the syndrome tree, and the flipped
  // bit's pair goes into the offset, so that the divider never waits for
  // the correction.
  if (NUM_BANKS != (1 << BANK_BITS)) begin : g_bank_split
    bank_split_t                  stage4_pasid_split;
    logic                         stage4_pasid_outside;
    logic [DATA_BITS-1:0]         stored_data;
    logic [CONTEXT_BASE_BITS-1:0] stored_base;
    logic [CONTEXT_BASE_BITS-1:0] corrected_base;
    logic [CONTEXT_BASE_BITS-1:0] flipped;
    logic                         flip_down;
    bank_split_t                  flip_split;
    logic [BANK_BITS-1:0]         flip_remainder;
    logic [ROW_BITS-1:0]          flip_quotient;
    logic [BANK_BITS:0]           offset_remainder;
    logic                         offset_carry;
    bank_split_t                  offset_split;
    logic [CONTEXT_BASE_BITS:0]   low_sum;

    always_ff @(posedge stage4_clk) begin
      stage4_pasid_split   <= bank_split(in_fields.pasid[CONTEXT_BASE_BITS-1:0]);
      stage4_pasid_outside <= in_fields.pasid >= PASID_BITS'(CONTEXT_ENTRIES);
    end

    assign stored_data    = secded_data(stage4_word);
    assign stored_base    = stored_data[RID_BASE_LSB +: CONTEXT_BASE_BITS];
    assign corrected_base = rid_data[RID_BASE_LSB +: CONTEXT_BASE_BITS];

    // ---- correction term ---------------------------------------------

    // flipped has one bit set at most
    assign flipped   = corrected_base ^ stored_base;
    assign flip_down = |(flipped & stored_base);

    always_comb begin
      flip_split = '0;
      for (int j = 0; j < CONTEXT_BASE_BITS; j++) begin
        flip_split = flip_split | ({$bits(bank_split_t){flipped[j]}} & bank_split(CONTEXT_BASE_BITS'(1) << j));
      end
    end

    // Taking off (q, r) is adding (-q - 1, NUM_BANKS - r), which keeps
    // the remainder sum positive.
    assign flip_remainder = flip_down ? BANK_BITS'(NUM_BANKS) - flip_split.remainder : flip_split.remainder;
    assign flip_quotient  = flip_down ? ~flip_split.quotient : flip_split.quotient;

    // ---- offset ------------------------------------------------------

    assign offset_remainder       = stage4_pasid_split.remainder + flip_remainder;
    assign offset_carry           = offset_remainder >= (BANK_BITS+1)'(NUM_BANKS);
    assign offset_split.remainder = BANK_BITS'(offset_remainder - (offset_carry ? (BANK_BITS+1)'(NUM_BANKS) : '0));
    assign offset_split.quotient  = stage4_pasid_split.quotient + flip_quotient + ROW_BITS'(offset_carry);

    // ---- context range -----------------------------------------------

    // The quotients wrap at 256, so the range is taken from the corrected
    // base and the PASID themselves.
    assign low_sum = corrected_base + stage4_fields.pasid[CONTEXT_BASE_BITS-1:0];

    always_ff @(posedge stage5_clk) begin
      out_stored_split    <= bank_split(stored_base);
      out_offset_split    <= offset_split;
      out_context_outside <= stage4_pasid_outside || (low_sum >= (CONTEXT_BASE_BITS+1)'(CONTEXT_ENTRIES));
    end
  end else begin : g_no_split
    assign out_stored_split    = '0;
    assign out_offset_split    = '0;
    assign out_context_outside = 1'b0;
  end

  // ---- maintenance response ------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_rsp_valid <= 1'b0;
    end else begin
      maint_rsp_valid <= !front_hold && (stage4_maint_rid_read || stage4_maint_status_read);
    end
  end

  assign maint_rsp_data   = {{(WORD_BITS-DATA_BITS){1'b0}}, out_entry};
  assign maint_rsp_status = {out_uncorrectable, stage5_corrected};

endmodule
