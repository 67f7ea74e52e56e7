// ------------------------------------------------------------------
// acs_lane.sv   Lane partition of the access-check stage
// ------------------------------------------------------------------

module acs_lane
  import acs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- header in -----------------------------------------------------
  input  logic                     hdr_in_valid,
  input  logic [SLOT_BITS-1:0]     hdr_in_slot,

  // ---- header out ----------------------------------------------------
  output logic                     hdr_out_valid,
  output logic [SLOT_BITS-1:0]     hdr_out_slot,
  output logic [1:0]               hdr_out_action,
  output logic [PORT_BITS-1:0]     hdr_out_egress,
  output logic [3:0]               hdr_out_reason,
  input  logic                     hdr_out_ready,

  // ---- bank request and response -------------------------------------
  output logic                     bank_req_valid,
  output logic                     bank_req_read,
  output logic [CTX_ADDR_BITS-1:0] bank_req_addr,
  output logic                     bank_req_maint,
  input  logic                     bank_rsp_valid,
  input  logic [WORD_BITS-1:0]     bank_rsp_data,

  // ---- holds ---------------------------------------------------------
  input  logic                     front_hold,
  input  logic                     back_hold,

  // ---- maintenance ---------------------------------------------------
  input  logic                     maint_valid,
  input  logic [1:0]               maint_op,
  input  logic [1:0]               maint_target,
  input  logic [7:0]               maint_index,
  input  logic [WORD_BITS-1:0]     maint_data,
  output logic                     maint_rsp_valid,
  output logic [WORD_BITS-1:0]     maint_rsp_data,
  output logic [1:0]               maint_rsp_status,

  // ---- port registers ------------------------------------------------
  input  logic [ID_BITS-1:0]       cfg_rid_base,
  input  logic [7:0]               cfg_secondary_bus,
  input  logic [7:0]               cfg_subordinate_bus,
  input  logic [3:0]               cfg_own_port,
  input  logic [3:0]               cfg_upstream_port,

  // ---- memory BIST ---------------------------------------------------
  input  logic                     bist_en,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  output logic                     bist_fail,

  // ---- scan ----------------------------------------------------------
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic                     scan_en,
  input  logic                     scan_mode
);

  logic                 reset_chain;

  logic [ID_BITS-1:0]   rid_base;
  logic [ID_BITS:0]     rid_last;
  logic [7:0]           secondary_bus;
  logic [7:0]           subordinate_bus;
  logic [3:0]           own_port;
  logic [3:0]           upstream_port;

  maint_request_t       maint_request;

  logic                 stage1_valid;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic                 stage1_maint;
  maint_request_t       stage1_request;

  logic                 stage2_valid;
  logic [SLOT_BITS-1:0] stage2_slot;
  decode_fields_t       stage2_fields;
  logic [ID_BITS-1:0]   stage2_lookup_id;
  logic                 stage2_maint;
  maint_command_t       stage2_command;

  logic                 lookup_read;
  logic [7:0]           lookup_index;
  logic [WORD_BITS-1:0] status_word;

  logic                 stage3_valid;
  logic [SLOT_BITS-1:0] stage3_slot;
  decode_fields_t       stage3_fields;
  logic [3:0]           stage3_reason;
  logic                 stage3_bus_outside;
  logic                 stage3_rid_read;
  logic                 stage3_maint;
  logic                 stage3_maint_rid_read;
  logic                 stage3_maint_status_read;

  logic                 stage5_valid;
  logic [SLOT_BITS-1:0] stage5_slot;
  decode_fields_t       stage5_fields;
  logic [3:0]           stage5_reason;
  logic                 stage5_bus_outside;
  logic                 stage5_rid_read;
  logic [DATA_BITS-1:0] stage5_entry;
  logic                 stage5_uncorrectable;
  logic                 stage5_maint;
  bank_split_t          stage5_stored_split;
  bank_split_t          stage5_offset_split;
  logic                 stage5_context_outside;

  logic [SLOT_BITS-1:0] stage6_slot;
  check_fields_t        stage6_fields;

  logic                 stage10_valid;
  logic [DATA_BITS-1:0] stage10_entry;
  logic                 stage10_uncorrectable;
  logic [SLOT_BITS-1:0] head_slot;
  check_fields_t        head_fields;

  logic                 stage11_valid;
  logic [SLOT_BITS-1:0] stage11_slot;
  logic [1:0]           stage11_action;
  logic [PORT_BITS-1:0] stage11_egress;
  logic [3:0]           stage11_reason;

  // ---- reset chain ---------------------------------------------------

  always_ff @(posedge clk) begin
    reset_chain <= !rst_n;
  end

  // ---- port registers ------------------------------------------------

  always_ff @(posedge clk) begin
    rid_base        <= cfg_rid_base;
    secondary_bus   <= cfg_secondary_bus;
    subordinate_bus <= cfg_subordinate_bus;
    own_port        <= cfg_own_port;
    upstream_port   <= cfg_upstream_port;
  end

  // Last ID of the table. It follows rid_base one cycle later, which is
  // safe because the port registers change only with no header in flight.
  always_ff @(posedge clk) begin
    rid_last <= {1'b0, rid_base} + (ID_BITS+1)'(255);
  end

  // ---- stage 1: ingress ----------------------------------------------

  assign maint_request.op     = maint_op;
  assign maint_request.target = maint_target;
  assign maint_request.index  = maint_index;
  assign maint_request.data   = maint_data;

  lane_ingress u_ingress (
    .clk         (clk),
    .reset       (reset_chain),
    .scan_en     (scan_en),
    .front_hold  (front_hold),
    .in_valid    (hdr_in_valid),
    .in_slot     (hdr_in_slot),
    .in_maint    (maint_valid),
    .in_request  (maint_request),
    .out_valid   (stage1_valid),
    .out_slot    (stage1_slot),
    .out_maint   (stage1_maint),
    .out_request (stage1_request)
  );

  // ---- stage 2: decode -----------------------------------------------

  lane_decode u_decode (
    .clk           (clk),
    .reset         (reset_chain),
    .scan_en       (scan_en),
    .front_hold    (front_hold),
    .in_valid      (stage1_valid),
    .in_slot       (stage1_slot),
    .in_maint      (stage1_maint),
    .in_request    (stage1_request),
    .out_valid     (stage2_valid),
    .out_slot      (stage2_slot),
    .out_fields    (stage2_fields),
    .out_lookup_id (stage2_lookup_id),
    .out_maint     (stage2_maint),
    .out_command   (stage2_command)
  );

  // ---- stage 3: RID index and maintenance ----------------------------

  lane_rid_check u_rid_check (
    .clk                   (clk),
    .reset                 (reset_chain),
    .scan_en               (scan_en),
    .front_hold            (front_hold),
    .rid_base              (rid_base),
    .rid_last              (rid_last),
    .secondary_bus         (secondary_bus),
    .subordinate_bus       (subordinate_bus),
    .in_valid              (stage2_valid),
    .in_slot               (stage2_slot),
    .in_fields             (stage2_fields),
    .in_lookup_id          (stage2_lookup_id),
    .in_maint              (stage2_maint),
    .in_command            (stage2_command),
    .lookup_read           (lookup_read),
    .lookup_index          (lookup_index),
    .out_valid             (stage3_valid),
    .out_slot              (stage3_slot),
    .out_fields            (stage3_fields),
    .out_reason            (stage3_reason),
    .out_bus_outside       (stage3_bus_outside),
    .out_rid_read          (stage3_rid_read),
    .out_maint             (stage3_maint),
    .out_maint_rid_read    (stage3_maint_rid_read),
    .out_maint_status_read (stage3_maint_status_read)
  );

  lane_status u_status (
    .clk           (clk),
    .reset         (reset_chain),
    .scan_en       (scan_en),
    .front_hold    (front_hold),
    .port_valid    (hdr_out_valid),
    .port_action   (hdr_out_action),
    .port_reason   (hdr_out_reason),
    .port_slot     (hdr_out_slot),
    .port_ready    (hdr_out_ready),
    .command_maint (stage2_maint),
    .command       (stage2_command),
    .read_word     (status_word)
  );

  // ---- stages 4 and 5: RID table -------------------------------------

  lane_rid_table u_rid_table (
    .clk                  (clk),
    .reset                (reset_chain),
    .scan_en              (scan_en),
    .front_hold           (front_hold),
    .bist_en              (bist_en),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_fail            (bist_fail),
    .lookup_read          (lookup_read),
    .lookup_index         (lookup_index),
    .command_maint        (stage2_maint),
    .command              (stage2_command),
    .status_word          (status_word),
    .in_valid             (stage3_valid),
    .in_slot              (stage3_slot),
    .in_fields            (stage3_fields),
    .in_reason            (stage3_reason),
    .in_bus_outside       (stage3_bus_outside),
    .in_rid_read          (stage3_rid_read),
    .in_maint             (stage3_maint),
    .in_maint_rid_read    (stage3_maint_rid_read),
    .in_maint_status_read (stage3_maint_status_read),
    .out_valid            (stage5_valid),
    .out_slot             (stage5_slot),
    .out_fields           (stage5_fields),
    .out_reason           (stage5_reason),
    .out_bus_outside      (stage5_bus_outside),
    .out_rid_read         (stage5_rid_read),
    .out_entry            (stage5_entry),
    .out_uncorrectable    (stage5_uncorrectable),
    .out_maint            (stage5_maint),
    .out_stored_split     (stage5_stored_split),
    .out_offset_split     (stage5_offset_split),
    .out_context_outside  (stage5_context_outside),
    .maint_rsp_valid      (maint_rsp_valid),
    .maint_rsp_data       (maint_rsp_data),
    .maint_rsp_status     (maint_rsp_status)
  );

  // ---- stage 6: bank request -----------------------------------------

  lane_pasid_check u_pasid_check (
    .clk                (clk),
    .reset              (reset_chain),
    .scan_en            (scan_en),
    .front_hold         (front_hold),
    .in_valid           (stage5_valid),
    .in_slot            (stage5_slot),
    .in_fields          (stage5_fields),
    .in_reason          (stage5_reason),
    .in_bus_outside     (stage5_bus_outside),
    .in_rid_read        (stage5_rid_read),
    .in_entry           (stage5_entry),
    .in_uncorrectable   (stage5_uncorrectable),
    .in_maint           (stage5_maint),
    .in_stored_split    (stage5_stored_split),
    .in_offset_split    (stage5_offset_split),
    .in_context_outside (stage5_context_outside),
    .out_valid          (bank_req_valid),
    .out_slot           (stage6_slot),
    .out_fields         (stage6_fields),
    .bank_req_read      (bank_req_read),
    .bank_req_addr      (bank_req_addr),
    .bank_req_maint     (bank_req_maint)
  );

  // ---- payload queue and stages 9 and 10 -----------------------------

  lane_payload u_payload (
    .clk               (clk),
    .reset             (reset_chain),
    .scan_en           (scan_en),
    .front_hold        (front_hold),
    .back_hold         (back_hold),
    .in_valid          (bank_req_valid),
    .in_slot           (stage6_slot),
    .in_fields         (stage6_fields),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .out_valid         (stage10_valid),
    .out_entry         (stage10_entry),
    .out_uncorrectable (stage10_uncorrectable),
    .head_slot         (head_slot),
    .head_fields       (head_fields)
  );

  // ---- stage 11: decision --------------------------------------------

  lane_access_check u_access_check (
    .clk              (clk),
    .reset            (reset_chain),
    .scan_en          (scan_en),
    .back_hold        (back_hold),
    .own_port         (own_port),
    .upstream_port    (upstream_port),
    .in_valid         (stage10_valid),
    .in_slot          (head_slot),
    .in_fields        (head_fields),
    .in_entry         (stage10_entry),
    .in_uncorrectable (stage10_uncorrectable),
    .out_valid        (stage11_valid),
    .out_slot         (stage11_slot),
    .out_action       (stage11_action),
    .out_egress       (stage11_egress),
    .out_reason       (stage11_reason)
  );

  // ---- stage 12: egress ----------------------------------------------

  lane_egress u_egress (
    .clk            (clk),
    .reset          (reset_chain),
    .scan_en        (scan_en),
    .back_hold      (back_hold),
    .in_valid       (stage11_valid),
    .in_slot        (stage11_slot),
    .in_action      (stage11_action),
    .in_egress      (stage11_egress),
    .in_reason      (stage11_reason),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_slot   (hdr_out_slot),
    .hdr_out_action (hdr_out_action),
    .hdr_out_egress (hdr_out_egress),
    .hdr_out_reason (hdr_out_reason)
  );

  // ---- scan ----------------------------------------------------------

  assign scan_out = '0;

endmodule
