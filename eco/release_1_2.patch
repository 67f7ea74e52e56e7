diff --git a/model/acs_model.sv b/model/acs_model.sv
index c4bed29..67212fe 100644
--- a/model/acs_model.sv
+++ b/model/acs_model.sv
@@ -54,7 +54,7 @@ package acs_model;
   localparam int STATUS_UNCORRECTABLE = 2;
   localparam int STATUS_REFUSED       = 3;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h0AC5_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1AC5_0001;
 
   function automatic string reason_name(logic [3:0] code);
     case (code)
@@ -330,8 +330,13 @@ package acs_model;
       rid = data;
       if (!rid.valid) return block(result, RID_INVALID);
 
+      // completion routing
       if (kind == CLASS_COMPLETION) begin
         if (dest == port.upstream_port) return result;
+        if (dest == port.own_port) begin
+          if (rid.uf) return redirect(result, port);
+          return block(result, LOOPBACK);
+        end
         if (rid.cr) return redirect(result, port);
         return result;
       end
diff --git a/rtl/common/acs_pkg.sv b/rtl/common/acs_pkg.sv
index 25780ef..e70478f 100644
--- a/rtl/common/acs_pkg.sv
+++ b/rtl/common/acs_pkg.sv
@@ -164,7 +164,7 @@ package acs_pkg;
 
   // ---- identification ------------------------------------------------
 
-  localparam logic [31:0] IDCODE  = 32'h0AC5_0001;
+  localparam logic [31:0] IDCODE  = 32'h1AC5_0001;
 
   // ---- SEC-DED (64,57) encode ----------------------------------------
 
diff --git a/rtl/lane/lane_access_check.sv b/rtl/lane/lane_access_check.sv
index c961501..4c999f6 100644
--- a/rtl/lane/lane_access_check.sv
+++ b/rtl/lane/lane_access_check.sv
@@ -94,7 +94,16 @@ module lane_access_check
       action = ACT_BLOCK;
       reason = in_fields.reason;
     end else if (in_fields.completion) begin
-      if (!dest_upstream && in_fields.completion_redirect) begin
+      if (dest_upstream) begin
+        action = ACT_FORWARD;
+      end else if (dest_own) begin
+        if (in_fields.upstream_forward) begin
+          action = ACT_REDIRECT;
+        end else begin
+          action = ACT_BLOCK;
+          reason = RSN_LOOPBACK;
+        end
+      end else if (in_fields.completion_redirect) begin
         action = ACT_REDIRECT;
       end
     end else if (request) begin
diff --git a/tb/acs_tb.sv b/tb/acs_tb.sv
index 9a25eda..176034b 100644
--- a/tb/acs_tb.sv
+++ b/tb/acs_tb.sv
@@ -181,6 +181,18 @@ module acs_tb;
   int            others_seen;
   int            rewrites_seen;
 
+  // directed completions and the outcome that the routing rule gives
+  typedef struct {
+    logic [255:0] header;
+    int           lane;
+    logic [1:0]   action;
+    logic [8:0]   egress;
+    logic [3:0]   reason;
+  } completion_case_t;
+
+  completion_case_t completion_cases [$];
+  int               completion_cases_seen;
+
   always @(posedge clk) begin
     if (rst_n !== 1'b1) edges_since_release = 0;
     else edges_since_release++;
@@ -442,9 +454,27 @@ module acs_tb;
     if (kind == CLASS_OTHER) others_seen++;
     if (kind == CLASS_COMPLETION && out_action[2*lane +: 2] == REDIRECT) completion_redirects++;
     if (kind == CLASS_COMPLETION && out_action[2*lane +: 2] == FORWARD) completion_forwards++;
+    if (kind == CLASS_COMPLETION) check_completion_case(lane, header);
     if (out_slot[256*lane +: 256] !== header) rewrites_seen++;
   endfunction
 
+  function automatic void check_completion_case(int lane, logic [255:0] header);
+    foreach (completion_cases[k]) begin
+      completion_case_t expected;
+      if (completion_cases[k].lane != lane || completion_cases[k].header != header) continue;
+      expected = completion_cases[k];
+      if (out_action[2*lane +: 2] !== expected.action || out_egress[9*lane +: 9] !== expected.egress ||
+          out_reason[4*lane +: 4] !== expected.reason)
+        fail($sformatf("completion to port %0d from ID %04h in slot %0d left with action %0d egress %03h reason %0d, expected %0d %03h %0d",
+                       header[7*32 +: 4], header[2*32 + 16 +: 16], lane, out_action[2*lane +: 2],
+                       out_egress[9*lane +: 9], out_reason[4*lane +: 4], expected.action, expected.egress,
+                       expected.reason));
+      completion_cases.delete(k);
+      completion_cases_seen++;
+      return;
+    end
+  endfunction
+
   // ================================================================
   // Group timing
   // ================================================================
@@ -1103,7 +1133,7 @@ module acs_tb;
   task automatic tap_check_idcode();
     logic [127:0] captured;
     tap_scan(1'b0, 32, 128'(rng.next()), captured);
-    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %08h", captured[31:0]));
+    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %08h, expected %08h", captured[31:0], IDCODE_VALUE));
   endtask
 
   // Polls done and busy, then reads the whole status register.
@@ -2212,6 +2242,153 @@ module acs_tb;
     end
   endtask
 
+  // ---- completion routing --------------------------------------------
+
+  // Entry k of the completion table has uf = k[1] and cr = k[0]. Each
+  // row gives the action of a completion that passes the RID checks,
+  // by entry, for one kind of destination port.
+  localparam logic [15:0] COMPLETION_RID_BASE = 16'h4400;
+  localparam logic [1:0]  TO_UPSTREAM [4]     = '{FORWARD, FORWARD, FORWARD, FORWARD};
+  localparam logic [1:0]  TO_OWN      [4]     = '{BLOCK, BLOCK, REDIRECT, REDIRECT};
+  localparam logic [1:0]  TO_OTHER    [4]     = '{FORWARD, REDIRECT, FORWARD, REDIRECT};
+
+  logic [3:0]  completion_upstream;
+  int          completion_counts [NUM_LANES][3];
+  logic [15:0] first_blocked [NUM_LANES];
+
+  task automatic completion_port(logic [3:0] own, logic [3:0] upstream);
+    drain();
+    void'(cfg_post(OP_WRITE, TARGET_PORT, 0, port_cfg_data(COMPLETION_RID_BASE, 8'h44, 8'h44, own, upstream)));
+    cfg_wait_idle();
+    completion_upstream = upstream;
+  endtask
+
+  task automatic completion_counters_clear();
+    for (int lane = 0; lane < NUM_LANES; lane++) void'(cfg_post(OP_WRITE, TARGET_STATUS, 4 * lane + 3, '0));
+    cfg_wait_idle();
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      for (int counter = 0; counter < 3; counter++) completion_counts[lane][counter] = 0;
+      first_blocked[lane] = '0;
+    end
+  endtask
+
+  // A completion with the outcome that the rule gives, kept for the
+  // check on the east port
+  function automatic logic [255:0] completion_case(int lane, logic [15:0] completer_id, logic [3:0] dest,
+                                                   logic [1:0] action, logic [3:0] reason);
+    header_fields_t   fields;
+    completion_case_t entry;
+    fields              = request_fields(rng.chance(50) ? 8'h0A : 8'h4A, 16'(rng.next()), 20'(rng.next()), dest);
+    fields.completer_id = completer_id;
+    fields.at           = 2'(rng.below(4));
+    fields.ohc_a        = rng.chance(50);
+    entry.header        = build_header(fields, rng.bits256());
+    entry.lane          = lane;
+    entry.action        = action;
+    entry.reason        = reason;
+    case (action)
+      FORWARD:  entry.egress = port_mask(dest);
+      REDIRECT: entry.egress = port_mask(completion_upstream);
+      default:  entry.egress = '0;
+    endcase
+    completion_cases.push_back(entry);
+    if (action == BLOCK && completion_counts[lane][2] == 0) first_blocked[lane] = completer_id;
+    completion_counts[lane][action - 1]++;
+    return entry.header;
+  endfunction
+
+  // Every entry to each of three destinations, with the row of actions
+  // for each, one case per lane and group, so that each lane routes
+  // every case once
+  task automatic send_completion_table(logic [3:0] dests [3], logic [1:0] rows [3][4]);
+    for (int g = 0; g < 12; g++) begin
+      logic [1023:0] slots;
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int         n;
+        int         entry;
+        logic [1:0] action;
+        n      = (g + lane) % 12;
+        entry  = n % 4;
+        action = rows[n / 4][entry];
+        slots[256*lane +: 256] = completion_case(lane, COMPLETION_RID_BASE + 16'(entry), dests[n / 4], action,
+                                                 action == BLOCK ? LOOPBACK : 4'd0);
+      end
+      send_group(4'hF, slots);
+    end
+  endtask
+
+  task automatic completion_counters_expect(string what);
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      for (int counter = 0; counter < 3; counter++)
+        status_expect(4 * lane + counter, 32'(completion_counts[lane][counter]), what);
+      status_expect(4 * lane + 3, completion_counts[lane][2] > 0 ? {1'b1, 11'd0, LOOPBACK, first_blocked[lane]} : '0,
+                    what);
+    end
+  endtask
+
+  task automatic run_completion_routing();
+    logic [1023:0] slots;
+    logic [15:0]   range_ids [NUM_LANES];
+    logic [3:0]    range_reasons [NUM_LANES];
+    int            sent;
+
+    // The other controls of each entry are random, since completions
+    // read none of them.
+    completion_port(4'd5, 4'd2);
+    for (int k = 0; k < 4; k++) begin
+      logic [7:0] controls;
+      controls = random_controls(50) & ~(CTL_UF | CTL_CR);
+      if (k[1]) controls |= CTL_UF;
+      if (k[0]) controls |= CTL_CR;
+      void'(cfg_post(OP_WRITE, TARGET_RID, k, 64'(rid_data(1'b1, controls, rng.chance(50), 20'(rng.next()),
+                                                           12'(rng.next()), 16'(rng.next())))));
+    end
+    void'(cfg_post(OP_WRITE, TARGET_RID, 4, 64'(rid_data(1'b0, CTL_CR, 1'b1, 20'd15, 12'd0, 16'd0))));
+    void'(cfg_post(OP_RAW_WRITE, TARGET_RID, 5,
+                   flip(secded_encode(rid_data(1'b1, CTL_UF | CTL_CR, 1'b1, 20'd15, 12'd0, 16'd0)), 9, 40)));
+    cfg_wait_idle();
+
+    // Port 5 with port 2 upstream. The first block in every lane is a
+    // completion to port 5, which counter 3 must capture.
+    completion_counters_clear();
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      slots[256*lane +: 256] = completion_case(lane, COMPLETION_RID_BASE + 16'(lane % 2), 4'd5, BLOCK, LOOPBACK);
+    send_group(4'hF, slots);
+    send_completion_table('{4'd2, 4'd5, 4'd7}, '{TO_UPSTREAM, TO_OWN, TO_OTHER});
+    drain();
+    completion_counters_expect("after completions to port 5, port 2 upstream");
+
+    // RID checks come first: an entry that is not valid, an
+    // uncorrectable entry, and IDs below and above the table
+    range_ids     = '{COMPLETION_RID_BASE + 16'd4, COMPLETION_RID_BASE + 16'd5, COMPLETION_RID_BASE - 16'd1,
+                      COMPLETION_RID_BASE + 16'd256};
+    range_reasons = '{RID_INVALID, RID_ECC, RID_RANGE, RID_RANGE};
+    for (int g = 0; g < NUM_LANES; g++) begin
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        slots[256*lane +: 256] = completion_case(lane, range_ids[(g + lane) % NUM_LANES], 4'd5, BLOCK,
+                                                 range_reasons[(g + lane) % NUM_LANES]);
+      send_group(4'hF, slots);
+    end
+
+    // Port 4 is its own upstream port, so a completion to it forwards
+    // whatever uf says, and port 5 counts as any other port.
+    completion_port(4'd4, 4'd4);
+    completion_counters_clear();
+    send_completion_table('{4'd4, 4'd5, 4'd7}, '{TO_UPSTREAM, TO_OTHER, TO_OTHER});
+    for (int g = 0; g < NUM_LANES; g++) begin
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        slots[256*lane +: 256] = completion_case(lane, COMPLETION_RID_BASE + 16'((g + lane) % 4), 4'd4, FORWARD, 4'd0);
+      send_group(4'hF, slots);
+    end
+    drain();
+    completion_counters_expect("after completions with port 4 its own upstream port");
+
+    sent = completion_cases_seen + completion_cases.size();
+    if (completion_cases.size() != 0)
+      fail($sformatf("%0d of %0d directed completions never left", completion_cases.size(), sent));
+    note($sformatf("directed completions: %0d checked against the routing rule", completion_cases_seen));
+  endtask
+
   task automatic run_checks();
     out_mode           = OUT_RANDOM;
     out_percent        = 90;
@@ -2238,6 +2415,8 @@ module acs_tb;
       drain();
     end
 
+    run_completion_routing();
+
     for (int code = 1; code < 16; code++)
       if (reason_seen[code] == 0) fail($sformatf("no header blocked with reason %0d (%s)", code, reason_name(4'(code))));
     for (int action = 1; action < 4; action++)
diff --git a/tb/lane_tb.sv b/tb/lane_tb.sv
index 1e284e2..d303d83 100644
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -517,6 +517,7 @@ module lane_tb;
     // Completions
     if (completion) begin
       if (dest == upstream_port) return forward(item, dest);
+      if (dest == own_port) return rid.uf ? redirect(item) : block(item, RSN_LOOPBACK);
       return rid.cr ? redirect(item) : forward(item, dest);
     end
 
@@ -759,6 +760,39 @@ module lane_tb;
   int responses_checked      = 0;
   int timed_exits            = 0;
 
+  // ================================================================
+  // Directed completions
+  // ================================================================
+
+  // Each directed completion carries the outcome that the routing rule
+  // gives, which the east port must show whatever the model says.
+  typedef struct {
+    logic [255:0] slot;
+    logic [1:0]   action;
+    logic [3:0]   reason;
+    logic [8:0]   egress;
+  } completion_case_t;
+
+  completion_case_t completion_cases [$];
+  int               completion_cases_checked = 0;
+  int               completion_counts [3];
+  logic [15:0]      completion_first_block;
+
+  function automatic void check_completion_case(logic [255:0] slot);
+    foreach (completion_cases[n]) begin
+      completion_case_t expected;
+      if (completion_cases[n].slot != slot) continue;
+      expected = completion_cases[n];
+      if (hdr_out_action !== expected.action || hdr_out_reason !== expected.reason || hdr_out_egress !== expected.egress)
+        fail($sformatf("completion to port %0d from ID 0x%04h left with action %0d reason %0d egress 0x%03h, the rule gives %0d %0d 0x%03h",
+                       slot[SLOT_DEST_LSB +: 4], slot[SLOT_COMPLETER_LSB +: ID_BITS], hdr_out_action,
+                       hdr_out_reason, hdr_out_egress, expected.action, expected.reason, expected.egress));
+      completion_cases.delete(n);
+      completion_cases_checked++;
+      return;
+    end
+  endfunction
+
   // ================================================================
   // Cycle step
   // ================================================================
@@ -985,6 +1019,7 @@ module lane_tb;
 
     if (!expected.seen) begin
       exits[0].seen = 1'b1;
+      if (expected.completion) check_completion_case(expected.slot);
       if (exact_timing && cycle != expected.taken + LATENCY)
         fail($sformatf("header taken in cycle %0d left in cycle %0d, expected %0d",
                        expected.taken, cycle, expected.taken + LATENCY));
@@ -1335,6 +1370,104 @@ module lane_tb;
     end
   endfunction
 
+  // Entries 0 to 3 of the completion set have uf = k[1] and cr = k[0],
+  // entry 4 is not valid and entry 5 is uncorrectable. None of them is
+  // in the pool, so random headers never read them.
+  int completion_entries [6];
+
+  function automatic void offer_completion_entries();
+    for (int k = 0; k < 6; k++) begin
+      int         index;
+      bit         used;
+      rid_entry_t entry;
+      do begin
+        index = below(256);
+        used  = in_pool(index);
+        for (int j = 0; j < k; j++) if (completion_entries[j] == index) used = 1'b1;
+      end while (used);
+      completion_entries[k] = index;
+      entry       = random_rid_entry();
+      entry.valid = k != 4;
+      entry.uf    = k[1] || k == 5;
+      entry.cr    = k[0];
+      offer_rid_write(index, k == 5 ? flip_bits(encode(entry), 2) : encode(entry));
+    end
+  endfunction
+
+  function automatic void offer_completion(logic [15:0] completer_id, logic [3:0] dest, logic [1:0] action,
+                                           logic [3:0] reason);
+    header_t          header;
+    offer_t           offer;
+    completion_case_t entry;
+    header              = random_header();
+    header.header_type  = chance(50) ? TYPE_COMPLETION : TYPE_COMPLETION_DATA;
+    header.completer_id = completer_id;
+    header.dest         = dest;
+    offer               = '{default: '0};
+    offer.slot          = build_slot(header);
+    offers.push_back(offer);
+
+    entry.slot   = offer.slot;
+    entry.action = action;
+    entry.reason = reason;
+    case (action)
+      ACT_FORWARD:  entry.egress = port_mask(dest);
+      ACT_REDIRECT: entry.egress = port_mask(upstream_port);
+      default:      entry.egress = '0;
+    endcase
+    completion_cases.push_back(entry);
+    if (action == ACT_BLOCK && completion_counts[2] == 0) completion_first_block = completer_id;
+    completion_counts[action - 1]++;
+  endfunction
+
+  // Every entry of the completion set to the upstream port, the lane's
+  // own port and one other port. The counters are cleared with nothing
+  // in flight and read once the completions have left, so they count
+  // these alone, and counter 3 holds the LOOPBACK block sent first.
+  localparam logic [1:0] TO_OWN   [4] = '{ACT_BLOCK, ACT_BLOCK, ACT_REDIRECT, ACT_REDIRECT};
+  localparam logic [1:0] TO_OTHER [4] = '{ACT_FORWARD, ACT_REDIRECT, ACT_FORWARD, ACT_REDIRECT};
+
+  task automatic run_completion_table(logic [3:0] other_port);
+    bit          own_distinct;
+    logic [31:0] capture;
+
+    own_distinct = own_port != upstream_port;
+    drain();
+    offer_status_clear();
+    completion_counts      = '{default: 0};
+    completion_first_block = '0;
+
+    if (own_distinct) offer_completion(rid_base + 16'(completion_entries[0]), own_port, ACT_BLOCK, RSN_LOOPBACK);
+    for (int k = 0; k < 4; k++) begin
+      logic [15:0] id;
+      id = rid_base + 16'(completion_entries[k]);
+      offer_completion(id, upstream_port, ACT_FORWARD, RSN_NONE);
+      if (own_distinct) offer_completion(id, own_port, TO_OWN[k], TO_OWN[k] == ACT_BLOCK ? RSN_LOOPBACK : RSN_NONE);
+      offer_completion(id, other_port, TO_OTHER[k], RSN_NONE);
+    end
+
+    // RID checks come before the routing
+    if (own_distinct) begin
+      offer_completion(rid_base + 16'(completion_entries[4]), own_port, ACT_BLOCK, RSN_RID_INVALID);
+      offer_completion(rid_base + 16'(completion_entries[5]), own_port, ACT_BLOCK, RSN_RID_ECC);
+      offer_completion(rid_base - 16'd1, own_port, ACT_BLOCK, RSN_RID_RANGE);
+      offer_completion(rid_base + 16'd256, own_port, ACT_BLOCK, RSN_RID_RANGE);
+    end
+    drain();
+    offer_counter_reads();
+    drain();
+
+    // The reads were held to the model's counters, and these to the rule.
+    capture = completion_counts[2] > 0 ? {1'b1, 11'd0, RSN_LOOPBACK, completion_first_block} : '0;
+    for (int n = 0; n < 3; n++)
+      if (counter[n] != 32'(completion_counts[n]))
+        fail($sformatf("counter %0d after the completions with port %0d own and port %0d upstream is %0d, the rule gives %0d",
+                       n, own_port, upstream_port, counter[n], completion_counts[n]));
+    if (counter[3] != capture)
+      fail($sformatf("counter 3 after the completions with port %0d own and port %0d upstream is 0x%08h, the rule gives 0x%08h",
+                     own_port, upstream_port, counter[3], capture));
+  endtask
+
   // ================================================================
   // Runs
   // ================================================================
@@ -1347,12 +1480,14 @@ module lane_tb;
     out_ready_percent = 100;
     gap_percent       = 25;
     start_lane();
+    offer_completion_entries();
     foreach (rid_pool[n]) offer_maint(MOP_READ, TGT_RID, 8'(rid_pool[n]), random64());
     offer_counter_reads();
     offer_routing_headers();
     offer_random_headers(200);
     offer_counter_reads();
     drain();
+    run_completion_table(4'd5);
 
     // Second port setting, with the bus range below the RID window's
     // upper bus and port 8 upstream
@@ -1361,6 +1496,13 @@ module lane_tb;
     offer_random_headers(200);
     offer_counter_reads();
     drain();
+    run_completion_table(4'd12);
+
+    // Port 6 as its own upstream port
+    set_port_config(16'h2A80, 8'h29, 8'h2A, 4'd6, 4'd6);
+    run_completion_table(4'd2);
+    if (completion_cases.size() != 0) fail($sformatf("%0d directed completions never left", completion_cases.size()));
+    note($sformatf("%0d directed completions held to the routing rule", completion_cases_checked));
 
     for (int code = 1; code < 16; code++)
       if (reason_seen[code] == 0) fail($sformatf("reason %0d never produced", code));
diff --git a/tests/cases/tap_instructions.txt b/tests/cases/tap_instructions.txt
index c67313e..21e0151 100644
--- a/tests/cases/tap_instructions.txt
+++ b/tests/cases/tap_instructions.txt
@@ -12,7 +12,7 @@
 # code   dr_bits  capture
 ir       4        0x1
 0x0      1        0x0
-0x1      32       0x0AC50001
+0x1      32       0x1AC50001
 0x2      1        0x0
 0x3      1        0x0
 0x4      1        0x0
@@ -27,4 +27,4 @@ ir       4        0x1
 0xD      1        0x0
 0xE      1        0x0
 0xF      1        0x0
-trst_n   32       0x0AC50001
+trst_n   32       0x1AC50001
diff --git a/tests/cases/tap_instructions_bad.txt b/tests/cases/tap_instructions_bad.txt
index 9bc490e..1e86f07 100644
--- a/tests/cases/tap_instructions_bad.txt
+++ b/tests/cases/tap_instructions_bad.txt
@@ -3,13 +3,13 @@
 # ------------------------------------------------------------------
 
 # The expected table with two faults: code 0x9 is given 111 bits
-# and code 0x1 the IDCODE 0x0AC50003. The table run must report
+# and code 0x1 the IDCODE 0x1AC50003. The table run must report
 # both, and no other row.
 
 # code   dr_bits  capture
 ir       4        0x1
 0x0      1        0x0
-0x1      32       0x0AC50003
+0x1      32       0x1AC50003
 0x2      1        0x0
 0x3      1        0x0
 0x4      1        0x0
@@ -24,4 +24,4 @@ ir       4        0x1
 0xD      1        0x0
 0xE      1        0x0
 0xF      1        0x0
-trst_n   32       0x0AC50001
+trst_n   32       0x1AC50001
