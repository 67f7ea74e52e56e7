// ------------------------------------------------------------------
// top_bist_twice_tb.sv   Back-to-back BIST runs at the top's ports
// ------------------------------------------------------------------

`timescale 1ns/1ps

module top_bist_twice_tb;

  import acs_model::*;
  import acs_tb_pkg::*;

  // ================================================================
  // Settings
  // ================================================================

  localparam int  RESET_ACTS   = 7;
  localparam int  RESET_MIN    = 8;
  localparam int  INIT_FIRST   = 262;
  localparam int  INIT_LAST    = 270;
  localparam int  BIST_CYCLES  = 2560;
  localparam int  INIT_CYCLES  = 256;
  localparam int  STATUS_BITS  = 2 + 9 * NUM_MACROS;
  localparam int  TAP_BITS     = 128 * ((STATUS_BITS + 127) / 128);
  localparam real TCK_HALF     = 10.0;
  localparam real TRST_MIN     = 20.0;
  localparam int  RUN_LIMIT    = 20000;
  localparam int  READY_LIMIT  = 300;
  localparam int  DRAIN_LIMIT  = 20000;
  localparam int  WATCHDOG     = 120000;
  localparam int  MAX_ERRORS   = 20;

  localparam logic [15:0] RID_BASE    = 16'h2400;
  localparam int          RIDS        = 8;
  localparam int          PASIDS      = 8;
  localparam int          CTX_STRIDE  = 16;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_CTRL   = 4'h8;
  localparam logic [3:0] IR_STATUS = 4'h9;

  string         test_name;
  int            seed;
  real           period_ns;
  real           drive_delay;
  random_source  rng;
  acs_scoreboard sb;
  int            error_count;
  int            cycle;

  // ================================================================
  // Design under test
  // ================================================================

  logic          clk;
  logic          rst_n;
  logic          tck;
  logic          trst_n;
  logic [3:0]    in_valid;
  logic          in_ready;
  logic [1023:0] in_slot;
  logic [3:0]    out_valid;
  logic          out_ready;
  logic [1023:0] out_slot;
  logic [7:0]    out_action;
  logic [35:0]   out_egress;
  logic [15:0]   out_reason;
  logic          cfg_req_valid;
  logic          cfg_req_ready;
  logic [63:0]   cfg_req_data;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready;
  logic [63:0]   cfg_rsp_data;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          scan_en;
  logic          scan_mode;
  logic          tap_tms;
  logic          tap_tdi;
  logic          tap_tdo;

  acs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_slot       (in_slot),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_slot      (out_slot),
    .out_action    (out_action),
    .out_egress    (out_egress),
    .out_reason    (out_reason),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  // ================================================================
  // Reporting
  // ================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH ERROR run=%s seed=%0d cycle=%0d time=%0.3fns: %s", test_name, seed, cycle, $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("FAIL: run %s stopped after %0d errors", test_name, error_count);
      $display("BENCH FAIL (%0d errors, run stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE run=%s cycle=%0d: %s", test_name, cycle, message);
  endfunction

  // ================================================================
  // Clocks
  // ================================================================

  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Keeps an asynchronous pin from changing on a clock edge
  task automatic away_from_edges();
    real phase;
    phase = $realtime - $floor($realtime / (period_ns / 2.0)) * (period_ns / 2.0);
    if (phase < 0.05 || phase > period_ns / 2.0 - 0.05) #0.1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ================================================================
  // Monitor
  // ================================================================

  bit            judging;
  int            reset_low;
  bit            in_reset;
  int            edges_since_release;
  int            init_rise;
  bit            in_fire;
  bit            out_fire;
  bit            cfg_req_fire;
  bit            cfg_rsp_fire;
  logic [3:0]    last_out_valid;
  logic          last_out_ready;
  logic [1023:0] last_out_slot;
  logic [7:0]    last_out_action;
  logic [35:0]   last_out_egress;
  logic [15:0]   last_out_reason;
  logic          last_rsp_valid;
  logic          last_rsp_ready;
  logic [63:0]   last_rsp_data;
  int            headers_out;

  // Ready stretches. A BIST run keeps both readies low for the march
  // and the table initialization after it.
  int            in_low_run;
  int            cfg_low_run;
  int            in_low_max;
  int            cfg_low_max;
  int            in_rise_cycle;
  int            cfg_rise_cycle;
  bit            bist_clear_due;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) edges_since_release = 0;
    else edges_since_release++;
  end

  always @(negedge clk) monitor();

  function automatic void monitor();
    cycle++;
    track_reset();
    if (!judging || in_reset) return;
    check_known();
    clear_after_bist();
    monitor_cfg_request();
    monitor_ingress();
    monitor_egress();
    monitor_cfg_response();
    track_ready();
  endfunction

  function automatic void track_reset();
    if (rst_n !== 1'b1) reset_low++;
    else reset_low = 0;
    in_reset = reset_low >= RESET_ACTS;
    if (reset_low == RESET_ACTS) core_reset_acted();
    if (!judging) return;

    if (in_reset) begin
      if (in_ready !== 1'b0 || cfg_req_ready !== 1'b0 || out_valid !== 4'd0 || cfg_rsp_valid !== 1'b0)
        fail($sformatf("in reset: in_ready %b cfg_req_ready %b out_valid %b cfg_rsp_valid %b", in_ready,
                       cfg_req_ready, out_valid, cfg_rsp_valid));
    end
    else if (init_rise < 0 && rst_n === 1'b1) begin
      if (in_ready === 1'b1) begin
        init_rise = edges_since_release;
        if (init_rise < INIT_FIRST || init_rise > INIT_LAST)
          fail($sformatf("in_ready first rose %0d cycles after rst_n rose, expected %0d to %0d", init_rise,
                         INIT_FIRST, INIT_LAST));
      end
      else if (cfg_req_ready === 1'b1 && edges_since_release < INIT_FIRST) begin
        fail($sformatf("cfg_req_ready high %0d cycles after rst_n rose", edges_since_release));
      end
    end
  endfunction

  // Nothing is in flight when the bench applies a core reset.
  function automatic void core_reset_acted();
    sb.reset_all();
    cfg_outstanding.delete();
    judging         = 1'b1;
    init_rise       = -1;
    cfg_expect_data = 1'b0;
    last_out_valid  = '0;
    last_rsp_valid  = 1'b0;
    in_low_run      = 0;
    cfg_low_run     = 0;
    bist_clear_due  = 1'b0;
  endfunction

  function automatic void check_known();
    if ($isunknown({in_ready, out_valid, out_action, cfg_req_ready, cfg_rsp_valid}))
      fail($sformatf("unknown control output: in_ready %b out_valid %b out_action %b cfg_req_ready %b cfg_rsp_valid %b",
                     in_ready, out_valid, out_action, cfg_req_ready, cfg_rsp_valid));
  endfunction

  // The tables read zero from the first transfer after a BIST run, so
  // the model is cleared in the cycle in which either port reopens.
  function automatic void clear_after_bist();
    if (!bist_clear_due) return;
    if ((in_ready === 1'b1 && in_low_run >= BIST_CYCLES) || (cfg_req_ready === 1'b1 && cfg_low_run >= BIST_CYCLES)) begin
      sb.state.clear_tables();
      bist_clear_due = 1'b0;
    end
  endfunction

  function automatic void track_ready();
    if (in_ready === 1'b1) begin
      if (in_low_run >= BIST_CYCLES && in_rise_cycle < 0) in_rise_cycle = cycle;
      in_low_run = 0;
    end
    else begin
      in_low_run++;
      if (in_low_run > in_low_max) in_low_max = in_low_run;
    end
    if (cfg_req_ready === 1'b1) begin
      if (cfg_low_run >= BIST_CYCLES && cfg_rise_cycle < 0) cfg_rise_cycle = cycle;
      cfg_low_run = 0;
    end
    else begin
      cfg_low_run++;
      if (cfg_low_run > cfg_low_max) cfg_low_max = cfg_low_run;
    end
  endfunction

  // ---- header link ----------------------------------------------------

  function automatic void monitor_ingress();
    in_fire = in_valid != 4'd0 && in_ready === 1'b1;
    if (!in_fire) return;
    void'(sb.accept_group(cycle, in_valid, in_slot));
  endfunction

  function automatic void monitor_egress();
    if (last_out_valid != 4'd0 && last_out_ready === 1'b0) begin
      if (out_valid !== last_out_valid || out_slot !== last_out_slot || out_action !== last_out_action ||
          out_egress !== last_out_egress || out_reason !== last_out_reason)
        fail($sformatf("east port changed while refused: out_valid %b -> %b", last_out_valid, out_valid));
    end

    out_fire = out_valid != 4'd0 && out_ready === 1'b1;
    if (out_valid != 4'd0 && sb.groups.size() == 0)
      fail($sformatf("out_valid %b while no group is expected", out_valid));
    else if (out_fire) begin
      string message;
      int    bad_slot;
      message = sb.check_group(out_valid, out_slot, out_action, out_egress, out_reason, bad_slot);
      if (message != "") fail(message);
      void'(sb.retire_group(cycle));
      for (int lane = 0; lane < NUM_LANES; lane++) if (out_valid[lane]) headers_out++;
    end

    last_out_valid  = out_valid;
    last_out_ready  = out_ready;
    last_out_slot   = out_slot;
    last_out_action = out_action;
    last_out_egress = out_egress;
    last_out_reason = out_reason;
  endfunction

  // ---- configuration link ---------------------------------------------

  typedef struct {
    cfg_request_t request;
    bit           has_change;
    logic [63:0]  expected;
  } cfg_outstanding_t;

  cfg_outstanding_t cfg_outstanding [$];
  bit               cfg_expect_data;
  int               cfg_answered;

  // The expected response is fixed when the command beat is taken,
  // since every earlier write has been answered by then.
  function automatic void monitor_cfg_request();
    cfg_outstanding_t entry;
    change_t          change;
    cfg_req_fire = cfg_req_valid === 1'b1 && cfg_req_ready === 1'b1;
    if (!cfg_req_fire) return;
    if (cfg_expect_data) begin
      cfg_expect_data = 1'b0;
      return;
    end
    if (cfg_outstanding.size() > 0 && !(cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1))
      fail("configuration request taken before the previous response was taken");
    entry.request           = cfg_current;
    entry.request.cmd_cycle = cycle;
    entry.has_change        = sb.write_change(entry.request, change);
    entry.expected          = sb.response(entry.request);
    if (entry.has_change) sb.change_begin(change);
    cfg_expect_data = cfg_current.opcode == OP_WRITE || cfg_current.opcode == OP_RAW_WRITE;
    cfg_outstanding.push_back(entry);
  endfunction

  function automatic void monitor_cfg_response();
    cfg_outstanding_t entry;
    bit               fresh;
    cfg_rsp_fire = cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1;
    if (last_rsp_valid === 1'b1 && last_rsp_ready !== 1'b1) begin
      if (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== last_rsp_data)
        fail($sformatf("response changed while not taken: %016h -> valid %b %016h", last_rsp_data, cfg_rsp_valid,
                       cfg_rsp_data));
    end
    fresh          = last_rsp_valid !== 1'b1 || last_rsp_ready === 1'b1;
    last_rsp_valid = cfg_rsp_valid;
    last_rsp_ready = cfg_rsp_ready;
    last_rsp_data  = cfg_rsp_data;

    if (cfg_rsp_valid !== 1'b1) return;
    if (cfg_outstanding.size() == 0 || (cfg_outstanding.size() == 1 && cfg_expect_data)) begin
      if (fresh) fail($sformatf("response %016h with no complete request", cfg_rsp_data));
      return;
    end
    if (!cfg_rsp_fire) return;

    entry = cfg_outstanding.pop_front();
    if (cfg_rsp_data !== entry.expected)
      fail($sformatf("request %0d (opcode %0d target %0d index %03h, taken in cycle %0d): response %016h, expected %016h",
                     entry.request.serial, entry.request.opcode, entry.request.target, entry.request.index,
                     entry.request.cmd_cycle, cfg_rsp_data, entry.expected));
    if (entry.has_change) sb.change_commit(entry.request.serial);
    cfg_answered++;
  endfunction

  // ================================================================
  // Drivers
  // ================================================================

  typedef struct {
    logic [3:0]    valid;
    logic [1023:0] slots;
  } group_t;

  group_t       header_queue [$];
  group_t       header_current;
  bit           header_offering;
  int           out_percent;
  bit           traffic_on;

  cfg_request_t cfg_queue [$];
  cfg_request_t cfg_current;
  bit           cfg_offering;
  bit           cfg_data_beat;
  int           cfg_last_serial;
  bit           cfg_reads_on;

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_headers();
      drive_cfg();
      out_ready     = rng.chance(out_percent);
      cfg_rsp_ready = rng.chance(out_percent);
    end
  end

  function automatic void drive_headers();
    if (in_fire) header_offering = 1'b0;
    if (!header_offering && header_queue.size() > 0) begin
      header_current  = header_queue.pop_front();
      header_offering = 1'b1;
    end
    in_valid = header_offering ? header_current.valid : 4'd0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      in_slot[256*lane +: 256] = in_valid[lane] ? header_current.slots[256*lane +: 256] : rng.bits256();
  endfunction

  function automatic void drive_cfg();
    if (cfg_req_fire) begin
      if (!cfg_data_beat && (cfg_current.opcode == OP_WRITE || cfg_current.opcode == OP_RAW_WRITE))
        cfg_data_beat = 1'b1;
      else begin
        cfg_offering  = 1'b0;
        cfg_data_beat = 1'b0;
      end
    end
    if (!cfg_offering && cfg_queue.size() > 0) begin
      cfg_current   = cfg_queue.pop_front();
      cfg_offering  = 1'b1;
      cfg_data_beat = 1'b0;
    end
    cfg_req_valid = cfg_offering;
    if (!cfg_offering) cfg_req_data = rng.next();
    else if (cfg_data_beat) cfg_req_data = cfg_current.data;
    else cfg_req_data = command_beat(cfg_current.opcode, cfg_current.target, cfg_current.tag, cfg_current.index);
  endfunction

  function automatic int cfg_busy();
    return cfg_queue.size() + cfg_offering + cfg_outstanding.size();
  endfunction

  function automatic void cfg_post(int opcode, int target, int index, logic [63:0] data);
    cfg_request_t request;
    request.serial    = ++cfg_last_serial;
    request.tag       = rng.below(16);
    request.opcode    = opcode;
    request.target    = target;
    request.index     = index;
    request.data      = data;
    request.cmd_cycle = -1;
    cfg_queue.push_back(request);
  endfunction

  // Streams keep a few groups queued and a table read waiting while
  // they are on. Only reads run beside a BIST run, since a write in
  // flight would race the zero fill in the model.
  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      if (traffic_on && header_queue.size() < 3) send_groups(1);
      if (cfg_reads_on && cfg_queue.size() == 0) post_table_read();
    end
  end

  task automatic cfg_wait_idle(string what);
    int waited;
    waited = 0;
    while (cfg_busy() != 0 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT)
      fail($sformatf("%s: configuration link not idle after %0d cycles (%0d requests left, cfg_req_ready %b)", what,
                     waited, cfg_busy(), cfg_req_ready));
  endtask

  task automatic drain(string what);
    int waited;
    waited = 0;
    while ((header_queue.size() > 0 || header_offering || sb.groups.size() > 0 || cfg_busy() != 0) &&
           waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT)
      fail($sformatf("%s: traffic did not drain, %0d groups queued, %0d expected, in_ready %b cfg_req_ready %b", what,
                     header_queue.size() + header_offering, sb.groups.size(), in_ready, cfg_req_ready));
  endtask

  // ================================================================
  // Tables and headers
  // ================================================================

  // Requester k has its context entries at CTX_STRIDE * k + PASID, so
  // that the PASID picks the bank. Entry RIDS of the RID window is left
  // empty, and PASIDs from PASIDS up find no valid context.
  task automatic setup_tables();
    cfg_post(OP_WRITE, TARGET_PORT, 0, port_cfg_data(RID_BASE, RID_BASE[15:8], RID_BASE[15:8], 4'd3, 4'd0));
    for (int k = 0; k < RIDS; k++) begin
      logic [7:0] controls;
      controls = 8'(rng.next()) & 8'h7F;
      cfg_post(OP_WRITE, TARGET_RID, k,
               64'(rid_data(1'b1, controls, rng.chance(90), 20'(PASIDS - 1), 12'(CTX_STRIDE * k), 16'(k % 2))));
      for (int p = 0; p < PASIDS; p++)
        cfg_post(OP_WRITE, TARGET_CTX, CTX_STRIDE * k + p,
                 64'(ctx_data(rng.chance(95), 20'(rng.next()), 4'(rng.next()), 9'(rng.next()),
                              rng.chance(90) ? 16'(k % 2) : 16'(rng.below(4)), 7'(rng.next()))));
    end
    cfg_wait_idle("table set-up");
  endtask

  function automatic logic [7:0] random_type();
    int pick;
    pick = rng.below(100);
    if (pick < 75) return random_request_type(rng);
    if (pick < 90) return random_completion_type(rng);
    return random_other_type(rng);
  endfunction

  function automatic logic [255:0] random_header();
    header_fields_t fields;
    fields.header_type      = random_type();
    fields.requester_id     = rng.chance(5) ? RID_BASE - 16'd1 : RID_BASE + 16'(rng.below(RIDS + 1));
    fields.completer_id     = rng.chance(5) ? RID_BASE + 16'd256 : RID_BASE + 16'(rng.below(RIDS + 1));
    fields.at               = 2'(rng.below(4));
    fields.relaxed_ordering = rng.chance(50);
    fields.ohc_a            = rng.chance(95);
    fields.pv               = rng.chance(90);
    fields.pmr              = rng.chance(50);
    fields.er               = rng.chance(20);
    fields.pasid            = 20'(rng.below(PASIDS + 2));
    fields.dest             = rng.chance(95) ? 4'(rng.below(9)) : 4'(rng.range(9, 15));
    return build_header(fields, rng.bits256());
  endfunction

  task automatic send_groups(int count);
    for (int g = 0; g < count; g++) begin
      group_t group;
      group.valid = rng.chance(60) ? 4'hF : 4'(rng.range(1, 15));
      for (int lane = 0; lane < NUM_LANES; lane++) group.slots[256*lane +: 256] = random_header();
      header_queue.push_back(group);
    end
  endtask

  function automatic void post_table_read();
    if (rng.chance(50)) cfg_post(OP_READ, TARGET_RID, 256 * rng.below(NUM_LANES) + rng.below(RIDS + 1), '0);
    else cfg_post(OP_READ, TARGET_CTX, CTX_STRIDE * rng.below(RIDS) + rng.below(PASIDS), '0);
  endfunction

  // ================================================================
  // Test access port
  // ================================================================

  // One tck period from a low tck. TDO is sampled before the rising
  // edge, since it changes only on the falling edge.
  task automatic tap_clock(bit tms, bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_step(bit tms);
    logic ignored;
    tap_clock(tms, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through one scan and back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [TAP_BITS-1:0] data_in, output logic [TAP_BITS-1:0] data_out);
    data_out = '0;
    tap_step(1'b1);
    if (instruction) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      logic tdo;
      tap_clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  logic [3:0] tap_ir;

  task automatic tap_instruction(logic [3:0] code);
    logic [TAP_BITS-1:0] captured;
    tap_scan(1'b1, 4, TAP_BITS'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    tap_ir = code;
  endtask

  task automatic tap_set_run(bit value);
    logic [TAP_BITS-1:0] captured;
    if (tap_ir != IR_CTRL) tap_instruction(IR_CTRL);
    tap_scan(1'b0, 1, TAP_BITS'(value), captured);
  endtask

  task automatic tap_read_status(int length, output logic [STATUS_BITS-1:0] status);
    logic [TAP_BITS-1:0] captured;
    if (tap_ir != IR_STATUS) tap_instruction(IR_STATUS);
    tap_scan(1'b0, length, '0, captured);
    status = '0;
    for (int i = 0; i < length; i++) status[i] = captured[i];
  endtask

  task automatic tap_check_idcode();
    logic [TAP_BITS-1:0] captured;
    if (tap_ir != IR_IDCODE) tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, TAP_BITS'(rng.next()), captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %08h, expected %08h", captured[31:0], IDCODE_VALUE));
  endtask

  // ================================================================
  // Resets
  // ================================================================

  // Both resets fall together. The core reset stays low past its
  // minimum, and the TAP leaves Test-Logic-Reset after both rise.
  task automatic start_run();
    rst_n         = 1'b1;
    trst_n        = 1'b1;
    tck           = 1'b0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    in_valid      = '0;
    in_slot       = '0;
    out_ready     = 1'b0;
    cfg_req_valid = 1'b0;
    cfg_req_data  = '0;
    cfg_rsp_ready = 1'b0;
    tap_ir        = IR_IDCODE;

    // The TAP flops reset only on an edge of trst_n, and tck is
    // stopped, so both resets start high and fall here.
    wait_cycles(2);
    away_from_edges();
    rst_n  = 1'b0;
    trst_n = 1'b0;
    wait_cycles(RESET_MIN + 4);
    away_from_edges();
    trst_n = 1'b1;
    #(TRST_MIN);
    away_from_edges();
    rst_n = 1'b1;
    tap_step(1'b0);
    wait_ready("the first reset");
  endtask

  task automatic core_reset();
    away_from_edges();
    rst_n = 1'b0;
    #(RESET_MIN * period_ns);
    away_from_edges();
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while ((rst_n !== 1'b1 || in_ready !== 1'b1 || cfg_req_ready !== 1'b1) && waited < 4 * INIT_LAST) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4 * INIT_LAST)
      fail($sformatf("in_ready %b cfg_req_ready %b, %0d cycles after %s", in_ready, cfg_req_ready, waited, what));
  endtask

  // ================================================================
  // BIST run
  // ================================================================

  int bist_complete;

  // Starts a run through the TAP, waits for done with busy low and
  // checks that the run took place, that it passed and that both
  // ports reopen. The run bit is then cleared for the next rise.
  task automatic bist_run(int number);
    logic [STATUS_BITS-1:0] status;
    int  start_cycle;
    int  done_cycle;
    bit  busy_seen;
    bit  done_with_busy;
    bit  finished;

    in_low_max     = 0;
    cfg_low_max    = 0;
    in_rise_cycle  = -1;
    cfg_rise_cycle = -1;
    bist_clear_due = 1'b1;
    start_cycle    = cycle;
    tap_set_run(1'b1);

    // Done and busy may both read 1 once, since busy leaves the core
    // two cycles after done and each has its own synchronizer. A second
    // such read means that busy is stuck.
    busy_seen      = 1'b0;
    done_with_busy = 1'b0;
    finished       = 1'b0;
    while (!finished && cycle - start_cycle < RUN_LIMIT) begin
      tap_read_status(2, status);
      if (status[1] === 1'b1) busy_seen = 1'b1;
      if (status[1:0] === 2'b11 && done_with_busy) break;
      done_with_busy = status[1:0] === 2'b11;
      finished       = status[1:0] === 2'b01 && busy_seen;
    end
    done_cycle = cycle;
    if (!finished) begin
      fail($sformatf("BIST run %0d: done %b busy %b %0d cycles after the run bit rose (busy seen %0d), in_ready %b cfg_req_ready %b",
                     number, status[0], status[1], cycle - start_cycle, busy_seen, in_ready, cfg_req_ready));
      finish_run();
      return;
    end
    bist_complete++;

    // results of a passing run
    tap_read_status(STATUS_BITS, status);
    if (status !== STATUS_BITS'(1)) fail($sformatf("BIST run %0d: MBIST_STATUS %h, expected 1", number, status));

    // both ports reopen after the zero fill
    while ((in_rise_cycle < 0 || cfg_rise_cycle < 0) && cycle - done_cycle < READY_LIMIT) @(posedge clk);
    if (in_rise_cycle < 0 || cfg_rise_cycle < 0)
      fail($sformatf("BIST run %0d: in_ready %b cfg_req_ready %b, %0d cycles after done and not busy were read",
                     number, in_ready, cfg_req_ready, cycle - done_cycle));
    if (in_low_max < BIST_CYCLES + INIT_CYCLES || cfg_low_max < BIST_CYCLES + INIT_CYCLES)
      fail($sformatf("BIST run %0d: in_ready low for %0d cycles and cfg_req_ready for %0d, expected at least %0d",
                     number, in_low_max, cfg_low_max, BIST_CYCLES + INIT_CYCLES));
    note($sformatf("BIST run %0d done, in_ready low for %0d cycles, cfg_req_ready for %0d", number, in_low_max,
                   cfg_low_max));
    tap_set_run(1'b0);
  endtask

  // A port register read, one read of each RID replica and of each
  // bank, and a write of each table read back. The model holds the
  // cleared tables, so every read is compared with the fill.
  task automatic access_after_run(int number);
    int rid;
    int address;
    cfg_post(OP_READ, TARGET_PORT, 1, '0);
    for (int lane = 0; lane < NUM_LANES; lane++) cfg_post(OP_READ, TARGET_RID, 256 * lane + rng.below(256), '0);
    for (int bank = 0; bank < NUM_BANKS; bank++) cfg_post(OP_READ, TARGET_CTX, bank + NUM_BANKS * rng.below(256), '0);
    rid     = rng.below(256);
    address = rng.below(CTX_ENTRIES);
    cfg_post(OP_WRITE, TARGET_RID, rid, 64'(rid_data(1'b1, 8'(rng.next()), 1'b1, 20'(rng.next()), 12'(rng.next()), 16'(rng.next()))));
    for (int lane = 0; lane < NUM_LANES; lane++) cfg_post(OP_READ, TARGET_RID, 256 * lane + rid, '0);
    cfg_post(OP_WRITE, TARGET_CTX, address, 64'(ctx_data(1'b1, 20'(rng.next()), 4'(rng.next()), 9'(rng.next()),
                                                          16'(rng.next()), 7'(rng.next()))));
    cfg_post(OP_READ, TARGET_CTX, address, '0);
    cfg_wait_idle($sformatf("accesses after BIST run %0d", number));
  endtask

  // ================================================================
  // Runs
  // ================================================================

  // Two runs on quiet ports, each followed by configuration accesses,
  // then traffic on new tables and a core reset that clears done.
  task automatic run_twice();
    logic [STATUS_BITS-1:0] status;
    out_percent = 100;
    setup_tables();
    send_groups(40);
    drain("traffic before BIST");

    for (int number = 1; number <= 2; number++) begin
      bist_run(number);
      access_after_run(number);
    end

    setup_tables();
    send_groups(300);
    drain("traffic after two BIST runs");

    core_reset();
    wait_ready("a core reset after two BIST runs");
    tap_read_status(STATUS_BITS, status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %h after a core reset, expected 0", status));
    cfg_post(OP_READ, TARGET_PORT, 1, '0);
    setup_tables();
    send_groups(40);
    drain("traffic after the core reset");
  endtask

  // Two runs requested under traffic, with a group and a table read
  // kept waiting through each run and the zero fill after it.
  task automatic run_twice_waiting();
    out_percent = 80;
    setup_tables();
    traffic_on   = 1'b1;
    cfg_reads_on = 1'b1;
    wait_cycles(rng.range(30, 80));
    for (int number = 1; number <= 2; number++) begin
      bist_run(number);
      wait_cycles(rng.range(20, 60));
    end
    traffic_on   = 1'b0;
    cfg_reads_on = 1'b0;
    drain("traffic through two BIST runs");

    out_percent = 100;
    setup_tables();
    send_groups(300);
    drain("traffic after two BIST runs");
  endtask

  // ================================================================
  // Main
  // ================================================================

  task automatic finish_run();
    note($sformatf("%0d BIST runs complete, %0d groups taken, %0d headers out, %0d configuration responses",
                   bist_complete, sb.group_count, headers_out, cfg_answered));
    if (error_count == 0 && bist_complete == 2) begin
      $display("PASS: run %s, two BIST runs in a row with configuration and traffic after each", test_name);
      $display("BENCH PASS");
    end
    else begin
      $display("FAIL: run %s, %0d errors, %0d of 2 BIST runs complete", test_name, error_count, bist_complete);
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  initial begin
    wait (period_ns > 0.0);
    #(WATCHDOG * period_ns);
    $display("FAIL: run %s stopped by the watchdog after %0d cycles", test_name, cycle);
    $display("BENCH FAIL watchdog: run=%s seed=%0d stopped after %0d cycles", test_name, seed, cycle);
    $finish;
  end

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "twice";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8888;
    rng         = new(seed);
    sb          = new();
    out_percent = 100;
    drive_delay = period / 4.0;
    period_ns   = period;

    start_run();
    tap_check_idcode();
    case (test_name)
      "twice":         run_twice();
      "twice_waiting": run_twice_waiting();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
