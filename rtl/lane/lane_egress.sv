// ------------------------------------------------------------------
// lane_egress.sv   East port register with a second entry
// ------------------------------------------------------------------

module lane_egress
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 back_hold,

  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic [1:0]           in_action,
  input  logic [PORT_BITS-1:0] in_egress,
  input  logic [3:0]           in_reason,

  input  logic                 hdr_out_ready,
  output logic                 hdr_out_valid,
  output logic [SLOT_BITS-1:0] hdr_out_slot,
  output logic [1:0]           hdr_out_action,
  output logic [PORT_BITS-1:0] hdr_out_egress,
  output logic [3:0]           hdr_out_reason
);

  logic                 second_clk;
  logic                 second_data_clk;
  logic                 second_valid;
  logic [SLOT_BITS-1:0] second_slot;
  logic [1:0]           second_action;
  logic [PORT_BITS-1:0] second_egress;
  logic [3:0]           second_reason;

  logic                 next_valid;
  logic [SLOT_BITS-1:0] next_slot;
  logic [1:0]           next_action;
  logic [PORT_BITS-1:0] next_egress;
  logic [3:0]           next_reason;
  logic                 port_clk;

  // ---- second entry --------------------------------------------------

  // The second entry copies every group that leaves the decision
  // register. back_hold rises only after the port register refused a
  // group, so while it is high the second entry holds the group that
  // moved up in that cycle, and it is read before the decision register.
  acs_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (reset || !back_hold),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= in_valid;
    end
  end

  // The data are read only with second_valid, so they load with a
  // header.
  acs_clock_gate u_second_data_gate (
    .clk         (clk),
    .enable      (reset || (in_valid && !back_hold)),
    .test_enable (scan_en),
    .gated_clk   (second_data_clk)
  );

  always_ff @(posedge second_data_clk) begin
    second_slot   <= in_slot;
    second_action <= in_action;
    second_egress <= in_egress;
    second_reason <= in_reason;
  end

  // ---- port register -------------------------------------------------

  always_comb begin
    if (back_hold) begin
      next_valid  = second_valid;
      next_slot   = second_slot;
      next_action = second_action;
      next_egress = second_egress;
      next_reason = second_reason;
    end else begin
      next_valid  = in_valid;
      next_slot   = in_slot;
      next_action = in_action;
      next_egress = in_egress;
      next_reason = in_reason;
    end
  end

  acs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (reset || hdr_out_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset || !next_valid) begin
      hdr_out_valid  <= 1'b0;
      hdr_out_slot   <= '0;
      hdr_out_action <= ACT_NONE;
      hdr_out_egress <= '0;
      hdr_out_reason <= RSN_NONE;
    end else begin
      hdr_out_valid  <= 1'b1;
      hdr_out_slot   <= next_slot;
      hdr_out_action <= next_action;
      hdr_out_egress <= next_egress;
      hdr_out_reason <= next_reason;
    end
  end

endmodule
