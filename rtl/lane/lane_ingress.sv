// ------------------------------------------------------------------
// lane_ingress.sv   Ingress register with a one-group skid
// ------------------------------------------------------------------

module lane_ingress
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
  output logic                 out_maint,
  output maint_request_t       out_request
);

  logic                 skid_clk;
  logic                 skid_load;
  logic                 skid_valid;
  logic                 skid_maint;
  logic                 skid_full;
  logic [SLOT_BITS-1:0] skid_slot;
  maint_request_t       skid_request;
  logic                 stage_clk;

  // ---- skid entry ----------------------------------------------------

  // The skid loads in every held cycle while it is empty, to catch the
  // group taken in the first held cycle, and again as it drains, to
  // catch a group taken in that same cycle.
  assign skid_load = front_hold ? !skid_full : skid_full;
  assign skid_full = skid_valid || skid_maint;

  acs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (reset || skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_valid <= !reset && in_valid;
    skid_maint <= !reset && in_maint;
  end

  always_ff @(posedge skid_clk) begin
    skid_slot    <= in_slot;
    skid_request <= in_request;
  end

  // ---- ingress register ----------------------------------------------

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
      out_valid <= skid_full ? skid_valid : in_valid;
      out_maint <= skid_full ? skid_maint : in_maint;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_slot    <= skid_full ? skid_slot : in_slot;
    out_request <= skid_full ? skid_request : in_request;
  end

endmodule
