// ------------------------------------------------------------------
// lane_access_check.sv   Permission, domain and routing decision
// ------------------------------------------------------------------

module lane_access_check
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 back_hold,

  input  logic [3:0]           own_port,
  input  logic [3:0]           upstream_port,

  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  check_fields_t        in_fields,
  input  logic [DATA_BITS-1:0] in_entry,
  input  logic                 in_uncorrectable,

  output logic                 out_valid,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [1:0]           out_action,
  output logic [PORT_BITS-1:0] out_egress,
  output logic [3:0]           out_reason
);

  logic [3:0]             dest;
  logic                   request;
  logic                   dest_upstream;
  logic                   dest_own;
  logic [PORT_BITS-1:0]   dest_mask;
  logic [PORT_BITS-1:0]   upstream_mask;

  logic                   context_valid;
  logic [PASID_BITS-1:0]  host_pasid;
  logic                   read_allowed;
  logic                   write_allowed;
  logic                   execute_allowed;
  logic                   privileged;
  logic [PORT_BITS-1:0]   egress_mask;
  logic [DOMAIN_BITS-1:0] context_domain;

  logic                   reads;
  logic                   writes;
  logic                   permitted;
  logic                   egress_allowed;

  logic [1:0]             action;
  logic [3:0]             reason;
  logic [PORT_BITS-1:0]   egress;
  logic                   rewrite;
  logic [SLOT_BITS-1:0]   rewritten;
  logic                   stage_clk;
  logic                   data_clk;

  // ---- header and port -----------------------------------------------

  assign dest          = in_slot[SLOT_DEST_LSB +: 4];
  assign request       = (in_fields.request_class != CLS_OTHER);
  assign dest_upstream = (dest == upstream_port);
  assign dest_own      = (dest == own_port);
  assign dest_mask     = PORT_BITS'(1) << dest;
  assign upstream_mask = PORT_BITS'(1) << upstream_port;

  // ---- bank entry fields ---------------------------------------------

  assign context_valid   = in_entry[CTX_VALID];
  assign host_pasid      = in_entry[CTX_HOST_LSB +: PASID_BITS];
  assign read_allowed    = in_entry[CTX_READ];
  assign write_allowed   = in_entry[CTX_WRITE];
  assign execute_allowed = in_entry[CTX_EXECUTE];
  assign privileged      = in_entry[CTX_PRIVILEGED];
  assign egress_mask     = in_entry[CTX_EGRESS_LSB +: PORT_BITS];
  assign context_domain  = in_entry[CTX_DOMAIN_LSB +: DOMAIN_BITS];

  // ---- permission ----------------------------------------------------

  assign reads  = (in_fields.request_class == CLS_READ) || (in_fields.request_class == CLS_ATOMIC);
  assign writes = (in_fields.request_class == CLS_WRITE) || (in_fields.request_class == CLS_ATOMIC);

  assign permitted = !(reads && !read_allowed)
                  && !(writes && !write_allowed)
                  && !(in_fields.execute && !execute_allowed);

  assign egress_allowed = |(dest_mask & egress_mask);

  // ---- decision ------------------------------------------------------

  always_comb begin
    action = ACT_FORWARD;
    reason = RSN_NONE;
    if (in_fields.reason != RSN_NONE) begin
      action = ACT_BLOCK;
      reason = in_fields.reason;
    end else if (in_fields.completion) begin
      if (dest_upstream) begin
        action = ACT_FORWARD;
      end else if (dest_own) begin
        if (in_fields.upstream_forward) begin
          action = ACT_REDIRECT;
        end else begin
          action = ACT_BLOCK;
          reason = RSN_LOOPBACK;
        end
      end else if (in_fields.completion_redirect) begin
        action = ACT_REDIRECT;
      end
    end else if (request) begin
      if (in_uncorrectable) begin
        action = ACT_BLOCK;
        reason = RSN_CONTEXT_ECC;
      end else if (!context_valid) begin
        action = ACT_BLOCK;
        reason = RSN_CONTEXT_INVALID;
      end else if (context_domain != in_fields.domain) begin
        action = ACT_BLOCK;
        reason = RSN_DOMAIN;
      end else if (!permitted) begin
        action = ACT_BLOCK;
        reason = RSN_PERMISSION;
      end else if (dest_upstream) begin
        action = ACT_FORWARD;
      end else if (dest_own) begin
        if (in_fields.upstream_forward) begin
          action = ACT_REDIRECT;
        end else begin
          action = ACT_BLOCK;
          reason = RSN_LOOPBACK;
        end
      end else if (in_fields.direct_translated) begin
        action = ACT_FORWARD;
      end else if (in_fields.egress_control) begin
        if (egress_allowed) begin
          action = ACT_FORWARD;
        end else if (in_fields.request_redirect) begin
          action = ACT_REDIRECT;
        end else begin
          action = ACT_BLOCK;
          reason = RSN_EGRESS;
        end
      end else if (in_fields.request_redirect) begin
        action = ACT_REDIRECT;
      end
    end
  end

  always_comb begin
    case (action)
      ACT_FORWARD:  egress = dest_mask;
      ACT_REDIRECT: egress = upstream_mask;
      default:      egress = '0;
    endcase
  end

  // ---- rewrite -------------------------------------------------------

  assign rewrite = request
                && in_fields.pasid_present
                && ((action == ACT_REDIRECT) || ((action == ACT_FORWARD) && dest_upstream));

  lane_rewrite u_rewrite (
    .slot       (in_slot),
    .rewrite    (rewrite),
    .wide       (in_slot[SLOT_TYPE_LSB + TYPE_WIDE_ADDRESS]),
    .host_pasid (host_pasid),
    .privileged (privileged),
    .rewritten  (rewritten)
  );

  // ---- decision register ---------------------------------------------

  acs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reset || !back_hold),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_action <= in_valid ? action : ACT_NONE;
  end

  // The slot, egress and reason are read only with out_valid, so they
  // load with a header. out_action stays on the stage gate, so that it
  // turns to ACT_NONE when the stage empties.
  acs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset || (in_valid && !back_hold)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_slot   <= rewritten;
    out_egress <= egress;
    out_reason <= reason;
  end

endmodule
