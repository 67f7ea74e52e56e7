// ------------------------------------------------------------------
// lane_rid_check.sv   RID index, range and bus checks
// ------------------------------------------------------------------

module lane_rid_check
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 front_hold,

  input  logic [ID_BITS-1:0]   rid_base,
  input  logic [ID_BITS:0]     rid_last,
  input  logic [7:0]           secondary_bus,
  input  logic [7:0]           subordinate_bus,

  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  decode_fields_t       in_fields,
  input  logic [ID_BITS-1:0]   in_lookup_id,
  input  logic                 in_maint,
  input  maint_command_t       in_command,

  output logic                 lookup_read,
  output logic [7:0]           lookup_index,

  output logic                 out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output decode_fields_t       out_fields,
  output logic [3:0]           out_reason,
  output logic                 out_bus_outside,
  output logic                 out_rid_read,
  output logic                 out_maint,
  output logic                 out_maint_rid_read,
  output logic                 out_maint_status_read
);

  logic             lookup;
  logic             in_range;
  logic [7:0]       bus;
  logic             bus_outside;
  logic             stage_clk;

  // ---- RID index -----------------------------------------------------

  assign lookup = in_valid && ((in_fields.request_class != CLS_OTHER) || in_fields.completion);

  // The range is taken from two compares against the first and last ID
  // of the table, which are shorter than the 17-bit difference.
  assign in_range = (in_lookup_id >= rid_base) && ({1'b0, in_lookup_id} <= rid_last);

  assign lookup_read  = lookup && in_range;
  assign lookup_index = in_lookup_id[7:0] - rid_base[7:0];

  // ---- bus range -----------------------------------------------------

  assign bus         = in_lookup_id[ID_BITS-1:8];
  assign bus_outside = (bus < secondary_bus) || (bus > subordinate_bus);

  // ---- RID address register ------------------------------------------

  acs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reset || !front_hold),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid             <= 1'b0;
      out_rid_read          <= 1'b0;
      out_maint             <= 1'b0;
      out_maint_rid_read    <= 1'b0;
      out_maint_status_read <= 1'b0;
    end else begin
      out_valid             <= in_valid;
      out_rid_read          <= lookup_read;
      out_maint             <= in_maint;
      out_maint_rid_read    <= in_maint && in_command.rid_read;
      out_maint_status_read <= in_maint && in_command.status_read;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_slot        <= in_slot;
    out_fields      <= in_fields;
    out_reason      <= (lookup && !in_range) ? RSN_RID_RANGE : RSN_NONE;
    out_bus_outside <= bus_outside;
  end

endmodule
