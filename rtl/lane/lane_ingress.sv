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

  // ---- skid checks ---------------------------------------------------

  // reset_run and checks_on serve the assertions alone. The checks are
  // armed by a reset held for its minimum of 8 cycles and disarmed by
  // scan shift, which fills the top's registers with test data. Random or
  // shifted values in the top's reset synchronizer and pipeline can assert
  // the lane's reset for up to 7 cycles (two synchronizer stages, four
  // pipeline stages and reset_chain) without resetting the top. The flags
  // are two-state with an initial value, so that a random or all-ones
  // start of a simulation cannot arm the checks.
  localparam int RESET_CYCLES = 8;

  bit [3:0] reset_run = '0;
  bit       checks_on = 1'b0;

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

  always_ff @(posedge clk) begin
    if (checks_on && !reset && !scan_en) begin
      skid_overrun: assert (!(front_hold && skid_full && (in_valid || in_maint)))
        else $error("ingress input while front_hold holds a full skid");
      slot_clash: assert (!(in_valid && in_maint))
        else $error("header and maintenance slot in the same cycle");
    end
  end

endmodule
