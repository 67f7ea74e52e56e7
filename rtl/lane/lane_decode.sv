// ------------------------------------------------------------------
// lane_decode.sv   Header base, OHC-A and maintenance decode
// ------------------------------------------------------------------

module lane_decode
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 front_hold,

  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_maint,
  input  maint_request_t       in_request,

  output logic                 out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output decode_fields_t       out_fields,
  output logic [ID_BITS-1:0]   out_lookup_id,
  output logic                 out_maint,
  output maint_command_t       out_command
);

  logic [7:0]         header_type;
  header_kind_t       kind;
  logic               wide_address;
  logic               ohc_a;
  logic [OHC_A_PV:0]  ohc_a_word;
  decode_fields_t     fields;
  logic [ID_BITS-1:0] lookup_id;
  maint_command_t     command;
  logic               maint_write;
  logic               status_target;
  logic [31:0]        code_data;
  logic [31:0]        status_value;
  logic               stage_clk;
  logic               command_clk;

  // ---- header class --------------------------------------------------

  assign header_type  = in_slot[SLOT_TYPE_LSB +: 8];
  assign kind         = header_kind(header_type);
  assign wide_address = header_type[TYPE_WIDE_ADDRESS];

  assign fields.request_class = kind.request_class;
  assign fields.completion    = kind.completion;

  // ---- lookup ID and address type -----------------------------------

  assign lookup_id = kind.completion ? in_slot[SLOT_COMPLETER_LSB +: ID_BITS]
                                     : in_slot[SLOT_REQUESTER_LSB +: ID_BITS];

  assign fields.address_type = wide_address ? in_slot[SLOT_AT_WORD3_LSB +: 2]
                                            : in_slot[SLOT_AT_WORD2_LSB +: 2];

  // ---- OHC-A ---------------------------------------------------------

  assign ohc_a      = in_slot[SLOT_OHC_A];
  assign ohc_a_word = wide_address ? in_slot[SLOT_OHC_A_WORD4_LSB +: OHC_A_PV+1]
                                   : in_slot[SLOT_OHC_A_WORD3_LSB +: OHC_A_PV+1];

  assign fields.pasid_present = ohc_a && ohc_a_word[OHC_A_PV];
  // The PASID field reads 0 when no PASID is present, so the context
  // address needs no select of its own at stage 6.
  assign fields.pasid         = fields.pasid_present ? ohc_a_word[OHC_A_PASID_LSB +: PASID_BITS] : '0;
  assign fields.execute       = fields.pasid_present && ohc_a_word[OHC_A_ER];

  // ---- counter load value --------------------------------------------

  // A write arrives as a code word and a raw write as sent, so a counter
  // load takes the data bits of the one and the low bits of the other.
  assign code_data    = 32'(secded_data(in_request.data));
  assign status_value = (in_request.op == MOP_RAW_WRITE) ? in_request.data[31:0] : code_data;

  // ---- maintenance command -------------------------------------------

  assign maint_write   = (in_request.op == MOP_WRITE) || (in_request.op == MOP_RAW_WRITE);
  assign status_target = in_request.target == TGT_STATUS;

  assign command.rid_read     = (in_request.target == TGT_RID) && (in_request.op == MOP_READ);
  assign command.rid_write    = (in_request.target == TGT_RID) && maint_write;
  assign command.status_read  = status_target && (in_request.op == MOP_READ);
  assign command.status_write = status_target && maint_write;
  assign command.index        = in_request.index;
  assign command.data         = {in_request.data[WORD_BITS-1:32], status_target ? status_value : in_request.data[31:0]};

  // ---- decode register -----------------------------------------------

  acs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reset || !front_hold),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_maint <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_maint <= in_maint;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_slot      <= in_slot;
    out_fields    <= fields;
    out_lookup_id <= lookup_id;
  end

  // Every reader of the command also reads out_maint, so the command
  // loads only with a maintenance slot.
  acs_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (reset || (!front_hold && in_maint)),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    out_command <= command;
  end

endmodule
