// ------------------------------------------------------------------
// test_access_tb.sv   Four-state reset and memory BIST runs of acs_top
// ------------------------------------------------------------------

`timescale 1ns/1ps

module test_access_tb;

  localparam real CLK_PERIOD  = 0.8888;
  localparam real TCK_HALF    = 10.0;
  localparam int  STATUS_BITS = 110;
  localparam int  MACROS      = 12;
  localparam int  LANES       = 4;

  localparam logic [3:0] IR_CTRL   = 4'h8;
  localparam logic [3:0] IR_STATUS = 4'h9;

  logic          clk;
  logic          rst_n;
  logic          tck;
  logic          trst_n;
  logic [3:0]    in_valid;
  logic          in_ready;
  logic [1023:0] in_slot;
  logic [3:0]    out_valid;
  logic          out_ready;
  logic [7:0]    out_action;
  logic          cfg_req_valid;
  logic          cfg_req_ready;
  logic [63:0]   cfg_req_data;
  logic          cfg_rsp_valid;
  logic          cfg_rsp_ready;
  logic [63:0]   cfg_rsp_data;
  logic [15:0]   scan_out;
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
    .out_slot      (),
    .out_action    (out_action),
    .out_egress    (),
    .out_reason    (),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .scan_in       (16'b0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("test_access: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ================================================================
  // Control outputs in four states
  // ================================================================

  // Judging starts once the reset has been low for its minimum length,
  // and for tap_tdo once trst_n has acted.
  bit core_judged;
  bit tap_judged;
  int judged_cycles;
  int unknown_cycles [6];
  int groups_out;
  int responses;

  localparam string OUTPUT_NAMES [6] = '{"in_ready", "out_valid", "out_action", "cfg_req_ready",
                                         "cfg_rsp_valid", "tap_tdo"};

  always @(negedge clk) begin
    if (core_judged) begin
      judged_cycles++;
      if ($isunknown(in_ready))      unknown_cycles[0]++;
      if ($isunknown(out_valid))     unknown_cycles[1]++;
      if ($isunknown(out_action))    unknown_cycles[2]++;
      if ($isunknown(cfg_req_ready)) unknown_cycles[3]++;
      if ($isunknown(cfg_rsp_valid)) unknown_cycles[4]++;
    end
    if (tap_judged && $isunknown(tap_tdo)) unknown_cycles[5]++;
    if (out_valid !== 4'b0 && out_ready === 1'b1) groups_out++;
    if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready === 1'b1) responses++;
  end

  function automatic int report_unknowns();
    int failed;
    failed = 0;
    for (int i = 0; i < 6; i++) begin
      $display("xcheck %-14s unknown in %5d of %5d cycles after reset  %s", OUTPUT_NAMES[i], unknown_cycles[i],
               judged_cycles, unknown_cycles[i] == 0 && judged_cycles > 0 ? "pass" : "FAIL");
      if (unknown_cycles[i] != 0 || judged_cycles == 0) failed++;
    end
    return failed;
  endfunction

  // ================================================================
  // Core reset and traffic
  // ================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(CLK_PERIOD / 4);
  endtask

  // A length of 0 leaves rst_n high throughout.
  task automatic core_reset(int length);
    rst_n = length == 0;
    cycles(length);
    core_judged = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 || cfg_req_ready !== 1'b1) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("in_ready %b cfg_req_ready %b after %0d cycles", in_ready, cfg_req_ready, limit));
        return;
      end
    end
  endtask

  task automatic send_groups(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      logic taken;
      in_valid = 4'hF;
      for (int word = 0; word < 32; word++) in_slot[32*word +: 32] = $urandom;
      taken = in_ready;
      cycles(1);
      if (taken === 1'b1) sent++;
    end
    in_valid = 4'h0;
  endtask

  // Reads PORT_ID and RID entries, one request in flight at a time.
  task automatic config_reads(int count);
    for (int n = 0; n < count; n++) begin
      cfg_req_data  = {4'h1, n == 0 ? 4'h0 : 4'h1, 4'h0, 4'(n), 36'h0, 12'(n == 0 ? 1 : n)};
      cfg_req_valid = 1'b1;
      forever begin
        logic taken;
        taken = cfg_req_ready;
        cycles(1);
        if (taken === 1'b1) break;
      end
      cfg_req_valid = 1'b0;
      for (int wait_cycles = 0; cfg_rsp_valid !== 1'b1; wait_cycles++) begin
        if (wait_cycles > 200) begin
          fail("no configuration response");
          return;
        end
        cycles(1);
      end
      cycles(1);
    end
  endtask

  // ================================================================
  // TAP
  // ================================================================

  task automatic tap_clock(logic tms, logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    logic tdo;
    tap_tms = 1'b1;
    trst_n  = 1'b0;
    #(3 * TCK_HALF);
    tap_judged = 1'b1;
    trst_n = 1'b1;
    #(TCK_HALF);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through one IR or DR scan and back, least
  // significant bit first.
  task automatic tap_scan(bit instruction, int length, logic [STATUS_BITS-1:0] data_in,
                          output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_clock(1'b1, 1'b0, tdo);
    if (instruction) tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_write(logic [3:0] instruction, int length, logic [STATUS_BITS-1:0] data_in,
                           output logic [STATUS_BITS-1:0] data_out);
    logic [STATUS_BITS-1:0] ignored;
    tap_scan(1'b1, 4, STATUS_BITS'(instruction), ignored);
    if (ignored[1:0] !== 2'b01) fail($sformatf("Capture-IR gave %b, expected 01 in the low bits", ignored[3:0]));
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  // ================================================================
  // Memory BIST
  // ================================================================

  function automatic string macro_label(int number);
    if (number < LANES) return $sformatf("RID table of lane %0d", number);
    return $sformatf("bank %0d", number - LANES);
  endfunction

  task automatic run_march(output logic [STATUS_BITS-1:0] status);
    logic [STATUS_BITS-1:0] ignored;
    real                    start;
    tap_write(IR_CTRL, 1, STATUS_BITS'(1), ignored);
    start = $realtime;
    do begin
      tap_write(IR_STATUS, STATUS_BITS, '0, status);
      if ($realtime - start > 40000.0) begin
        fail($sformatf("BIST not done after 40 us, done %b busy %b", status[0], status[1]));
        break;
      end
    end while (status[0] !== 1'b1 || status[1] !== 1'b0);
    tap_write(IR_CTRL, 1, '0, ignored);
  endtask

  // One line per macro, with the model's instance and first failing
  // address, and an error for every macro whose result is not the
  // expected one.
  task automatic judge_march(logic [STATUS_BITS-1:0] status, int faulty_macro, int faulty_address);
    if ($isunknown(status)) fail($sformatf("MBIST_STATUS has unknown bits: %028h", status));
    for (int macro = 0; macro < MACROS; macro++) begin
      logic       failed;
      logic [7:0] address;
      string      model;
      bit         expected;
      failed   = status[2 + macro];
      address  = status[14 + 8 * macro +: 8];
      model    = acs_fault_pkg::macro_name[macro];
      expected = macro == faulty_macro;
      $display("bist macro %2d  %-20s %-50s %s", macro, macro_label(macro), model == "" ? "(no model found)" : model,
               failed === 1'b1 ? $sformatf("FAIL at address 0x%02h", address) : "pass");
      if (failed !== expected) fail($sformatf("macro %0d reported %b, expected %b", macro, failed, expected));
      else if (expected && address !== 8'(faulty_address))
        fail($sformatf("macro %0d first failing address 0x%02h, expected 0x%02h", macro, address, faulty_address));
    end
    if (acs_fault_pkg::macro_count != MACROS)
      fail($sformatf("%0d of %0d macro models found", acs_fault_pkg::macro_count, MACROS));
  endtask

  // ================================================================
  // Runs
  // ================================================================

  initial begin
    string                  run;
    int                     seed;
    int                     reset_length;
    int                     faulty_macro;
    int                     faulty_address;
    logic [STATUS_BITS-1:0] status;

    if (!$value$plusargs("run=%s", run)) run = "xcheck";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_length)) reset_length = 8;
    void'($urandom(seed));

    trst_n        = 1'b1;
    tck           = 1'b0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    in_valid      = 4'h0;
    in_slot       = '0;
    out_ready     = 1'b1;
    cfg_req_valid = 1'b0;
    cfg_req_data  = '0;
    cfg_rsp_ready = 1'b1;

    fork
      begin
        #(40000.0);
        fail("watchdog: run stopped after 40 us");
        void'(report_unknowns());
        $error("test_access: run %s FAILED with %0d errors", run, errors);
        $finish;
      end
    join_none

    core_reset(reset_length);
    tap_reset();
    wait_ready(400);

    if (errors == 0) case (run)
      "xcheck": begin
        send_groups(64);
        config_reads(4);
        send_groups(64);
        cycles(40);
        $display("xcheck traffic: %0d groups out, %0d configuration responses", groups_out, responses);
        if (groups_out < 128 || responses < 4) fail("the stimulus did not pass through the design");
      end
      "bist": begin
        run_march(status);
        judge_march(status, -1, 0);
      end
      "bist_fault": begin
        faulty_macro   = $urandom_range(MACROS - 1);
        faulty_address = $urandom_range(255);
        void'($value$plusargs("fault_macro=%d", faulty_macro));
        void'($value$plusargs("fault_address=%d", faulty_address));
        acs_fault_pkg::place_fault(faulty_macro, faulty_address, $urandom_range(63), $urandom_range(1));
        $display("bist fault placed in macro %0d (%s), address 0x%02h, bit %0d stuck at %0d", faulty_macro,
                 macro_label(faulty_macro), faulty_address, acs_fault_pkg::fault_bit[faulty_macro], acs_fault_pkg::fault_value[faulty_macro]);
        run_march(status);
        judge_march(status, faulty_macro, faulty_address);
        if (acs_fault_pkg::fault_hits[faulty_macro] == 0) fail("the faulty cell was never read");
      end
      default: fail($sformatf("unknown run %s", run));
    endcase

    if (report_unknowns() != 0) errors++;
    if (errors == 0) $display("test_access: run %s passed", run);
    else $error("test_access: run %s FAILED with %0d errors", run, errors);
    $finish;
  end

endmodule
