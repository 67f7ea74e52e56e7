// ------------------------------------------------------------------
// top_twelve_banks_tb.sv   Banks 8 to 11 and macros 12 to 15 at the ports
// ------------------------------------------------------------------

`timescale 1ns/1ps

module top_twelve_banks_tb;

  import acs_model::*;
  import acs_tb_pkg::*;

  // ================================================================
  // Settings
  // ================================================================

  localparam int  RESET_ACTS   = 7;
  localparam int  RESET_MIN    = 8;
  localparam int  INIT_FIRST   = 262;
  localparam int  INIT_LAST    = 270;
  localparam int  LATENCY      = 12;
  localparam int  BIST_CYCLES  = 2560;
  localparam int  STATUS_BITS  = 2 + 9 * NUM_MACROS;
  localparam int  ADDRESS_LSB  = 2 + NUM_MACROS;
  localparam int  TAP_BITS     = 128 * ((STATUS_BITS + 127) / 128);
  localparam real TCK_HALF     = 10.0;
  localparam real TRST_MIN     = 20.0;
  localparam int  DRAIN_LIMIT  = 60000;
  localparam int  RUN_LIMIT    = 20000;
  localparam int  WATCHDOG     = 400000;
  localparam int  MAX_ERRORS   = 20;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_CTRL   = 4'h8;
  localparam logic [3:0] IR_STATUS = 4'h9;

  // Banks that the eight-bank part does not have, and their macros
  localparam int FIRST_NEW_BANK  = 8;
  localparam int FIRST_NEW_MACRO = NUM_LANES + FIRST_NEW_BANK;
  localparam int LAST_ROW        = 255;

  // Every requester reads base + PASID, with the largest PASID limit,
  // and is forwarded upstream, so that the rewritten PASID names the
  // entry that was read. Requesters are named by their context base.
  localparam logic [15:0] RID_BASE     = 16'h3C00;
  localparam logic [15:0] TABLE_DOMAIN = 16'h0C0C;
  localparam logic [3:0]  OWN_PORT     = 4'd3;
  localparam logic [3:0]  UPSTREAM     = 4'd0;
  localparam int          ZERO_BASE    = 0;
  localparam int          LAST_BASE    = 1;
  localparam int          PAST_BASE    = 2;
  localparam int          TOP_BASE     = 3;
  localparam int          ROW_255_BASE = 4;
  localparam int          NEAR_FIRST   = 5;
  localparam int          NEAR_COUNT   = 8;
  localparam int          FLIP_FIRST   = NEAR_FIRST + NEAR_COUNT;
  localparam int          FLIP_COUNT   = 24;
  localparam int          SPREAD_FIRST = FLIP_FIRST + FLIP_COUNT;
  localparam int          SPREAD_COUNT = 16;
  localparam int          BASE_LSB     = 29;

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
  int            in_low_run;
  int            in_low_max;
  bit            bist_clear_due;
  bit            log_groups;
  expected_group group_log [$];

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
    track_timing();
    monitor_ingress();
    monitor_egress();
    monitor_cfg_response();
    track_ready();
  endfunction

  // Read counts are cleared while the core is in reset, so that the
  // reads of the start state are left out.
  function automatic void track_reset();
    if (rst_n !== 1'b1) reset_low++;
    else reset_low = 0;
    in_reset = reset_low >= RESET_ACTS;
    if (in_reset) acs_fault_pkg::clear_reads();
    if (reset_low == RESET_ACTS) core_reset_acted();
    if (!judging) return;

    if (in_reset) begin
      if (in_ready !== 1'b0 || cfg_req_ready !== 1'b0 || out_valid !== 4'd0 || cfg_rsp_valid !== 1'b0)
        fail($sformatf("in reset: in_ready %b cfg_req_ready %b out_valid %b cfg_rsp_valid %b", in_ready,
                       cfg_req_ready, out_valid, cfg_rsp_valid));
    end
    else if (init_rise < 0 && rst_n === 1'b1 && in_ready === 1'b1) begin
      init_rise = edges_since_release;
      if (init_rise < INIT_FIRST || init_rise > INIT_LAST)
        fail($sformatf("in_ready first rose %0d cycles after rst_n rose, expected %0d to %0d", init_rise,
                       INIT_FIRST, INIT_LAST));
    end
  endfunction

  function automatic void core_reset_acted();
    sb.reset_all();
    cfg_outstanding.delete();
    judging         = 1'b1;
    init_rise       = -1;
    cfg_expect_data = 1'b0;
    last_out_valid  = '0;
    last_rsp_valid  = 1'b0;
    in_low_run      = 0;
    bist_clear_due  = 1'b0;
    bist_started    = 0;
    bist_complete   = 0;
  endfunction

  function automatic void check_known();
    if ($isunknown({in_ready, out_valid, out_action, cfg_req_ready, cfg_rsp_valid}))
      fail($sformatf("unknown control output: in_ready %b out_valid %b out_action %b cfg_req_ready %b cfg_rsp_valid %b",
                     in_ready, out_valid, out_action, cfg_req_ready, cfg_rsp_valid));
  endfunction

  // After a BIST run the tables read zero from the first transfer on.
  function automatic void clear_after_bist();
    if (!bist_clear_due || in_low_run < BIST_CYCLES) return;
    if (in_ready === 1'b1 || cfg_req_ready === 1'b1) begin
      sb.state.clear_tables();
      bist_clear_due = 1'b0;
    end
  endfunction

  function automatic void track_ready();
    if (in_ready === 1'b1) in_low_run = 0;
    else begin
      in_low_run++;
      if (in_low_run > in_low_max) in_low_max = in_low_run;
    end
  endfunction

  // ---- header link ----------------------------------------------------

  function automatic void monitor_ingress();
    expected_group group;
    expected_group previous;
    in_fire = in_valid != 4'd0 && in_ready === 1'b1;
    if (!in_fire) return;
    previous       = sb.groups.size() > 0 ? sb.groups[sb.groups.size() - 1] : null;
    group          = sb.accept_group(cycle, in_valid, in_slot);
    group.previous = previous;
    group.timed    = timing_quiet() && (previous == null || previous.timed);
    if (log_groups) group_log.push_back(group);
  endfunction

  function automatic void monitor_egress();
    if (last_out_valid != 4'd0 && last_out_ready === 1'b0) begin
      if (out_valid !== last_out_valid || out_slot !== last_out_slot || out_action !== last_out_action ||
          out_egress !== last_out_egress || out_reason !== last_out_reason)
        fail($sformatf("east port changed while refused: out_valid %b -> %b", last_out_valid, out_valid));
    end

    if (out_valid != 4'd0 && sb.groups.size() > 0) begin
      if (sb.groups[0].first_seen < 0) sb.groups[0].first_seen = cycle;
    end
    out_fire = out_valid != 4'd0 && out_ready === 1'b1;
    if (out_valid != 4'd0 && sb.groups.size() == 0)
      fail($sformatf("out_valid %b while no group is expected", out_valid));
    else if (out_fire) begin
      expected_group group;
      string         message;
      int            bad_slot;
      message = sb.check_group(out_valid, out_slot, out_action, out_egress, out_reason, bad_slot);
      if (message != "") fail(message);
      group           = sb.retire_group(cycle);
      group.out_cycle = cycle;
      if (group.timed) check_timing(group);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!out_valid[lane]) continue;
        headers_out++;
        check_directed(lane, group.header[lane]);
      end
    end

    last_out_valid  = out_valid;
    last_out_ready  = out_ready;
    last_out_slot   = out_slot;
    last_out_action = out_action;
    last_out_egress = out_egress;
    last_out_reason = out_reason;
  endfunction

  // ---- group timing -----------------------------------------------------

  // While out_ready is high and the configuration link is idle, group
  // g enters the request register in the later of its seventh cycle
  // with in_ready high and the cycle in which group g-1 has had its
  // bank load of cycles there, and leaves four cycles after its own.
  bit timing_judged;
  int timing_checked;

  function automatic bit timing_quiet();
    return timing_judged && rst_n === 1'b1 && !in_reset && init_rise >= 0 && out_ready === 1'b1 &&
           cfg_req_valid !== 1'b1 && cfg_rsp_valid !== 1'b1 && cfg_outstanding.size() == 0;
  endfunction

  function automatic void track_timing();
    bit quiet;
    quiet = timing_quiet();
    foreach (sb.groups[k]) begin
      expected_group group;
      int            enter;
      group = sb.groups[k];
      if (!quiet) group.timed = 1'b0;
      if (!group.timed || group.enter_cycle >= 0 || in_ready !== 1'b1) continue;
      group.ready_count++;
      if (group.ready_count < 7) continue;
      if (group.previous != null && group.previous.enter_cycle < 0) begin
        group.timed = 1'b0;
        continue;
      end
      enter = cycle;
      if (group.previous != null && group.previous.enter_cycle + group.previous.load() > enter)
        enter = group.previous.enter_cycle + group.previous.load();
      group.enter_cycle  = enter;
      group.expected_out = enter + group.load() + 4;
    end
  endfunction

  function automatic void check_timing(expected_group group);
    timing_checked++;
    if (cycle != group.expected_out)
      fail($sformatf("group %0d (taken in cycle %0d, bank load %0d) left in cycle %0d, expected %0d",
                     group.number, group.accept_cycle, group.load(), cycle, group.expected_out));
  endfunction

  // ---- directed outcomes ---------------------------------------------------

  // Headers whose outcome the rules of the interface specification give
  // directly, checked beside the model
  typedef struct {
    logic [255:0] header;
    int           lane;
    logic [1:0]   action;
    logic [3:0]   reason;
    logic [19:0]  host_pasid;
    bit           with_pasid;
    string        what;
  } directed_t;

  directed_t directed [$];
  int        directed_seen;

  function automatic void check_directed(int lane, logic [255:0] header);
    foreach (directed[k]) begin
      directed_t expected;
      if (directed[k].lane != lane || directed[k].header != header) continue;
      expected = directed[k];
      if (out_action[2*lane +: 2] !== expected.action || out_reason[4*lane +: 4] !== expected.reason)
        fail($sformatf("%s in slot %0d left with action %0d reason %0d, expected %0d %0d", expected.what, lane,
                       out_action[2*lane +: 2], out_reason[4*lane +: 4], expected.action, expected.reason));
      else if (expected.action == FORWARD && expected.with_pasid &&
               out_slot[256*lane + 32*ohc_a_word(header[31:24]) +: 20] !== expected.host_pasid)
        fail($sformatf("%s in slot %0d left with PASID %05h, expected the entry's host PASID %05h", expected.what,
                       lane, out_slot[256*lane + 32*ohc_a_word(header[31:24]) +: 20], expected.host_pasid));
      directed.delete(k);
      directed_seen++;
      return;
    end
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
  bit               corrected_read [int];

  // The response is fixed when the command beat is taken, since every
  // earlier write has been answered by then. A read of a cell that the
  // bench made faulty returns its entry corrected.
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
    if (corrected_read.exists(cfg_current.serial)) entry.expected[63:62] = 2'(STATUS_CORRECTED);
    if (entry.has_change) sb.change_begin(change);
    sb.count_config_reads(entry.request);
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
      fail($sformatf("request %0d (opcode %0d target %0d index %0d, taken in cycle %0d): response %016h, expected %016h",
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
  int           gap_percent;
  int           out_percent;
  int           rsp_percent;

  cfg_request_t cfg_queue [$];
  cfg_request_t cfg_current;
  bit           cfg_offering;
  bit           cfg_data_beat;
  int           cfg_last_serial;

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_headers();
      drive_cfg();
      out_ready     = rng.chance(out_percent);
      cfg_rsp_ready = rng.chance(rsp_percent);
    end
  end

  function automatic void drive_headers();
    if (in_fire) header_offering = 1'b0;
    if (!header_offering && header_queue.size() > 0 && !rng.chance(gap_percent)) begin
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

  function automatic int cfg_post(int opcode, int target, int index, logic [63:0] data);
    cfg_request_t request;
    request.serial    = ++cfg_last_serial;
    request.tag       = rng.below(16);
    request.opcode    = opcode;
    request.target    = target;
    request.index     = index;
    request.data      = data;
    request.cmd_cycle = -1;
    cfg_queue.push_back(request);
    return request.serial;
  endfunction

  task automatic cfg_wait_idle(string what);
    int waited;
    waited = 0;
    while (cfg_busy() != 0 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT)
      fail($sformatf("%s: configuration link not idle after %0d cycles", what, waited));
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
      fail($sformatf("%s: traffic did not drain, %0d groups queued, %0d expected", what,
                     header_queue.size() + header_offering, sb.groups.size()));
  endtask

  task automatic send_group(logic [3:0] valid, logic [1023:0] slots);
    group_t group;
    group.valid = valid;
    group.slots = slots;
    header_queue.push_back(group);
  endtask

  // ================================================================
  // Macro reads
  // ================================================================

  // Each bank macro counts its own reads, so a read of the wrong bank
  // shows here even where the data would match.
  int bist_started;
  int bist_complete;
  int reads_checked;

  task automatic check_reads(string where);
    longint actual [NUM_MACROS];
    string  message;
    drain(where);
    wait_cycles(20);
    if (acs_fault_pkg::macro_count != NUM_MACROS || acs_fault_pkg::unknown_count != 0 ||
        acs_fault_pkg::duplicate_count != 0) begin
      fail($sformatf("%s: %0d of %0d macro models found, %0d unnamed, %0d named twice", where,
                     acs_fault_pkg::macro_count, NUM_MACROS, acs_fault_pkg::unknown_count,
                     acs_fault_pkg::duplicate_count));
      return;
    end
    for (int macro = 0; macro < NUM_MACROS; macro++) actual[macro] = acs_fault_pkg::read_count[macro];
    message = sb.check_reads(actual, bist_started, bist_complete);
    if (message != "") fail({where, ": ", message});
    reads_checked++;
    sb.restart_reads(actual);
    bist_started  = 0;
    bist_complete = 0;
  endtask

  // ================================================================
  // Tables and headers
  // ================================================================

  function automatic int address_of(int bank, int row);
    return row * NUM_BANKS + bank;
  endfunction

  // A context entry that forwards every request of the domain, with a
  // host PASID made from its address
  function automatic logic [63:0] open_entry(int address);
    return 64'(ctx_data(1'b1, 20'h80000 | 20'(address), 4'b0111 | 4'(rng.below(2) << 3), 9'h1FF, TABLE_DOMAIN,
                        7'(rng.next())));
  endfunction

  function automatic logic [19:0] host_pasid_of(int address);
    return 20'h80000 | 20'(address);
  endfunction

  // Position of a data bit in the stored word
  function automatic int data_position(int data_bit);
    int next;
    next = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) == 0) continue;
      if (next == data_bit) return position;
      next++;
    end
    return -1;
  endfunction

  // RID entries: context base 0, the last address, the first address
  // past the table, the largest base and the base of row 255 in bank 0,
  // then bases near the table's end, bases stored with one flipped bit,
  // which the lane must correct before it adds the PASID, and bases
  // spread over the table.
  int requester_base [SPREAD_FIRST + SPREAD_COUNT];

  task automatic setup_requesters();
    requester_base[ZERO_BASE]    = 0;
    requester_base[LAST_BASE]    = CTX_ENTRIES - 1;
    requester_base[PAST_BASE]    = CTX_ENTRIES;
    requester_base[TOP_BASE]     = 4095;
    requester_base[ROW_255_BASE] = LAST_ROW * NUM_BANKS;
    for (int k = NEAR_FIRST; k < FLIP_FIRST; k++) requester_base[k] = rng.range(CTX_ENTRIES - 300, CTX_ENTRIES + 40);
    for (int k = SPREAD_FIRST; k < SPREAD_FIRST + SPREAD_COUNT; k++) requester_base[k] = rng.below(CTX_ENTRIES);
    cfg_post(OP_WRITE, TARGET_PORT, 0, port_cfg_data(RID_BASE, RID_BASE[15:8], RID_BASE[15:8], OWN_PORT, UPSTREAM));
    for (int k = 0; k < SPREAD_FIRST + SPREAD_COUNT; k++) begin
      if (k >= FLIP_FIRST && k < SPREAD_FIRST) continue;
      cfg_post(OP_WRITE, TARGET_RID, k,
               64'(rid_data(1'b1, CTL_SV, 1'b1, 20'hFFFFF, 12'(requester_base[k]), TABLE_DOMAIN)));
    end

    // Bases at the edges of the table and of its upper half, each with
    // every one of its twelve bits flipped in turn
    for (int n = 0; n < FLIP_COUNT; n++) begin
      int          base;
      logic [63:0] word;
      case (n / 12)
        0:       base = rng.chance(50) ? CTX_ENTRIES - 1 : CTX_ENTRIES;
        default: base = rng.chance(50) ? rng.range(CTX_ENTRIES - 64, CTX_ENTRIES + 63) : rng.below(4096);
      endcase
      requester_base[FLIP_FIRST + n] = base;
      word = secded_encode(rid_data(1'b1, CTL_SV, 1'b1, 20'hFFFFF, 12'(base), TABLE_DOMAIN));
      word[data_position(BASE_LSB + n % 12)] ^= 1'b1;
      cfg_post(OP_RAW_WRITE, TARGET_RID, FLIP_FIRST + n, word);
    end
    cfg_wait_idle("requester set-up");
  endtask

  function automatic logic [255:0] lookup(int requester, int pasid, bit with_pasid = 1'b1,
                                          logic [3:0] dest = UPSTREAM);
    header_fields_t fields;
    fields       = request_fields(random_request_type(rng), RID_BASE + 16'(requester), 20'(pasid), dest);
    fields.at    = 2'(rng.below(3));
    fields.pv    = with_pasid;
    fields.ohc_a = with_pasid || rng.chance(50);
    fields.pmr   = rng.chance(50);
    fields.er    = rng.chance(30);
    return build_header(fields, rng.bits256());
  endfunction

  // A lookup in the given slot whose outcome is also held to the rule:
  // forward with the entry's host PASID below the table's end, and a
  // CONTEXT_RANGE block from its end on.
  function automatic logic [255:0] directed_lookup(int lane, int requester, int pasid, int address, string what,
                                                   bit with_pasid = 1'b1);
    directed_t entry;
    entry.header     = lookup(requester, pasid, with_pasid);
    entry.lane       = lane;
    entry.action     = address < CTX_ENTRIES ? FORWARD : BLOCK;
    entry.reason     = address < CTX_ENTRIES ? 4'd0 : CONTEXT_RANGE;
    entry.host_pasid = host_pasid_of(address);
    entry.with_pasid = with_pasid;
    entry.what       = $sformatf("%s (context address %0d)", what, address);
    directed.push_back(entry);
    return entry.header;
  endfunction

  // ================================================================
  // Test access port
  // ================================================================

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
  task automatic tap_scan(bit instruction, int length, logic [TAP_BITS-1:0] data_in,
                          output logic [TAP_BITS-1:0] data_out);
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

  // Ones shifted in behind the whole register must come out right
  // after its last bit, which holds its length to STATUS_BITS.
  task automatic tap_read_whole_status(output logic [STATUS_BITS-1:0] status);
    logic [TAP_BITS-1:0] captured;
    if (tap_ir != IR_STATUS) tap_instruction(IR_STATUS);
    tap_scan(1'b0, STATUS_BITS + 8, '1, captured);
    status = captured[STATUS_BITS-1:0];
    if (captured[STATUS_BITS +: 8] !== 8'hFF)
      fail($sformatf("MBIST_STATUS passed %b after its %0d bits, expected the ones shifted in",
                     captured[STATUS_BITS +: 8], STATUS_BITS));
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

    // tck is stopped, so the TAP resets on the fall of trst_n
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
  // Run: edges
  // ================================================================

  // Every context entry is written with its own host PASID and looked
  // up once, four banks a group. The lookups at the table's end, at rows
  // 0 and 255 of the new banks and past the end are also held to the
  // rules directly.
  task automatic fill_table();
    for (int address = 0; address < CTX_ENTRIES; address++)
      cfg_post(OP_WRITE, TARGET_CTX, address, open_entry(address));
    cfg_wait_idle("table fill");
  endtask

  task automatic sweep_lookups();
    for (int address = 0; address < CTX_ENTRIES; address += NUM_LANES) begin
      logic [1023:0] slots;
      for (int lane = 0; lane < NUM_LANES; lane++) slots[256*lane +: 256] = lookup(ZERO_BASE, address + lane);
      send_group(4'hF, slots);
    end
    drain("lookups of every entry");
  endtask

  function automatic logic [255:0] edge_case(int number, int lane);
    case (number)
      0:       return directed_lookup(lane, ZERO_BASE, CTX_ENTRIES - 1, CTX_ENTRIES - 1, "PASID 3071 on base 0");
      1:       return directed_lookup(lane, ZERO_BASE, CTX_ENTRIES, CTX_ENTRIES, "PASID 3072 on base 0");
      2:       return directed_lookup(lane, LAST_BASE, 0, CTX_ENTRIES - 1, "base 3071 without PASID", 1'b0);
      3:       return directed_lookup(lane, PAST_BASE, 0, CTX_ENTRIES, "base 3072 without PASID", 1'b0);
      4:       return directed_lookup(lane, LAST_BASE, 0, CTX_ENTRIES - 1, "PASID 0 on base 3071");
      5:       return directed_lookup(lane, LAST_BASE, 1, CTX_ENTRIES, "PASID 1 on base 3071");
      6:       return directed_lookup(lane, TOP_BASE, 0, 4095, "base 4095");
      default: return directed_lookup(lane, ZERO_BASE, 20'hFFFFF, 20'hFFFFF, "PASID 0xFFFFF on base 0");
    endcase
  endfunction

  task automatic edge_lookups();
    logic [1023:0] slots;

    // rows 0 and 255 of the new banks, one bank per slot
    for (int row = 0; row <= LAST_ROW; row += LAST_ROW) begin
      for (int turn = 0; turn < NUM_LANES; turn++) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          int bank;
          bank = FIRST_NEW_BANK + (lane + turn) % (NUM_BANKS - FIRST_NEW_BANK);
          slots[256*lane +: 256] = directed_lookup(lane, ZERO_BASE, address_of(bank, row), address_of(bank, row),
                                                   $sformatf("bank %0d row %0d", bank, row));
        end
        send_group(4'hF, slots);
      end
    end

    // row 255 of every bank, from the base of row 255 in bank 0
    for (int first = 0; first < NUM_BANKS; first += NUM_LANES) begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        slots[256*lane +: 256] = directed_lookup(lane, ROW_255_BASE, first + lane, address_of(first + lane, LAST_ROW),
                                                 $sformatf("row 255 of bank %0d", first + lane));
      send_group(4'hF, slots);
    end

    // the last address read and the next one blocked, by PASID and by
    // base, each case in every slot
    for (int turn = 0; turn < 2 * NUM_LANES; turn++) begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        slots[256*lane +: 256] = edge_case((lane + turn) % NUM_LANES + (turn < NUM_LANES ? 0 : NUM_LANES), lane);
      send_group(4'hF, slots);
    end

    // PASIDs whose low twelve bits alone would land inside the table
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int pasid;
      pasid = (lane + 1) * 4096 + rng.below(CTX_ENTRIES);
      slots[256*lane +: 256] = directed_lookup(lane, lane % 2 == 0 ? ZERO_BASE : ROW_255_BASE, pasid,
                                               pasid + (lane % 2 == 0 ? 0 : LAST_ROW * NUM_BANKS),
                                               $sformatf("PASID %0d", pasid));
    end
    send_group(4'hF, slots);
    drain("lookups at the table's edges");
  endtask

  // Each read must find its bank's macro at its row: a stuck bit at one
  // cell turns the read of that entry alone into a corrected one.
  task automatic cell_reads(int bank, int row);
    int          address;
    int          macro;
    int          position;
    int          serial;
    logic [63:0] word;
    address  = address_of(bank, row);
    macro    = NUM_LANES + bank;
    position = rng.below(64);
    word     = sb.state.ctx_word[address];
    acs_fault_pkg::place_fault(macro, row, position, !word[position]);
    serial   = cfg_post(OP_READ, TARGET_CTX, address, '0);
    corrected_read[serial] = 1'b1;
    cfg_post(OP_READ, TARGET_CTX, address_of((bank + 1) % NUM_BANKS, row), '0);
    cfg_post(OP_READ, TARGET_CTX, address_of(bank, row == 0 ? 1 : row - 1), '0);
    cfg_wait_idle($sformatf("reads around bank %0d row %0d", bank, row));
    if (acs_fault_pkg::fault_hits[macro] != 1)
      fail($sformatf("bank %0d row %0d: the faulty cell of macro %0d was read %0d times, expected once", bank, row,
                     macro, acs_fault_pkg::fault_hits[macro]));
    acs_fault_pkg::clear_faults();
  endtask

  // Lookups from every base but the first five, half of them with
  // PASIDs that end a few entries either side of the last one and half
  // anywhere from the base to just past the end, so that the remainders
  // of base and PASID meet in every sum
  task automatic boundary_lookups(int groups);
    for (int g = 0; g < groups; g++) begin
      logic [1023:0] slots;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int requester;
        int pasid;
        requester = rng.range(NEAR_FIRST, SPREAD_FIRST + SPREAD_COUNT - 1);
        if (rng.chance(50)) pasid = CTX_ENTRIES - 1 - requester_base[requester] + rng.range(-3, 3);
        else pasid = rng.range(0, CTX_ENTRIES + 8 - requester_base[requester]);
        if (pasid < 0) pasid = rng.below(4);
        slots[256*lane +: 256] = directed_lookup(lane, requester, pasid, requester_base[requester] + pasid,
                                                 $sformatf("PASID %0d on base %0d", pasid, requester_base[requester]));
      end
      send_group(4'hF, slots);
    end
    drain("lookups near the table's end");
  endtask

  task automatic run_edges();
    out_percent = 100;
    rsp_percent = 100;
    gap_percent = 0;
    setup_requesters();
    fill_table();
    log_groups = 1'b1;
    sweep_lookups();
    edge_lookups();
    log_groups = 1'b0;
    foreach (group_log[j])
      if (group_log[j].bank_load > 1)
        fail($sformatf("group %0d of the sweep has a bank load of %0d", group_log[j].number, group_log[j].bank_load));
    boundary_lookups(150);
    check_reads("lookups");

    // every entry read back
    rsp_percent = 70;
    for (int address = 0; address < CTX_ENTRIES; address++) cfg_post(OP_READ, TARGET_CTX, address, '0);
    cfg_wait_idle("reads of every entry");
    check_reads("reads of every entry");

    // cells at rows 0 and 255 of every bank, and a few rows between
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cell_reads(bank, 0);
      cell_reads(bank, LAST_ROW);
      if (bank >= FIRST_NEW_BANK) cell_reads(bank, rng.range(1, LAST_ROW - 1));
    end
    check_reads("reads of faulty cells");

    if (directed.size() != 0) fail($sformatf("%0d directed lookups never left", directed.size()));
    note($sformatf("%0d directed lookups held to the rules", directed_seen));
  endtask

  // ================================================================
  // Run: conflicts
  // ================================================================

  localparam int CONFLICT_ROWS = 6;

  // Four lookups at the given banks and rows, from context base 0
  function automatic logic [1023:0] bank_group(int bank [NUM_LANES], int row [NUM_LANES]);
    logic [1023:0] slots;
    for (int lane = 0; lane < NUM_LANES; lane++)
      slots[256*lane +: 256] = lookup(ZERO_BASE, address_of(bank[lane], row[lane]), 1'b1,
                                      rng.chance(70) ? UPSTREAM : 4'(rng.below(9)));
    return slots;
  endfunction

  // Kinds: 0 the four new banks, 1 two-way, 2 three-way and 3 four-way
  // conflicts on one new bank, 4 two lanes on one row of a new bank,
  // 5 two two-way pairs on new banks
  function automatic logic [1023:0] new_bank_group(int kind);
    int bank [NUM_LANES];
    int row [NUM_LANES];
    int lanes [NUM_LANES];
    int shared;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes[lane] = lane;
      row[lane]   = rng.below(CONFLICT_ROWS);
    end
    for (int i = NUM_LANES - 1; i > 0; i--) begin
      int other;
      int swap;
      other        = rng.below(i + 1);
      swap         = lanes[i];
      lanes[i]     = lanes[other];
      lanes[other] = swap;
    end
    for (int i = 0; i < NUM_LANES; i++) bank[lanes[i]] = FIRST_NEW_BANK + i;
    shared = FIRST_NEW_BANK + rng.below(NUM_BANKS - FIRST_NEW_BANK);
    case (kind)
      1, 2, 3: begin
        for (int i = 0; i <= kind; i++) begin
          bank[lanes[i]] = shared;
          row[lanes[i]]  = (row[lanes[0]] + i) % CONFLICT_ROWS;
        end
        for (int i = kind + 1; i < NUM_LANES; i++) bank[lanes[i]] = (shared + i) % NUM_BANKS;
      end
      4: begin
        bank[lanes[1]] = bank[lanes[0]];
        row[lanes[1]]  = row[lanes[0]];
      end
      5: begin
        bank[lanes[1]] = bank[lanes[0]];
        row[lanes[1]]  = (row[lanes[0]] + 1) % CONFLICT_ROWS;
        bank[lanes[3]] = bank[lanes[2]];
        row[lanes[3]]  = (row[lanes[2]] + 2) % CONFLICT_ROWS;
      end
      default: ;
    endcase
    return bank_group(bank, row);
  endfunction

  // Pairs of context addresses that a bank taken from the low address
  // bits would judge wrongly: the same bank modulo 12 at different low
  // bits (12 and 24), and the same low bits in different banks (8 and 24).
  function automatic logic [1023:0] modulo_group(bit same_bank);
    logic [1023:0] slots;
    int            first;
    int            second;
    first  = rng.below(CONFLICT_ROWS * NUM_BANKS - 2 * NUM_BANKS);
    second = same_bank ? first + NUM_BANKS * (1 + rng.below(2)) : first + 16;
    slots[255:0]    = lookup(ZERO_BASE, first);
    slots[511:256]  = lookup(ZERO_BASE, second);
    slots[767:512]  = lookup(ZERO_BASE, address_of((first + 5) % NUM_BANKS, CONFLICT_ROWS));
    slots[1023:768] = lookup(ZERO_BASE, address_of((first + 7) % NUM_BANKS, CONFLICT_ROWS));
    return slots;
  endfunction

  task automatic run_conflicts();
    int back_to_back;
    int checked [5];
    int worst;
    out_percent = 100;
    rsp_percent = 100;
    gap_percent = 0;
    setup_requesters();
    for (int address = 0; address < (CONFLICT_ROWS + 1) * NUM_BANKS; address++)
      cfg_post(OP_WRITE, TARGET_CTX, address, open_entry(address));
    cfg_wait_idle("conflict table");

    // a lone group on the four new banks leaves after the latency
    timing_judged = 1'b1;
    log_groups    = 1'b1;
    for (int g = 0; g < 6; g++) begin
      send_group(4'hF, new_bank_group(0));
      drain("lone groups");
      wait_cycles(rng.range(2, 9));
    end
    foreach (group_log[j])
      if (group_log[j].first_seen - group_log[j].accept_cycle != LATENCY)
        fail($sformatf("group %0d on banks 8 to 11 left %0d cycles after it was taken, expected %0d",
                       group_log[j].number, group_log[j].first_seen - group_log[j].accept_cycle, LATENCY));
    note($sformatf("lone groups on banks 8 to 11 left after %0d cycles",
                   group_log[0].first_seen - group_log[0].accept_cycle));
    group_log.delete();

    // back to back, every kind on the new banks and the modulo pairs
    for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
      for (int kind = 0; kind <= 5; kind++) begin
        send_group(4'hF, new_bank_group(kind));
        send_group(4'hF, modulo_group(kind % 2 == 0));
      end
    end
    for (int g = 0; g < 80; g++)
      send_group(rng.chance(85) ? 4'hF : 4'(rng.range(1, 15)), rng.chance(50) ? new_bank_group(rng.below(6)) :
                                                                     modulo_group(rng.chance(50)));
    drain("conflicts on the new banks");
    back_to_back = group_log.size();

    // four rows of one new bank in every group reach the bound
    worst = 0;
    for (int g = 0; g < 40; g++) send_group(4'hF, new_bank_group(3));
    drain("four-way conflicts");
    for (int j = back_to_back; j < group_log.size(); j++)
      if (group_log[j].first_seen - group_log[j].accept_cycle > worst)
        worst = group_log[j].first_seen - group_log[j].accept_cycle;
    if (worst != 39) fail($sformatf("four rows of one new bank in every group reached %0d cycles, expected 39", worst));

    foreach (group_log[j])
      if (!group_log[j].timed) fail($sformatf("group %0d taken in cycle %0d was not timed", group_log[j].number,
                                              group_log[j].accept_cycle));
    for (int j = 1; j < back_to_back; j++) begin
      int gap;
      gap = group_log[j].out_cycle - group_log[j - 1].out_cycle;
      checked[group_log[j].load()]++;
      if (gap != group_log[j].load())
        fail($sformatf("group %0d (taken in cycle %0d, bank load %0d) left %0d cycles after group %0d",
                       group_log[j].number, group_log[j].accept_cycle, group_log[j].load(), gap,
                       group_log[j - 1].number));
    end
    note($sformatf("gaps checked for bank loads 1 to 4: %0d %0d %0d %0d, %0d groups timed", checked[1], checked[2],
                   checked[3], checked[4], timing_checked));
    timing_judged = 1'b0;

    // back-pressure while the new banks conflict
    out_percent = 60;
    gap_percent = 20;
    for (int g = 0; g < 120; g++) send_group(4'hF, new_bank_group(rng.below(6)));
    drain("conflicts under back-pressure");
    out_percent = 100;
    check_reads("conflicts");
  endtask

  // ================================================================
  // Run: config
  // ================================================================

  // Writes, raw writes with one and two flipped bits, and reads of
  // rows 0, 255 and others of every bank, a second write that must
  // win, the index edges, and writes that meet lookups of their entry.
  task automatic run_config();
    int rows [5];
    out_percent = 100;
    rsp_percent = 60;
    gap_percent = 0;
    setup_requesters();
    cfg_post(OP_READ, TARGET_PORT, 1, '0);

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int first;
      rows[0] = 0;
      rows[1] = LAST_ROW;
      rows[2] = rng.range(1, 127);
      rows[3] = rng.range(128, LAST_ROW - 1);
      rows[4] = rng.range(1, LAST_ROW - 1);
      first   = rng.below(64);
      cfg_post(OP_WRITE, TARGET_CTX, address_of(bank, rows[0]), open_entry(address_of(bank, rows[0])));
      cfg_post(OP_RAW_WRITE, TARGET_CTX, address_of(bank, rows[1]),
               secded_encode(57'(open_entry(address_of(bank, rows[1])))) ^ (64'd1 << first));
      cfg_post(OP_RAW_WRITE, TARGET_CTX, address_of(bank, rows[2]),
               secded_encode(57'(rng.next())) ^ (64'd1 << first) ^ (64'd1 << ((first + 1 + rng.below(63)) % 64)));
      cfg_post(OP_WRITE, TARGET_CTX, address_of(bank, rows[3]), 64'(rng.next()));
      cfg_post(OP_WRITE, TARGET_CTX, address_of(bank, rows[3]), open_entry(address_of(bank, rows[3])));
      cfg_post(OP_RAW_WRITE, TARGET_CTX, address_of(bank, rows[4]), secded_encode(57'(rng.next())));
      foreach (rows[k]) cfg_post(OP_READ, TARGET_CTX, address_of(bank, rows[k]), '0);
    end
    cfg_wait_idle("accesses of every bank");
    check_reads("accesses of every bank");

    // the index edges: 3071 is the last entry, 3072 and up are refused
    cfg_post(OP_WRITE, TARGET_CTX, CTX_ENTRIES - 1, open_entry(CTX_ENTRIES - 1));
    cfg_post(OP_READ, TARGET_CTX, CTX_ENTRIES - 1, '0);
    for (int index = CTX_ENTRIES; index < 4096; index += rng.range(1, 400)) begin
      cfg_post(OP_READ, TARGET_CTX, index, '0);
      cfg_post(rng.chance(50) ? OP_WRITE : OP_RAW_WRITE, TARGET_CTX, index, 64'(rng.next()));
    end
    cfg_post(OP_READ, TARGET_CTX, 4095, '0);
    cfg_post(OP_WRITE, TARGET_CTX, 4095, 64'(rng.next()));
    cfg_post(OP_READ, TARGET_CTX, CTX_ENTRIES - 1, '0);
    cfg_wait_idle("index edges");
    check_reads("index edges");

    // writes to entries of the new banks while lookups of them pass
    out_percent = 80;
    gap_percent = 30;
    for (int n = 0; n < 60; n++) begin
      int address;
      logic [1023:0] slots;
      address = address_of(FIRST_NEW_BANK + rng.below(NUM_BANKS - FIRST_NEW_BANK), rng.chance(50) ? 0 : LAST_ROW);
      if (rng.chance(50)) cfg_post(OP_WRITE, TARGET_CTX, address, open_entry(address));
      else cfg_post(OP_WRITE, TARGET_CTX, address, 64'(ctx_data(1'b1, 20'(rng.next()), 4'(rng.next()), 9'(rng.next()),
                                                                  TABLE_DOMAIN, 7'(rng.next()))));
      if (rng.chance(40)) cfg_post(OP_READ, TARGET_CTX, address, '0);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int pasid;
        pasid = rng.chance(60) ? address : address_of(rng.below(NUM_BANKS), LAST_ROW);
        slots[256*lane +: 256] = lookup(ZERO_BASE, pasid);
      end
      send_group(4'hF, slots);
      wait_cycles(rng.range(0, 8));
    end
    drain("writes under lookups");
    check_reads("writes under lookups");
  endtask

  // ================================================================
  // Run: bist_fault
  // ================================================================

  // Starts a run, waits for done with busy low and reads the whole
  // status, which is then compared with the faults placed.
  task automatic bist_run(logic [NUM_MACROS-1:0] failed, int first_address [NUM_MACROS]);
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    int                     start_cycle;
    bit                     busy_seen;
    drain("traffic before BIST");
    in_low_max     = 0;
    bist_clear_due = 1'b1;
    start_cycle    = cycle;
    bist_started++;
    tap_set_run(1'b1);
    busy_seen = 1'b0;
    forever begin
      tap_read_status(2, status);
      if (status[1] === 1'b1) busy_seen = 1'b1;
      if (status[1:0] === 2'b01 && busy_seen) break;
      if (cycle - start_cycle > RUN_LIMIT) begin
        fail($sformatf("BIST not done %0d cycles after the run bit rose (done %b busy %b)", cycle - start_cycle,
                       status[0], status[1]));
        break;
      end
    end
    bist_complete++;
    tap_read_whole_status(status);

    expected    = '0;
    expected[0] = 1'b1;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      if (!failed[macro]) continue;
      expected[2 + macro]                  = 1'b1;
      expected[ADDRESS_LSB + 8*macro +: 8] = 8'(first_address[macro]);
    end
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      if (status[2 + macro] !== 1'b1) continue;
      $display("BIST RESULT: macro %0d %s failed at address 0x%02h", macro, acs_fault_pkg::macro_name[macro],
               status[ADDRESS_LSB + 8*macro +: 8]);
    end
    if (status !== expected) fail($sformatf("MBIST_STATUS %h, expected %h", status, expected));
    if (in_low_max < BIST_CYCLES) fail($sformatf("in_ready low for only %0d cycles during BIST", in_low_max));
    tap_set_run(1'b0);
    wait_ready("a BIST run");
  endtask

  task automatic run_bist_fault();
    logic [NUM_MACROS-1:0] failed;
    int                    first_address [NUM_MACROS];
    int                    addresses [4];
    out_percent = 100;
    rsp_percent = 100;
    gap_percent = 0;
    if (acs_fault_pkg::macro_count != NUM_MACROS)
      fail($sformatf("only %0d of %0d macro models found", acs_fault_pkg::macro_count, NUM_MACROS));

    // one stuck bit in each new macro alone, at the first, the last
    // and two other addresses
    addresses[0] = LAST_ROW;
    addresses[1] = 0;
    addresses[2] = rng.range(1, 127);
    addresses[3] = rng.range(128, LAST_ROW - 1);
    for (int n = 0; n < NUM_MACROS - FIRST_NEW_MACRO; n++) begin
      int macro;
      macro                = FIRST_NEW_MACRO + n;
      failed               = '0;
      failed[macro]        = 1'b1;
      first_address[macro] = addresses[n];
      acs_fault_pkg::clear_faults();
      acs_fault_pkg::place_fault(macro, first_address[macro], rng.below(64), rng.chance(50));
      note($sformatf("fault placed in macro %0d (bank %0d), model %s: address %0d bit %0d stuck at %0d", macro,
                     macro - NUM_LANES, acs_fault_pkg::macro_name[macro], first_address[macro],
                     acs_fault_pkg::fault_bit[macro], acs_fault_pkg::fault_value[macro]));
      bist_run(failed, first_address);
      if (acs_fault_pkg::fault_hits[macro] == 0) fail($sformatf("the faulty cell of macro %0d was never read", macro));
    end

    // every macro at its own address
    acs_fault_pkg::clear_faults();
    failed = '1;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      first_address[macro] = 16 * (NUM_MACROS - 1 - macro) + rng.below(16);
      acs_fault_pkg::place_fault(macro, first_address[macro], rng.below(64), rng.chance(50));
    end
    bist_run(failed, first_address);
    acs_fault_pkg::clear_faults();

    // a passing run, after which the new banks read zero
    bist_run('0, first_address);
    for (int bank = FIRST_NEW_BANK; bank < NUM_BANKS; bank++) begin
      cfg_post(OP_READ, TARGET_CTX, address_of(bank, 0), '0);
      cfg_post(OP_READ, TARGET_CTX, address_of(bank, LAST_ROW), '0);
    end
    cfg_wait_idle("reads after BIST");
    check_reads("BIST runs");
  endtask

  // ================================================================
  // Main
  // ================================================================

  task automatic finish_run();
    note($sformatf("%0d groups taken, %0d headers out, %0d configuration responses, macro reads compared %0d times",
                   sb.group_count, headers_out, cfg_answered, reads_checked));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    wait (period_ns > 0.0);
    #(WATCHDOG * period_ns);
    $display("BENCH FAIL watchdog: run=%s seed=%0d stopped after %0d cycles", test_name, seed, cycle);
    $finish;
  end

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "edges";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8;
    rng           = new(seed);
    sb            = new();
    out_percent   = 100;
    rsp_percent   = 100;
    gap_percent   = 0;
    timing_judged = 1'b0;
    drive_delay   = period / 4.0;
    period_ns     = period;

    start_run();
    tap_check_idcode();
    if (NUM_BANKS != 12) fail($sformatf("this bench is written for twelve banks, and the model has %0d", NUM_BANKS));
    cfg_post(OP_READ, TARGET_PORT, 1, '0);
    cfg_wait_idle("PORT_ID");
    case (test_name)
      "edges":      run_edges();
      "conflicts":  run_conflicts();
      "config":     run_config();
      "bist_fault": run_bist_fault();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
