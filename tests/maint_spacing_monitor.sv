// ------------------------------------------------------------------
// maint_spacing_monitor.sv   Maintenance slot spacing at a lane input
// ------------------------------------------------------------------

module maint_spacing_monitor #(
  parameter int MIN_SPACING = 2
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       front_hold,
  input  logic       hdr_in_valid,
  input  logic       maint_valid,

  output logic       skid_full,
  output logic       slot,
  output logic [7:0] spacing,
  output logic       too_close
);

  logic       armed = 1'b0;
  logic       previous;
  logic       behind_skid;
  logic       skid_load;
  logic [7:0] loads;

  // ---- groups taken --------------------------------------------------

  // The lane takes a group in every cycle but a held one with a group
  // already waiting in its skid. A group taken while held waits in the
  // skid, and one taken as the hold ends queues behind the skid's group.
  assign skid_load   = front_hold ? !skid_full : skid_full;
  assign behind_skid = skid_full && !front_hold;
  assign slot        = armed && !reset && maint_valid && !(front_hold && skid_full);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_full <= 1'b0;
    end else if (skid_load) begin
      skid_full <= hdr_in_valid || maint_valid;
    end
  end

  // ---- stages since the last slot ------------------------------------

  // loads is one more than the stage 1 loads since the last slot's own
  // load, so it reads 1 while that slot waits in the skid and 2 once it
  // is in stage 1. It saturates, so a spacing of 254 reads as at least
  // that.
  assign spacing   = loads - 8'(!behind_skid);
  assign too_close = slot && previous && (spacing < 8'(MIN_SPACING));

  always_ff @(posedge clk) begin
    if (scan_en) begin
      armed <= 1'b0;
    end else if (reset) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !armed) begin
      previous <= 1'b0;
      loads    <= '0;
    end else if (slot) begin
      previous <= 1'b1;
      loads    <= 8'(!behind_skid) + 8'(!front_hold);
    end else if (!front_hold && loads != 8'hFF) begin
      loads <= loads + 1'b1;
    end
  end

`ifndef FORMAL

  // ---- report --------------------------------------------------------

  int slots    = 0;
  int smallest = -1;

  always_ff @(posedge clk) begin
    if (slot) begin
      slots <= slots + 1;
      if (previous && (smallest < 0 || int'(spacing) < smallest)) begin
        smallest <= int'(spacing);
      end
    end
    if (too_close) begin
      $error("maint-spacing: slot %0d at spacing %0d, below the rule's %0d stages", slots + 1, spacing, MIN_SPACING);
    end
  end

  final begin
    $display("maint-spacing: %m slots %0d smallest %s", slots,
             smallest < 0 ? "none" : $sformatf("%0d%s", smallest, smallest >= 254 ? "+" : ""));
  end

`endif

endmodule
