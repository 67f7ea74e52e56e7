// ------------------------------------------------------------------
// acs_top.sv   Fornacite-ACS top level
// ------------------------------------------------------------------

module acs_top
  import acs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tck,
  input  logic                           trst_n,

  input  logic [NUM_LANES-1:0]           in_valid,
  output logic                           in_ready,
  input  logic [NUM_LANES*SLOT_BITS-1:0] in_slot,

  output logic [NUM_LANES-1:0]           out_valid,
  input  logic                           out_ready,
  output logic [NUM_LANES*SLOT_BITS-1:0] out_slot,
  output logic [NUM_LANES*2-1:0]         out_action,
  output logic [NUM_LANES*PORT_BITS-1:0] out_egress,
  output logic [NUM_LANES*4-1:0]         out_reason,

  input  logic                           cfg_req_valid,
  output logic                           cfg_req_ready,
  input  logic [WORD_BITS-1:0]           cfg_req_data,
  output logic                           cfg_rsp_valid,
  input  logic                           cfg_rsp_ready,
  output logic [WORD_BITS-1:0]           cfg_rsp_data,

  input  logic                           tap_tms,
  input  logic                           tap_tdi,
  output logic                           tap_tdo,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                    scan_out,
  input  logic                           scan_en,
  input  logic                           scan_mode
);

  // ---- resets ----------------------------------------------------------

  logic [NUM_LANES-1:0]                    lane_rst_n;
  logic                                    top_rst_n;
  logic                                    port_enable;
  logic                                    port_enable_south;
  logic                                    port_enable_east;
  logic                                    in_ready_core;
  logic                                    cfg_req_ready_core;
  logic                                    cfg_rsp_valid_core;

  // ---- lane ports ------------------------------------------------------

  logic [NUM_LANES-1:0]                    hdr_in_valid;
  logic [NUM_LANES-1:0]                    lane_out_valid;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]     lane_out_slot;
  logic [NUM_LANES-1:0][1:0]               lane_out_action;
  logic [NUM_LANES-1:0][PORT_BITS-1:0]     lane_out_egress;
  logic [NUM_LANES-1:0][3:0]               lane_out_reason;
  logic                                    hdr_out_ready;
  logic [NUM_LANES-1:0]                    bank_req_valid;
  logic [NUM_LANES-1:0]                    bank_req_read;
  logic [NUM_LANES-1:0][CTX_ADDR_BITS-1:0] bank_req_addr;
  logic [NUM_LANES-1:0]                    bank_req_maint;
  logic [NUM_LANES-1:0]                    bank_rsp_valid;
  logic [NUM_LANES-1:0][WORD_BITS-1:0]     bank_rsp_data;
  logic                                    front_hold;
  logic                                    back_hold;
  logic                                    maint_valid;
  logic [1:0]                              maint_op;
  logic [NUM_LANES-1:0][1:0]               maint_target;
  logic [7:0]                              maint_index;
  logic [WORD_BITS-1:0]                    maint_data;
  logic [NUM_LANES-1:0]                    maint_rsp_valid;
  logic [NUM_LANES-1:0][WORD_BITS-1:0]     maint_rsp_data;
  logic [NUM_LANES-1:0][1:0]               maint_rsp_status;

  // ---- port registers --------------------------------------------------

  logic [15:0]                             rid_base;
  logic [7:0]                              secondary_bus;
  logic [7:0]                              subordinate_bus;
  logic [3:0]                              own_port;
  logic [3:0]                              upstream_port;

  // ---- bank side -------------------------------------------------------

  logic                                    skid_full_next;
  logic [NUM_BANKS-1:0]                    bank_read;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]      bank_row;
  logic                                    maint_fire;
  logic                                    group_done;
  logic [NUM_LANES-1:0]                    group_lanes;
  logic [NUM_LANES-1:0]                    lane_served;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]     lane_bank;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0]     bank_rdata;
  logic [NUM_BANKS-1:0]                    bank_maint_enable;
  logic                                    maint_bank_read;
  logic                                    maint_word_valid;
  logic [WORD_BITS-1:0]                    maint_word;

  // ---- configuration ---------------------------------------------------

  logic                                    cfg_quiet;
  logic                                    port_drain;
  logic                                    east_empty;
  logic                                    front_empty;
  logic                                    maint_request;
  logic [NUM_BANKS-1:0]                    context_select;
  logic                                    context_write;
  logic [ROW_BITS-1:0]                     context_row;

  // ---- initialization and test -----------------------------------------

  logic                                    init_start;
  logic                                    init_busy;
  logic                                    init_done;
  logic                                    init_enable;
  logic [ROW_BITS-1:0]                     init_addr;
  logic                                    bist_busy;
  logic                                    bist_owns;
  logic                                    bist_enable;
  logic                                    bist_write;
  logic [ROW_BITS-1:0]                     bist_addr;
  logic                                    bist_data;
  logic                                    test_enable;
  logic                                    test_write;
  logic [ROW_BITS-1:0]                     test_addr;
  logic                                    test_data;
  logic                                    test_hold;
  logic                                    drained;
  logic [NUM_MACROS-1:0]                   macro_fail;
  logic                                    run_request;
  logic                                    status_done;
  logic                                    status_busy;
  logic [NUM_MACROS-1:0]                   status_fail;
  logic [NUM_MACROS-1:0][ROW_BITS-1:0]     status_address;

  // ---- reset -----------------------------------------------------------

  reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .lane_rst_n        (lane_rst_n),
    .top_rst_n         (top_rst_n),
    .port_enable       (port_enable),
    .port_enable_south (port_enable_south),
    .port_enable_east  (port_enable_east)
  );

  // ---- port handshakes in reset ------------------------------------------

  assign in_ready      = in_ready_core & port_enable;
  assign cfg_req_ready = cfg_req_ready_core & port_enable_south;
  assign cfg_rsp_valid = cfg_rsp_valid_core & port_enable_south;

  // ---- lanes -----------------------------------------------------------

  assign hdr_in_valid = in_valid & {NUM_LANES{in_ready}};

  /* verilator lint_off PINCONNECTEMPTY */
  acs_lane u_lane0 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[0]),
    .hdr_in_valid        (hdr_in_valid[0]),
    .hdr_in_slot         (in_slot[0*SLOT_BITS +: SLOT_BITS]),
    .hdr_out_valid       (lane_out_valid[0]),
    .hdr_out_slot        (lane_out_slot[0]),
    .hdr_out_action      (lane_out_action[0]),
    .hdr_out_egress      (lane_out_egress[0]),
    .hdr_out_reason      (lane_out_reason[0]),
    .hdr_out_ready       (hdr_out_ready),
    .bank_req_valid      (bank_req_valid[0]),
    .bank_req_read       (bank_req_read[0]),
    .bank_req_addr       (bank_req_addr[0]),
    .bank_req_maint      (bank_req_maint[0]),
    .bank_rsp_valid      (bank_rsp_valid[0]),
    .bank_rsp_data       (bank_rsp_data[0]),
    .front_hold          (front_hold),
    .back_hold           (back_hold),
    .maint_valid         (maint_valid),
    .maint_op            (maint_op),
    .maint_target        (maint_target[0]),
    .maint_index         (maint_index),
    .maint_data          (maint_data),
    .maint_rsp_valid     (maint_rsp_valid[0]),
    .maint_rsp_data      (maint_rsp_data[0]),
    .maint_rsp_status    (maint_rsp_status[0]),
    .bist_en             (test_enable),
    .bist_we             (test_write),
    .bist_addr           (test_addr),
    .bist_data           (test_data),
    .bist_fail           (macro_fail[0]),
    .scan_in             (4'b0000),
    .scan_out            (),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .cfg_rid_base        (rid_base),
    .cfg_secondary_bus   (secondary_bus),
    .cfg_subordinate_bus (subordinate_bus),
    .cfg_own_port        (own_port),
    .cfg_upstream_port   (upstream_port)
  );

  acs_lane u_lane1 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[1]),
    .hdr_in_valid        (hdr_in_valid[1]),
    .hdr_in_slot         (in_slot[1*SLOT_BITS +: SLOT_BITS]),
    .hdr_out_valid       (lane_out_valid[1]),
    .hdr_out_slot        (lane_out_slot[1]),
    .hdr_out_action      (lane_out_action[1]),
    .hdr_out_egress      (lane_out_egress[1]),
    .hdr_out_reason      (lane_out_reason[1]),
    .hdr_out_ready       (hdr_out_ready),
    .bank_req_valid      (bank_req_valid[1]),
    .bank_req_read       (bank_req_read[1]),
    .bank_req_addr       (bank_req_addr[1]),
    .bank_req_maint      (bank_req_maint[1]),
    .bank_rsp_valid      (bank_rsp_valid[1]),
    .bank_rsp_data       (bank_rsp_data[1]),
    .front_hold          (front_hold),
    .back_hold           (back_hold),
    .maint_valid         (maint_valid),
    .maint_op            (maint_op),
    .maint_target        (maint_target[1]),
    .maint_index         (maint_index),
    .maint_data          (maint_data),
    .maint_rsp_valid     (maint_rsp_valid[1]),
    .maint_rsp_data      (maint_rsp_data[1]),
    .maint_rsp_status    (maint_rsp_status[1]),
    .bist_en             (test_enable),
    .bist_we             (test_write),
    .bist_addr           (test_addr),
    .bist_data           (test_data),
    .bist_fail           (macro_fail[1]),
    .scan_in             (4'b0000),
    .scan_out            (),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .cfg_rid_base        (rid_base),
    .cfg_secondary_bus   (secondary_bus),
    .cfg_subordinate_bus (subordinate_bus),
    .cfg_own_port        (own_port),
    .cfg_upstream_port   (upstream_port)
  );

  acs_lane u_lane2 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[2]),
    .hdr_in_valid        (hdr_in_valid[2]),
    .hdr_in_slot         (in_slot[2*SLOT_BITS +: SLOT_BITS]),
    .hdr_out_valid       (lane_out_valid[2]),
    .hdr_out_slot        (lane_out_slot[2]),
    .hdr_out_action      (lane_out_action[2]),
    .hdr_out_egress      (lane_out_egress[2]),
    .hdr_out_reason      (lane_out_reason[2]),
    .hdr_out_ready       (hdr_out_ready),
    .bank_req_valid      (bank_req_valid[2]),
    .bank_req_read       (bank_req_read[2]),
    .bank_req_addr       (bank_req_addr[2]),
    .bank_req_maint      (bank_req_maint[2]),
    .bank_rsp_valid      (bank_rsp_valid[2]),
    .bank_rsp_data       (bank_rsp_data[2]),
    .front_hold          (front_hold),
    .back_hold           (back_hold),
    .maint_valid         (maint_valid),
    .maint_op            (maint_op),
    .maint_target        (maint_target[2]),
    .maint_index         (maint_index),
    .maint_data          (maint_data),
    .maint_rsp_valid     (maint_rsp_valid[2]),
    .maint_rsp_data      (maint_rsp_data[2]),
    .maint_rsp_status    (maint_rsp_status[2]),
    .bist_en             (test_enable),
    .bist_we             (test_write),
    .bist_addr           (test_addr),
    .bist_data           (test_data),
    .bist_fail           (macro_fail[2]),
    .scan_in             (4'b0000),
    .scan_out            (),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .cfg_rid_base        (rid_base),
    .cfg_secondary_bus   (secondary_bus),
    .cfg_subordinate_bus (subordinate_bus),
    .cfg_own_port        (own_port),
    .cfg_upstream_port   (upstream_port)
  );

  acs_lane u_lane3 (
    .clk                 (clk),
    .rst_n               (lane_rst_n[3]),
    .hdr_in_valid        (hdr_in_valid[3]),
    .hdr_in_slot         (in_slot[3*SLOT_BITS +: SLOT_BITS]),
    .hdr_out_valid       (lane_out_valid[3]),
    .hdr_out_slot        (lane_out_slot[3]),
    .hdr_out_action      (lane_out_action[3]),
    .hdr_out_egress      (lane_out_egress[3]),
    .hdr_out_reason      (lane_out_reason[3]),
    .hdr_out_ready       (hdr_out_ready),
    .bank_req_valid      (bank_req_valid[3]),
    .bank_req_read       (bank_req_read[3]),
    .bank_req_addr       (bank_req_addr[3]),
    .bank_req_maint      (bank_req_maint[3]),
    .bank_rsp_valid      (bank_rsp_valid[3]),
    .bank_rsp_data       (bank_rsp_data[3]),
    .front_hold          (front_hold),
    .back_hold           (back_hold),
    .maint_valid         (maint_valid),
    .maint_op            (maint_op),
    .maint_target        (maint_target[3]),
    .maint_index         (maint_index),
    .maint_data          (maint_data),
    .maint_rsp_valid     (maint_rsp_valid[3]),
    .maint_rsp_data      (maint_rsp_data[3]),
    .maint_rsp_status    (maint_rsp_status[3]),
    .bist_en             (test_enable),
    .bist_we             (test_write),
    .bist_addr           (test_addr),
    .bist_data           (test_data),
    .bist_fail           (macro_fail[3]),
    .scan_in             (4'b0000),
    .scan_out            (),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .cfg_rid_base        (rid_base),
    .cfg_secondary_bus   (secondary_bus),
    .cfg_subordinate_bus (subordinate_bus),
    .cfg_own_port        (own_port),
    .cfg_upstream_port   (upstream_port)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_valid  = lane_out_valid & {NUM_LANES{port_enable_east}};
  assign out_slot   = lane_out_slot;
  assign out_action = lane_out_action;
  assign out_egress = lane_out_egress;
  assign out_reason = lane_out_reason;

  // ---- group control ---------------------------------------------------

  assign test_hold = init_busy | bist_owns;

  group_ctrl u_group_ctrl (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready_core),
    .out_valid      (lane_out_valid),
    .out_ready      (out_ready),
    .hdr_out_ready  (hdr_out_ready),
    .skid_full_next (skid_full_next),
    .group_done     (group_done),
    .init_done      (init_done),
    .test_hold      (test_hold),
    .bist_drain     (bist_busy),
    .port_drain     (port_drain),
    .maint_request  (maint_request),
    .maint_valid    (maint_valid),
    .front_hold     (front_hold),
    .back_hold      (back_hold),
    .east_empty     (east_empty),
    .front_empty    (front_empty)
  );

  // ---- bank grant ------------------------------------------------------

  bank_arbiter u_bank_arbiter (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .req_valid      (bank_req_valid),
    .req_read       (bank_req_read),
    .req_addr       (bank_req_addr),
    .req_maint      (bank_req_maint),
    .front_hold     (front_hold),
    .back_hold      (back_hold),
    .skid_full_next (skid_full_next),
    .bank_read      (bank_read),
    .bank_row       (bank_row),
    .maint_fire     (maint_fire),
    .group_done     (group_done),
    .group_lanes    (group_lanes),
    .lane_served    (lane_served),
    .lane_bank      (lane_bank)
  );

  // ---- banks -----------------------------------------------------------

  // A maintenance slot reaches a bank in the cycle it leaves the request
  // register, in place of a lane read.
  assign bank_maint_enable = context_select & {NUM_BANKS{maint_fire}};
  assign maint_bank_read   = maint_fire & |context_select & ~context_write;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : gen_bank
    bank_sram u_bank (
      .clk          (clk),
      .rst_n        (top_rst_n),
      .read_enable  (bank_read[k]),
      .read_row     (bank_row[k]),
      .maint_enable (bank_maint_enable[k]),
      .maint_write  (context_write),
      .maint_row    (context_row),
      .maint_wdata  (maint_data),
      .test_enable  (test_enable),
      .test_write   (test_write),
      .test_addr    (test_addr),
      .test_data    (test_data),
      .rdata        (bank_rdata[k]),
      .test_fail    (macro_fail[NUM_LANES+k])
    );
  end

  // ---- return ----------------------------------------------------------

  return_xbar u_return_xbar (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .back_hold        (back_hold),
    .lane_served      (lane_served),
    .lane_bank        (lane_bank),
    .group_done       (group_done),
    .group_lanes      (group_lanes),
    .maint_read       (maint_bank_read),
    .maint_bank       (context_select),
    .bank_rdata       (bank_rdata),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_data    (bank_rsp_data),
    .maint_word_valid (maint_word_valid),
    .maint_word       (maint_word)
  );

  // ---- configuration decoder -------------------------------------------

  cfg_decoder u_cfg_decoder (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready_core),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid_core),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .cfg_rsp_data    (cfg_rsp_data),
    .accept_enable   (init_done & ~bist_busy),
    .quiet           (cfg_quiet),
    .port_drain      (port_drain),
    .east_empty      (east_empty),
    .maint_request   (maint_request),
    .maint_inserted  (maint_valid),
    .maint_done      (maint_fire),
    .maint_op        (maint_op),
    .maint_target    (maint_target),
    .maint_index     (maint_index),
    .maint_data      (maint_data),
    .lane_rsp_valid  (maint_rsp_valid),
    .lane_rsp_data   (maint_rsp_data),
    .lane_rsp_status (maint_rsp_status),
    .context_select  (context_select),
    .context_write   (context_write),
    .context_row     (context_row),
    .bank_word_valid (maint_word_valid),
    .bank_word       (maint_word),
    .rid_base        (rid_base),
    .secondary_bus   (secondary_bus),
    .subordinate_bus (subordinate_bus),
    .own_port        (own_port),
    .upstream_port   (upstream_port)
  );

  // ---- table initialization --------------------------------------------

  table_init u_table_init (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .start     (init_start),
    .busy      (init_busy),
    .done      (init_done),
    .op_enable (init_enable),
    .op_addr   (init_addr)
  );

  // ---- memory BIST -----------------------------------------------------

  // BIST may start once nothing before the bank stage can still reach a
  // macro and no configuration request can insert another slot.
  assign drained = front_empty & cfg_quiet;

  mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .run_request    (run_request),
    .init_done      (init_done),
    .drained        (drained),
    .macro_fail     (macro_fail),
    .busy           (bist_busy),
    .owns_macros    (bist_owns),
    .finished       (init_start),
    .op_enable      (bist_enable),
    .op_write       (bist_write),
    .op_addr        (bist_addr),
    .op_data        (bist_data),
    .status_done    (status_done),
    .status_busy    (status_busy),
    .status_fail    (status_fail),
    .status_address (status_address)
  );

  // Fill and BIST never overlap. Both leave their operations in
  // registers, so the merge is one level of gates.
  assign test_enable = init_enable | bist_enable;
  assign test_write  = init_enable | bist_write;
  assign test_addr   = init_enable ? init_addr : bist_addr;
  assign test_data   = ~init_enable & bist_data;

  // ---- TAP -------------------------------------------------------------

  tap_ctrl u_tap_ctrl (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .run            (run_request),
    .status_done    (status_done),
    .status_busy    (status_busy),
    .status_fail    (status_fail),
    .status_address (status_address)
  );

  // ---- scan ------------------------------------------------------------

  // The chains are stitched after synthesis. Until then the outputs are
  // tied low and scan_in is not read.
  assign scan_out = '0;

endmodule
