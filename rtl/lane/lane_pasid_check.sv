// ------------------------------------------------------------------
// lane_pasid_check.sv   ACS, PASID and context address checks
// ------------------------------------------------------------------

module lane_pasid_check
  import acs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     front_hold,

  input  logic                     in_valid,
  input  logic [SLOT_BITS-1:0]     in_slot,
  input  decode_fields_t           in_fields,
  input  logic [3:0]               in_reason,
  input  logic                     in_bus_outside,
  input  logic                     in_rid_read,
  input  logic [DATA_BITS-1:0]     in_entry,
  input  logic                     in_uncorrectable,
  input  logic                     in_maint,
  input  bank_split_t              in_stored_split,
  input  bank_split_t              in_offset_split,
  input  logic                     in_context_outside,

  output logic                     out_valid,
  output logic [SLOT_BITS-1:0]     out_slot,
  output check_fields_t            out_fields,
  output logic                     bank_req_read,
  output logic [CTX_ADDR_BITS-1:0] bank_req_addr,
  output logic                     bank_req_maint
);

  localparam int SUM_BITS = PASID_BITS + 1;

  logic                         request;
  logic                         entry_valid;
  logic                         source_validation;
  logic                         translation_blocking;
  logic                         pasid_enable;
  logic [PASID_BITS-1:0]        pasid_limit;
  logic [CONTEXT_BASE_BITS-1:0] context_base;
  logic                         context_outside;
  logic [CTX_ADDR_BITS-1:0]     request_address;
  logic [3:0]                   reason;
  logic                         bank_read;
  check_fields_t                fields;
  logic                         stage_clk;

  // ---- RID entry fields ----------------------------------------------

  assign entry_valid          = in_entry[RID_VALID];
  assign source_validation    = in_entry[RID_SV];
  assign translation_blocking = in_entry[RID_TB];
  assign pasid_enable         = in_entry[RID_PASID_EN];
  assign pasid_limit          = in_entry[RID_LIMIT_LSB +: PASID_BITS];
  assign context_base         = in_entry[RID_BASE_LSB +: CONTEXT_BASE_BITS];

  // ---- context address -----------------------------------------------

  // The request carries {row, bank}. For a power-of-two bank count that
  // is the context address itself. Otherwise stage 5 has split the base
  // and the offset by NUM_BANKS and tested the range, and only the two
  // pairs are added here.
  if (NUM_BANKS == (1 << BANK_BITS)) begin : g_address
    logic [SUM_BITS-1:0] context_address;

    assign context_address = SUM_BITS'(context_base) + SUM_BITS'(in_fields.pasid);
    assign context_outside = (context_address >= SUM_BITS'(NUM_BANKS * 256));
    assign request_address = context_address[CTX_ADDR_BITS-1:0];
  end else begin : g_split_address
    logic [BANK_BITS:0]   remainder;
    logic                 carry;
    logic [ROW_BITS-1:0]  row;
    logic [BANK_BITS-1:0] bank;

    assign remainder = in_stored_split.remainder + in_offset_split.remainder;
    assign carry     = remainder >= (BANK_BITS+1)'(NUM_BANKS);
    assign bank      = BANK_BITS'(remainder - (carry ? (BANK_BITS+1)'(NUM_BANKS) : '0));
    assign row       = in_stored_split.quotient + in_offset_split.quotient + ROW_BITS'(carry);

    assign context_outside = in_context_outside;
    assign request_address = {row, bank};
  end

  // ---- checks in order -----------------------------------------------

  assign request = (in_fields.request_class != CLS_OTHER);

  always_comb begin
    reason = RSN_NONE;
    if (in_reason != RSN_NONE) begin
      reason = in_reason;
    end else if (request || in_fields.completion) begin
      if (in_uncorrectable) begin
        reason = RSN_RID_ECC;
      end else if (!entry_valid) begin
        reason = RSN_RID_INVALID;
      end else if (!request) begin
        reason = RSN_NONE;
      end else if (source_validation && in_bus_outside) begin
        reason = RSN_SOURCE_BUS;
      end else if (in_fields.address_type == 2'd3) begin
        reason = RSN_AT_RESERVED;
      end else if ((in_fields.address_type != 2'd0) && translation_blocking) begin
        reason = RSN_TRANSLATED;
      end else if (in_fields.pasid_present && !pasid_enable) begin
        reason = RSN_PASID_OFF;
      end else if (in_fields.pasid_present && (in_fields.pasid > pasid_limit)) begin
        reason = RSN_PASID_LIMIT;
      end else if (context_outside) begin
        reason = RSN_CONTEXT_RANGE;
      end
    end
  end

  assign bank_read = in_valid && request && (reason == RSN_NONE);

  // ---- fields for the decision ---------------------------------------

  assign fields.request_class       = in_fields.request_class;
  assign fields.completion          = in_fields.completion;
  assign fields.pasid_present       = in_fields.pasid_present;
  assign fields.execute             = in_fields.execute;
  assign fields.direct_translated   = (in_fields.address_type == 2'd2) && in_entry[RID_DT];
  assign fields.request_redirect    = in_entry[RID_RR];
  assign fields.completion_redirect = in_entry[RID_CR] && !in_slot[SLOT_RELAXED_ORDERING];
  assign fields.upstream_forward    = in_entry[RID_UF];
  assign fields.egress_control      = in_entry[RID_EC];
  assign fields.domain              = in_entry[RID_DOMAIN_LSB +: DOMAIN_BITS];
  assign fields.reason              = reason;

  // ---- bank request register -----------------------------------------

  acs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reset || !front_hold),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid      <= 1'b0;
      bank_req_read  <= 1'b0;
      bank_req_maint <= 1'b0;
    end else begin
      out_valid      <= in_valid;
      bank_req_read  <= bank_read;
      bank_req_maint <= in_maint;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_slot      <= in_slot;
    out_fields    <= fields;
    bank_req_addr <= in_rid_read ? request_address : '0;
  end

endmodule
