// ------------------------------------------------------------------
// scan_shift_tb.sv   Shift test through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LANE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 16;
`endif
  localparam real PERIOD     = 10.0;
  localparam int  MAX_LENGTH = 4096;
  localparam int  COMPARED   = 200;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ================================================================
  // Netlist under test
  // ================================================================

`ifdef SCAN_LANE
  acs_lane dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .hdr_in_valid        (1'b0),
    .hdr_in_slot         (256'b0),
    .hdr_out_ready       (1'b0),
    .hdr_out_valid       (),
    .hdr_out_slot        (),
    .hdr_out_action      (),
    .hdr_out_egress      (),
    .hdr_out_reason      (),
    .bank_req_valid      (),
    .bank_req_read       (),
    .bank_req_addr       (),
    .bank_req_maint      (),
    .bank_rsp_valid      (1'b0),
    .bank_rsp_data       (64'b0),
    .front_hold          (1'b0),
    .back_hold           (1'b0),
    .maint_valid         (1'b0),
    .maint_op            (2'b0),
    .maint_target        (2'b0),
    .maint_index         (8'b0),
    .maint_data          (64'b0),
    .maint_rsp_valid     (),
    .maint_rsp_data      (),
    .maint_rsp_status    (),
    .bist_en             (1'b0),
    .bist_we             (1'b0),
    .bist_addr           (8'b0),
    .bist_data           (1'b0),
    .bist_fail           (),
    .cfg_rid_base        (16'b0),
    .cfg_secondary_bus   (8'b0),
    .cfg_subordinate_bus (8'b0),
    .cfg_own_port        (4'b0),
    .cfg_upstream_port   (4'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode)
  );
`else
  acs_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .in_valid      (4'b0),
    .in_ready      (),
    .in_slot       (1024'b0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_slot      (),
    .out_action    (),
    .out_egress    (),
    .out_reason    (),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (),
    .cfg_req_data  (64'b0),
    .cfg_rsp_valid (),
    .cfg_rsp_ready (1'b0),
    .cfg_rsp_data  (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       ()
  );
`endif

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // ================================================================
  // Expected chains
  // ================================================================

  int length [CHAINS];
  int parity [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read %s", path);
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_parity) != 3) continue;
      if (chain < 0 || chain >= CHAINS || chain_length <= 0 || chain_length > MAX_LENGTH)
        $fatal(1, "scan_shift: bad row in %s: %s", path, line);
      length[chain] = chain_length;
      parity[chain] = chain_parity;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] < 0) $fatal(1, "scan_shift: chain %0d missing from %s", i, path);
  endtask

  // ================================================================
  // Shift
  // ================================================================

  logic [CHAINS-1:0] pattern [MAX_LENGTH + COMPARED + 2];
  int                measured   [CHAINS];
  int                mismatches [CHAINS];
  int                unknowns   [CHAINS];
  int                compared   [CHAINS];

  // Pattern bit e is driven after rising edge e and shifted in at edge
  // e+1. The value sampled just ahead of edge e+1 is the chain's state
  // after edge e. Every cell starts unknown, so scan_out turns known
  // exactly after as many edges as the chain has flops.
  initial begin
    int seed;
    int longest;
    int failed;
    logic [CHAINS-1:0] sample;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_chains();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) longest = length[i] > longest ? length[i] : longest;
    for (int e = 0; e < longest + COMPARED + 2; e++) pattern[e] = CHAINS'({$urandom, $urandom});
    for (int i = 0; i < CHAINS; i++) begin
      measured[i]   = -1;
      mismatches[i] = 0;
      unknowns[i]   = 0;
      compared[i]   = 0;
    end

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = pattern[0];

    for (int e = 1; e <= longest + COMPARED; e++) begin
      @(negedge clk);
      scan_in = pattern[e];
      #(PERIOD / 2 - 0.5);
      sample = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        if (measured[i] < 0 && !$isunknown(sample[i])) measured[i] = e;
        if (e < length[i] || e >= length[i] + COMPARED) continue;
        compared[i]++;
        if ($isunknown(sample[i])) unknowns[i]++;
        else if (sample[i] !== (pattern[e - length[i]][i] ^ parity[i][0])) mismatches[i]++;
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit pass;
      pass = measured[i] == length[i] && mismatches[i] == 0 && unknowns[i] == 0 && compared[i] == COMPARED;
      $display("scan chain %2d  length %4d  measured %4d  parity %0d  compared %3d  mismatches %3d  unknown %3d  %s",
               i, length[i], measured[i], parity[i], compared[i], mismatches[i], unknowns[i], pass ? "pass" : "FAIL");
      if (!pass) failed++;
    end
    if (failed == 0) $display("scan_shift: %0d chains pass", CHAINS);
    else $error("scan_shift: %0d of %0d chains FAIL", failed, CHAINS);
    $finish;
  end

endmodule
