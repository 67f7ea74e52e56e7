// ------------------------------------------------------------------
// group_ctrl.sv   Ingress admission, holds and maintenance slots
// ------------------------------------------------------------------

module group_ctrl
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] in_valid,
  output logic                 in_ready,
  input  logic [NUM_LANES-1:0] out_valid,
  input  logic                 out_ready,
  output logic                 hdr_out_ready,
  input  logic                 skid_full_next,
  input  logic                 group_done,
  input  logic                 init_done,
  input  logic                 test_hold,
  input  logic                 bist_drain,
  input  logic                 port_drain,
  input  logic                 maint_request,
  output logic                 maint_valid,
  output logic                 front_hold,
  output logic                 back_hold,
  output logic                 east_empty,
  output logic                 front_empty
);

  localparam int COUNT_BITS = 5;

  logic                  group_taken;
  logic                  group_sent;
  logic                  taken;
  logic                  sent;
  logic                  granted;
  logic                  slot_open;
  logic                  group_open;
  logic                  maint_attempt;
  logic                  front_hold_next;
  logic [COUNT_BITS-1:0] east_count;
  logic [COUNT_BITS-1:0] front_count;

  // ---- east port -------------------------------------------------------

  // The one unregistered hold: the lanes' egress port registers load
  // from out_ready directly, so a refused group stays on the port.
  assign hdr_out_ready = out_ready | ~|out_valid;

  assign group_sent = |out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_hold <= 1'b0;
    end else begin
      back_hold <= |out_valid & ~out_ready;
    end
  end

  // ---- ingress admission -----------------------------------------------

  // in_ready follows the front hold one cycle late. The lanes' ingress
  // skid takes the single group that can arrive in the first held cycle.
  assign group_taken   = in_ready & |in_valid;
  assign slot_open     = init_done & ~test_hold & ~front_hold;
  assign group_open    = slot_open & ~bist_drain & ~port_drain;
  assign maint_attempt = slot_open & maint_request & ~maint_valid;

  assign front_hold_next = skid_full_next | test_hold;

  // A maintenance slot takes the place of one header group. It is only
  // launched into a cycle without a front hold, so it never waits in the
  // lanes' ingress skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready    <= 1'b0;
      maint_valid <= 1'b0;
      front_hold  <= 1'b0;
    end else begin
      in_ready    <= group_open & ~maint_attempt;
      maint_valid <= maint_attempt & ~front_hold_next;
      front_hold  <= front_hold_next;
    end
  end

  // ---- groups in flight ------------------------------------------------

  // east_count covers every group from ingress to the east port and
  // front_count every group or slot until its bank grant. Every event is
  // registered before it is counted, because the link pins and the grant
  // leave too little of the cycle for the adders. A late decrement only
  // delays the empty flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken       <= 1'b0;
      sent        <= 1'b0;
      granted     <= 1'b0;
      east_count  <= '0;
      front_count <= '0;
    end else begin
      taken       <= group_taken;
      sent        <= group_sent;
      granted     <= group_done;
      east_count  <= east_count + COUNT_BITS'(taken) - COUNT_BITS'(sent);
      front_count <= front_count + COUNT_BITS'(taken) + COUNT_BITS'(maint_valid) - COUNT_BITS'(granted);
    end
  end

  assign east_empty  = (east_count == '0) & ~taken & ~in_ready;
  assign front_empty = (front_count == '0) & ~taken & ~in_ready & ~maint_valid;

endmodule
