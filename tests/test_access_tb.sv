// ------------------------------------------------------------------
// test_access_tb.sv   Four-state, memory BIST and TAP runs of acs_top
// ------------------------------------------------------------------

`timescale 1ns/1ps

module test_access_tb;

  // The core clock of the 1.25 GHz grade, at which BIST runs. The
  // macro count follows the part's ACS_NUM_BANKS.
  localparam real CLK_PERIOD  = 0.8;
  localparam real TCK_HALF    = 10.0;
  localparam int  MACROS      = acs_fault_pkg::NUM_MACROS;
  localparam int  STATUS_BITS = 2 + 9 * MACROS;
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
    if ($isunknown(status)) fail($sformatf("MBIST_STATUS has unknown bits: %0h", status));
    for (int macro = 0; macro < MACROS; macro++) begin
      logic       failed;
      logic [7:0] address;
      string      model;
      bit         expected;
      failed   = status[2 + macro];
      address  = status[2 + MACROS + 8 * macro +: 8];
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
  // TAP instruction table
  // ================================================================

  // The bound must exceed the longest data register, so that the marker
  // bit gives its length.
  localparam int TABLE_BOUND = STATUS_BITS < 128 ? 128 : 256;

  string table_codes    [$];
  string table_lengths  [$];
  string table_captures [$];

  function automatic string hex_text(logic [TABLE_BOUND-1:0] value, int bits);
    string digits;
    digits = "";
    for (int digit = (bits + 3) / 4 - 1; digit >= 0; digit--) digits = {digits, $sformatf("%h", value[4*digit +: 4])};
    return {"0x", digits.toupper()};
  endfunction

  // Zeros are shifted until the register is flushed, which unloads the
  // captured value. A single one follows, and the shifts it takes to
  // reach tap_tdo give the length. The register holds zeros again at
  // Update, so the MBIST run bit stays 0.
  task automatic tap_measure(bit instruction, output int length, output logic [TABLE_BOUND-1:0] captured);
    logic tdo;
    length = -1;
    tap_clock(1'b1, 1'b0, tdo);
    if (instruction) tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);

    for (int i = 0; i < TABLE_BOUND; i++) begin
      tap_clock(1'b0, 1'b0, tdo);
      captured[i] = tdo;
    end

    for (int shift = 0; shift <= TABLE_BOUND; shift++) begin
      tap_clock(1'b0, shift == 0, tdo);
      if (tdo !== 1'b0) begin
        if (tdo === 1'b1 && shift > 0) length = shift;
        break;
      end
    end

    tap_clock(1'b1, 1'b0, tdo);
    if (tdo !== 1'b0) length = -1;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);

    for (int i = 0; i < TABLE_BOUND; i++) if (i >= length) captured[i] = 1'b0;
  endtask

  task automatic table_row(string code, bit instruction);
    int                     length;
    logic [TABLE_BOUND-1:0] captured;
    tap_measure(instruction, length, captured);
    table_codes.push_back(code);
    table_lengths.push_back(length > 0 ? $sformatf("%0d", length) : "-");
    table_captures.push_back(length > 0 ? hex_text(captured, length) : "-");
    $display("tap_table %6s %4s  %s", code, table_lengths[$], table_captures[$]);
    if (length <= 0) fail($sformatf("%s: no single marker bit reached tap_tdo within %0d shifts", code, TABLE_BOUND));
  endtask

  function automatic bit parse_hex(string text, output logic [TABLE_BOUND-1:0] value);
    value = '0;
    if (text.len() < 3 || text.substr(0, 1).tolower() != "0x") return 0;
    return $sscanf(text.substr(2, text.len() - 1), "%h", value) == 1 && !$isunknown(value);
  endfunction

  task automatic write_table(string path, string top_netlist, string lane_netlist);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end
    $fdisplay(file, "# TAP instructions of acs_top, measured by simulation after trst_n and the core reset");
    $fdisplay(file, "# top netlist\t%s", top_netlist);
    $fdisplay(file, "# lane netlist\t%s", lane_netlist);
    $fdisplay(file, "# Row ir is the instruction register. Row trst_n is the data register selected by trst_n");
    $fdisplay(file, "# with BYPASS loaded. Captures are hex, bit 0 being the first bit out of tap_tdo.");
    $fdisplay(file, "# code\tdr_bits\tcapture");
    foreach (table_codes[row]) $fdisplay(file, "%s\t%s\t%s", table_codes[row], table_lengths[row], table_captures[row]);
    $fclose(file);
  endtask

  // Every differing field is reported on its own with $error.
  task automatic compare_table(string path);
    int                     file;
    string                  line;
    string                  code;
    string                  length;
    string                  capture;
    string                  expected_length [string];
    string                  expected_capture [string];
    logic [TABLE_BOUND-1:0] measured_value;
    logic [TABLE_BOUND-1:0] expected_value;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the expected table %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      int fields;
      fields = $sscanf(line, "%s %s %s", code, length, capture);
      if (fields < 1 || code.substr(0, 0) == "#") continue;
      code = code.tolower();
      if (fields != 3 || expected_length.exists(code) || !parse_hex(capture, expected_value))
        fail($sformatf("%s: malformed or repeated row: %s", path, line));
      else begin
        expected_length[code]  = length;
        expected_capture[code] = capture;
      end
    end
    $fclose(file);
    if (expected_length.num() == 0) fail($sformatf("%s holds no rows", path));

    foreach (table_codes[row]) begin
      code = table_codes[row].tolower();
      if (!expected_length.exists(code)) begin
        errors++;
        $error("tap_table: FAIL code %s has no expected row", table_codes[row]);
        continue;
      end
      if (table_lengths[row] != expected_length[code]) begin
        errors++;
        $error("tap_table: FAIL code %s dr_bits %s, expected %s", table_codes[row], table_lengths[row],
               expected_length[code]);
      end
      void'(parse_hex(expected_capture[code], expected_value));
      if (!parse_hex(table_captures[row], measured_value) || measured_value !== expected_value) begin
        errors++;
        $error("tap_table: FAIL code %s capture %s, expected %s", table_codes[row], table_captures[row],
               expected_capture[code]);
      end
      expected_length.delete(code);
    end
    foreach (expected_length[code]) begin
      errors++;
      $error("tap_table: FAIL expected row %s was not measured", code);
    end
  endtask

  // Instruction register first, then every code, then a TAP reset with
  // BYPASS loaded, which must bring back IDCODE.
  task automatic run_tap_table();
    string                  table_path;
    string                  expected_path;
    string                  top_netlist;
    string                  lane_netlist;
    int                     trst_row;
    int                     idcode_row;
    logic [STATUS_BITS-1:0] ignored;

    if (!$value$plusargs("top_netlist=%s", top_netlist)) top_netlist = "-";
    if (!$value$plusargs("lane_netlist=%s", lane_netlist)) lane_netlist = "-";

    table_row("ir", 1'b1);

    for (int code = 0; code < 16; code++) begin
      tap_scan(1'b1, 4, STATUS_BITS'(code), ignored);
      table_row(hex_text(TABLE_BOUND'(code), 4), 1'b0);
    end

    tap_reset();
    table_row("trst_n", 1'b0);

    trst_row = table_codes.size() - 1;
    foreach (table_codes[row]) if (table_codes[row] == "0x1") idcode_row = row;
    if (table_lengths[trst_row] != table_lengths[idcode_row] || table_captures[trst_row] != table_captures[idcode_row])
      fail($sformatf("after trst_n the data register has %s bits capturing %s, IDCODE has %s bits capturing %s",
                     table_lengths[trst_row], table_captures[trst_row], table_lengths[idcode_row],
                     table_captures[idcode_row]));

    if ($value$plusargs("table=%s", table_path)) write_table(table_path, top_netlist, lane_netlist);
    if ($value$plusargs("expected=%s", expected_path)) compare_table(expected_path);
    else fail("no expected table given (+expected=PATH)");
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
    int                     watchdog_us;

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

    // The table run shifts about 2,800 tck cycles with a bound of 128
    // bits and 5,400 with 256, 56 and 108 us at 50 MHz.
    watchdog_us = run == "tap_table" ? (TABLE_BOUND > 128 ? 200 : 100) : 40;
    fork
      begin
        repeat (watchdog_us) #(1000.0);
        fail($sformatf("watchdog: run stopped after %0d us", watchdog_us));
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
      "tap_table": run_tap_table();
      default: fail($sformatf("unknown run %s", run));
    endcase

    if (report_unknowns() != 0) errors++;
    if (errors == 0) $display("test_access: run %s passed", run);
    else $error("test_access: run %s FAILED with %0d errors", run, errors);
    $finish;
  end

endmodule
