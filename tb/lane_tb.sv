// ------------------------------------------------------------------
// lane_tb.sv   Self-checking testbench of acs_lane at its ports
// ------------------------------------------------------------------

`timescale 1ns/1ps

module lane_tb;

  import acs_pkg::*;

  // ================================================================
  // Settings
  // ================================================================

  localparam int RESET_MIN      = 8;
  localparam int LATENCY        = 12;
  localparam int LAUNCH_DELAY   = 6;
  localparam int RELEASE_TO_OUT = 4;
  localparam int BIST_DELAY     = 3;
  localparam int MAINT_SPACING  = 3;
  localparam int POOL_SIZE      = 48;
  localparam int WATCHDOG       = 40000;
  localparam int MAX_ERRORS     = 20;

  localparam logic [15:0] DOMAIN_MAIN     = 16'h1111;
  localparam logic [15:0] DOMAIN_OTHER    = 16'h2222;

  // Port registers. The RID window spans two buses, and source
  // validation passes for one of them.
  logic [15:0] rid_base;
  logic [7:0]  secondary_bus;
  logic [7:0]  subordinate_bus;
  logic [3:0]  own_port;
  logic [3:0]  upstream_port;

  string test_name;
  int    seed;
  real   period_ns;
  real   drive_delay;
  int    error_count = 0;
  int    cycle       = 0;

  // ================================================================
  // Design under test
  // ================================================================

  logic                     clk;
  logic                     rst_n;
  logic                     hdr_in_valid;
  logic [SLOT_BITS-1:0]     hdr_in_slot;
  logic                     hdr_out_valid;
  logic [SLOT_BITS-1:0]     hdr_out_slot;
  logic [1:0]               hdr_out_action;
  logic [PORT_BITS-1:0]     hdr_out_egress;
  logic [3:0]               hdr_out_reason;
  logic                     hdr_out_ready;
  logic                     bank_req_valid;
  logic                     bank_req_read;
  logic [CTX_ADDR_BITS-1:0] bank_req_addr;
  logic                     bank_req_maint;
  logic                     bank_rsp_valid;
  logic [WORD_BITS-1:0]     bank_rsp_data;
  logic                     front_hold;
  logic                     back_hold;
  logic                     maint_valid;
  logic [1:0]               maint_op;
  logic [1:0]               maint_target;
  logic [7:0]               maint_index;
  logic [WORD_BITS-1:0]     maint_data;
  logic                     maint_rsp_valid;
  logic [WORD_BITS-1:0]     maint_rsp_data;
  logic [1:0]               maint_rsp_status;
  logic [ID_BITS-1:0]       cfg_rid_base;
  logic [7:0]               cfg_secondary_bus;
  logic [7:0]               cfg_subordinate_bus;
  logic [3:0]               cfg_own_port;
  logic [3:0]               cfg_upstream_port;
  logic                     bist_en;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_fail;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;
  logic                     scan_en;
  logic                     scan_mode;

  acs_lane dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hdr_in_valid        (hdr_in_valid),
    .hdr_in_slot         (hdr_in_slot),
    .hdr_out_valid       (hdr_out_valid),
    .hdr_out_slot        (hdr_out_slot),
    .hdr_out_action      (hdr_out_action),
    .hdr_out_egress      (hdr_out_egress),
    .hdr_out_reason      (hdr_out_reason),
    .hdr_out_ready       (hdr_out_ready),
    .bank_req_valid      (bank_req_valid),
    .bank_req_read       (bank_req_read),
    .bank_req_addr       (bank_req_addr),
    .bank_req_maint      (bank_req_maint),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_data       (bank_rsp_data),
    .front_hold          (front_hold),
    .back_hold           (back_hold),
    .maint_valid         (maint_valid),
    .maint_op            (maint_op),
    .maint_target        (maint_target),
    .maint_index         (maint_index),
    .maint_data          (maint_data),
    .maint_rsp_valid     (maint_rsp_valid),
    .maint_rsp_data      (maint_rsp_data),
    .maint_rsp_status    (maint_rsp_status),
    .cfg_rid_base        (cfg_rid_base),
    .cfg_secondary_bus   (cfg_secondary_bus),
    .cfg_subordinate_bus (cfg_subordinate_bus),
    .cfg_own_port        (cfg_own_port),
    .cfg_upstream_port   (cfg_upstream_port),
    .bist_en             (bist_en),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (bist_fail),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode)
  );

  // ================================================================
  // Reporting
  // ================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH ERROR run=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, run stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE run=%s cycle=%0d: %s", test_name, cycle, message);
  endfunction

  // ================================================================
  // Random source
  // ================================================================

  // The bench keeps its own generator, so that a seed gives the same
  // stimulus on the RTL and on every netlist start state.
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // ================================================================
  // SEC-DED (64,57)
  // ================================================================

  function automatic bit is_check_position(int position);
    return position == 0 || (position & (position - 1)) == 0;
  endfunction

  function automatic logic [63:0] encode(logic [56:0] data);
    logic [63:0] word;
    int          next;
    word = '0;
    next = 0;
    for (int position = 3; position < 64; position++) begin
      if (!is_check_position(position)) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int j = 0; j < 6; j++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 64; position++)
        if (position[j]) parity ^= word[position];
      word[1 << j] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic logic [56:0] extract(logic [63:0] word);
    logic [56:0] data;
    int          next;
    data = '0;
    next = 0;
    for (int position = 3; position < 64; position++) begin
      if (!is_check_position(position)) begin
        data[next] = word[position];
        next++;
      end
    end
    return data;
  endfunction

  // Status 0 clean, 1 corrected, 2 uncorrectable. An uncorrectable
  // word gives its stored data bits.
  function automatic logic [1:0] decode(logic [63:0] word, output logic [56:0] data);
    logic [5:0] syndrome;
    syndrome = '0;
    for (int position = 1; position < 64; position++)
      if (word[position]) syndrome ^= 6'(position);
    if (^word) begin
      word[syndrome] = ~word[syndrome];
      data = extract(word);
      return 2'd1;
    end
    data = extract(word);
    return (syndrome != 0) ? 2'd2 : 2'd0;
  endfunction

  function automatic logic [63:0] flip_bits(logic [63:0] word, int count);
    int first;
    int second;
    first       = below(64);
    second      = (first + 1 + below(63)) % 64;
    word[first] = ~word[first];
    if (count > 1) word[second] = ~word[second];
    return word;
  endfunction

  // ================================================================
  // Table entries
  // ================================================================

  typedef struct packed {
    logic [15:0] domain;
    logic [11:0] context_base;
    logic [19:0] pasid_limit;
    logic        pasid_enable;
    logic        dt;
    logic        ec;
    logic        uf;
    logic        cr;
    logic        rr;
    logic        tb;
    logic        sv;
    logic        valid;
  } rid_entry_t;

  typedef struct packed {
    logic [6:0]  reserved;
    logic [15:0] domain;
    logic [8:0]  egress_mask;
    logic        privileged;
    logic        execute;
    logic        write;
    logic        read;
    logic [19:0] host_pasid;
    logic        valid;
  } context_entry_t;

  logic [63:0] rid_word     [256];
  bit          rid_written  [256];
  logic [63:0] context_word [NUM_BANKS * 256];
  int          rid_pool     [$];

  function automatic rid_entry_t random_rid_entry();
    rid_entry_t entry;
    entry              = rid_entry_t'(57'(random64()));
    entry.valid        = chance(94);
    entry.sv           = chance(40);
    entry.tb           = chance(30);
    entry.rr           = chance(30);
    entry.cr           = chance(50);
    entry.uf           = chance(50);
    entry.ec           = chance(40);
    entry.dt           = chance(40);
    entry.pasid_enable = chance(85);
    case (below(3))
      0:       entry.pasid_limit = 20'h0000F;
      1:       entry.pasid_limit = 20'h0003F;
      default: entry.pasid_limit = 20'hFFFFF;
    endcase
    entry.context_base = chance(88) ? 12'(below(NUM_BANKS * 256 - 256)) : 12'(NUM_BANKS * 256 - 8 + below(8));
    entry.domain       = chance(85) ? DOMAIN_MAIN : DOMAIN_OTHER;
    return entry;
  endfunction

  function automatic context_entry_t random_context_entry();
    context_entry_t entry;
    entry             = context_entry_t'(57'(random64()));
    entry.valid       = chance(92);
    entry.read        = chance(85);
    entry.write       = chance(85);
    entry.execute     = chance(70);
    entry.privileged  = chance(50);
    entry.egress_mask = 9'(random64()) | 9'(random64());
    entry.domain      = chance(90) ? DOMAIN_MAIN : DOMAIN_OTHER;
    return entry;
  endfunction

  // A few words of each table carry one or two flipped bits.
  function automatic logic [63:0] stored_word(logic [56:0] data, int single_percent, int double_percent);
    int draw;
    draw = below(100);
    if (draw < double_percent) return flip_bits(encode(data), 2);
    if (draw < double_percent + single_percent) return flip_bits(encode(data), 1);
    return encode(data);
  endfunction

  // The 16 words from ECC_BASE on are uncorrectable. Those from
  // OPEN_BASE on grant every permission in the main domain, privilege
  // at odd addresses, and egress to ports 1 and 2 only, and the last
  // of them is not valid. One RID entry in sixteen points at each block.
  localparam int ECC_BASE  = 12'h600;
  localparam int OPEN_BASE = 12'h680;

  function automatic void fill_context_table();
    context_entry_t entry;
    for (int address = 0; address < NUM_BANKS * 256; address++)
      context_word[address] = stored_word(random_context_entry(), 6, 6);
    for (int address = ECC_BASE; address < ECC_BASE + 16; address++)
      context_word[address] = flip_bits(encode(random_context_entry()), 2);
    for (int address = OPEN_BASE; address < OPEN_BASE + 16; address++) begin
      entry             = random_context_entry();
      entry.valid       = address != OPEN_BASE + 15;
      entry.read        = 1'b1;
      entry.write       = 1'b1;
      entry.execute     = 1'b1;
      entry.privileged  = address[0];
      entry.egress_mask = 9'b0_0000_0110;
      entry.domain      = DOMAIN_MAIN;
      context_word[address] = encode(entry);
    end
  endfunction

  // ================================================================
  // Headers
  // ================================================================

  typedef struct {
    logic [7:0]  header_type;
    logic [15:0] requester_id;
    logic [15:0] completer_id;
    logic [1:0]  at;
    logic        relaxed_ordering;
    logic        ohc_a;
    logic        pv;
    logic        pmr;
    logic        er;
    logic [19:0] pasid;
    logic [3:0]  dest;
  } header_t;

  // Slot fields and type codes of the interface specification, kept
  // here so that the bench does not take them from the RTL's package
  localparam int HEADER_RELAXED_ORDERING = 11;
  localparam int HEADER_OHC_A            = 16;
  localparam int HEADER_TYPE_LSB         = 24;
  localparam int HEADER_REQUESTER_LSB    = 48;
  localparam int HEADER_AT_WORD2_LSB     = 64;
  localparam int HEADER_COMPLETER_LSB    = 80;
  localparam int HEADER_AT_WORD3_LSB     = 96;
  localparam int HEADER_DEST_LSB         = 224;
  localparam int OHC_A_PV                = 22;
  localparam int OHC_A_PMR               = 21;
  localparam int OHC_A_ER                = 20;

  localparam logic [7:0] READ_TYPES       [4] = '{8'h03, 8'h20, 8'h01, 8'h21};
  localparam logic [7:0] WRITE_TYPES      [4] = '{8'h40, 8'h60, 8'h5B, 8'h7B};
  localparam logic [7:0] ATOMIC_TYPES     [6] = '{8'h4C, 8'h6C, 8'h4D, 8'h6D, 8'h4E, 8'h6E};
  localparam logic [7:0] COMPLETION_TYPES [4] = '{8'h0A, 8'h0B, 8'h4A, 8'h4B};
  localparam logic [7:0] OTHER_TYPES      [4] = '{8'h00, 8'h30, 8'h44, 8'h7E};

  typedef enum int {CLASS_OTHER, CLASS_READ, CLASS_WRITE, CLASS_ATOMIC, CLASS_COMPLETION} header_class_t;

  function automatic header_class_t header_class(logic [7:0] header_type);
    foreach (READ_TYPES[n]) if (header_type == READ_TYPES[n]) return CLASS_READ;
    foreach (WRITE_TYPES[n]) if (header_type == WRITE_TYPES[n]) return CLASS_WRITE;
    foreach (ATOMIC_TYPES[n]) if (header_type == ATOMIC_TYPES[n]) return CLASS_ATOMIC;
    foreach (COMPLETION_TYPES[n]) if (header_type == COMPLETION_TYPES[n]) return CLASS_COMPLETION;
    return CLASS_OTHER;
  endfunction

  // OHC-A follows the header base, which ends after word 2 for a 32-bit
  // address and after word 3 for a 64-bit one.
  function automatic int ohc_a_lsb(logic [7:0] header_type);
    return header_type[5] ? 128 : 96;
  endfunction

  function automatic logic [255:0] build_slot(header_t header);
    logic [255:0] slot;
    int           ohc;
    slot = random256();
    ohc  = ohc_a_lsb(header.header_type);
    slot[HEADER_TYPE_LSB +: 8]            = header.header_type;
    slot[HEADER_RELAXED_ORDERING]         = header.relaxed_ordering;
    slot[HEADER_OHC_A]                    = header.ohc_a;
    slot[HEADER_REQUESTER_LSB +: ID_BITS] = header.requester_id;
    slot[HEADER_COMPLETER_LSB +: ID_BITS] = header.completer_id;
    slot[HEADER_DEST_LSB +: 4]            = header.dest;
    if (header.header_type[5]) slot[HEADER_AT_WORD3_LSB +: 2] = header.at;
    else slot[HEADER_AT_WORD2_LSB +: 2] = header.at;
    slot[ohc + OHC_A_PV]                  = header.pv;
    slot[ohc + OHC_A_PMR]                 = header.pmr;
    slot[ohc + OHC_A_ER]                  = header.er;
    slot[ohc +: PASID_BITS]               = header.pasid;
    return slot;
  endfunction

  function automatic logic [15:0] random_lookup_id();
    if (chance(93) && rid_pool.size() > 0) return rid_base + 16'(rid_pool[below(rid_pool.size())]);
    if (chance(50)) return rid_base - 16'(1 + below(40));
    return rid_base + 16'(256 + below(40));
  endfunction

  function automatic header_t random_header();
    header_t header;
    case (below(20))
      0, 1:            header.header_type = OTHER_TYPES[below(4)];
      2, 3, 4:         header.header_type = COMPLETION_TYPES[below(4)];
      5, 6:            header.header_type = ATOMIC_TYPES[below(6)];
      7, 8, 9, 10, 11: header.header_type = WRITE_TYPES[below(4)];
      default:         header.header_type = READ_TYPES[below(4)];
    endcase
    header.requester_id = random_lookup_id();
    header.completer_id = random_lookup_id();
    case (below(20))
      0:          header.at = 2'd3;
      1, 2, 3, 4: header.at = 2'd2;
      5, 6:       header.at = 2'd1;
      default:    header.at = 2'd0;
    endcase
    header.relaxed_ordering = chance(50);
    header.ohc_a            = chance(75);
    header.pv               = chance(80);
    header.pmr              = chance(60);
    header.er               = chance(30);
    case (below(10))
      0:       header.pasid = 20'(random64());
      1, 2:    header.pasid = 20'(16 + below(48));
      default: header.pasid = 20'(below(16));
    endcase
    case (below(20))
      0, 1, 2, 3, 4, 5, 6: header.dest = upstream_port;
      7, 8, 9:             header.dest = own_port;
      10, 11:              header.dest = 4'(9 + below(7));
      default:             header.dest = 4'(below(9));
    endcase
    return header;
  endfunction

  // ================================================================
  // Expected outcome of a header
  // ================================================================

  typedef struct {
    bit                       maint;
    logic [255:0]             slot;
    logic [1:0]               action;
    logic [3:0]               reason;
    logic [8:0]               egress;
    logic [255:0]             out_slot;
    bit                       read;
    logic [CTX_ADDR_BITS-1:0] address;
    logic [15:0]              lookup_id;
    bit                       rewritten;
    bit                       completion;
    int                       taken;
    int                       released;
    bit                       seen;
  } item_t;

  function automatic logic [8:0] port_mask(logic [3:0] port);
    return (port <= 4'd8) ? 9'(1) << port : 9'd0;
  endfunction

  function automatic item_t block(item_t item, logic [3:0] reason);
    item.action = ACT_BLOCK;
    item.reason = reason;
    item.egress = '0;
    return item;
  endfunction

  function automatic item_t forward(item_t item, logic [3:0] dest);
    item.action = ACT_FORWARD;
    item.egress = port_mask(dest);
    return item;
  endfunction

  function automatic item_t redirect(item_t item);
    item.action = ACT_REDIRECT;
    item.egress = port_mask(upstream_port);
    return item;
  endfunction

  function automatic item_t decide(logic [255:0] slot);
    item_t          item;
    logic [7:0]     header_type;
    logic [3:0]     dest;
    header_class_t  request_class;
    bit             completion;
    int             ohc;
    int             index;
    logic [56:0]    data;
    rid_entry_t     rid;
    context_entry_t bank_entry;
    logic [1:0]     at;
    bit             pasid_present;
    logic [19:0]    pasid;
    int             address;
    logic [7:0]     bus;

    header_type     = slot[HEADER_TYPE_LSB +: 8];
    dest            = slot[HEADER_DEST_LSB +: 4];
    request_class   = header_class(header_type);
    completion      = request_class == CLASS_COMPLETION;
    ohc             = ohc_a_lsb(header_type);
    item            = '{default: '0};
    item.slot       = slot;
    item.out_slot   = slot;
    item.reason     = RSN_NONE;
    item.released   = -1;
    item.completion = completion;

    // Other headers
    if (request_class == CLASS_OTHER) return forward(item, dest);

    // RID table
    item.lookup_id = completion ? slot[HEADER_COMPLETER_LSB +: ID_BITS] : slot[HEADER_REQUESTER_LSB +: ID_BITS];
    index = int'(item.lookup_id) - int'(rid_base);
    if (index < 0 || index > 255) return block(item, RSN_RID_RANGE);
    if (decode(rid_word[index], data) == 2'd2) return block(item, RSN_RID_ECC);
    rid = rid_entry_t'(data);
    if (!rid.valid) return block(item, RSN_RID_INVALID);

    // Completions, where Relaxed Ordering takes a peer completion out
    // of completion redirect
    if (completion) begin
      if (dest == upstream_port) return forward(item, dest);
      if (dest == own_port) return rid.uf ? redirect(item) : block(item, RSN_LOOPBACK);
      return rid.cr && !slot[HEADER_RELAXED_ORDERING] ? redirect(item) : forward(item, dest);
    end

    // Checks before the bank read
    bus = item.lookup_id[15:8];
    if (rid.sv && (bus < secondary_bus || bus > subordinate_bus)) return block(item, RSN_SOURCE_BUS);
    at = header_type[5] ? slot[HEADER_AT_WORD3_LSB +: 2] : slot[HEADER_AT_WORD2_LSB +: 2];
    if (at == 2'd3) return block(item, RSN_AT_RESERVED);
    if (at != 2'd0 && rid.tb) return block(item, RSN_TRANSLATED);
    pasid_present = slot[HEADER_OHC_A] && slot[ohc + OHC_A_PV];
    pasid         = slot[ohc +: PASID_BITS];
    if (pasid_present && !rid.pasid_enable) return block(item, RSN_PASID_OFF);
    if (pasid_present && pasid > rid.pasid_limit) return block(item, RSN_PASID_LIMIT);
    address = int'(rid.context_base) + (pasid_present ? int'(pasid) : 0);
    if (address >= NUM_BANKS * 256) return block(item, RSN_CONTEXT_RANGE);

    // Bank entry. The bank request carries {row, bank}.
    item.read    = 1'b1;
    item.address = {ROW_BITS'(address / NUM_BANKS), BANK_BITS'(address % NUM_BANKS)};
    if (decode(context_word[address], data) == 2'd2) return block(item, RSN_CONTEXT_ECC);
    bank_entry = context_entry_t'(data);
    if (!bank_entry.valid) return block(item, RSN_CONTEXT_INVALID);
    if (bank_entry.domain != rid.domain) return block(item, RSN_DOMAIN);
    if ((request_class == CLASS_READ || request_class == CLASS_ATOMIC) && !bank_entry.read)
      return block(item, RSN_PERMISSION);
    if ((request_class == CLASS_WRITE || request_class == CLASS_ATOMIC) && !bank_entry.write)
      return block(item, RSN_PERMISSION);
    if (pasid_present && slot[ohc + OHC_A_ER] && !bank_entry.execute) return block(item, RSN_PERMISSION);

    // Routing. Egress control refuses a peer that its mask leaves out,
    // which request redirect then sends upstream.
    if (dest == upstream_port) item = forward(item, dest);
    else if (dest == own_port) begin
      if (!rid.uf) return block(item, RSN_LOOPBACK);
      item = redirect(item);
    end
    else if (at == 2'd2 && rid.dt) item = forward(item, dest);
    else if (rid.ec && (dest > 4'd8 || !bank_entry.egress_mask[dest])) begin
      if (!rid.rr) return block(item, RSN_EGRESS);
      item = redirect(item);
    end
    else if (rid.ec) item = forward(item, dest);
    else if (rid.rr) item = redirect(item);
    else item = forward(item, dest);

    // Rewrite for upstream
    if (pasid_present && (item.action == ACT_REDIRECT || dest == upstream_port)) begin
      item.rewritten = 1'b1;
      item.out_slot[ohc +: PASID_BITS] = bank_entry.host_pasid;
      if (!bank_entry.privileged) item.out_slot[ohc + OHC_A_PMR] = 1'b0;
    end
    return item;
  endfunction

  // ================================================================
  // Lane status model
  // ================================================================

  typedef struct {
    int          effect;
    logic [1:0]  counter;
    logic [31:0] value;
  } status_load_t;

  logic [31:0]  counter [4];
  bit           capture_armed;
  status_load_t status_loads [$];

  function automatic void clear_counters();
    for (int n = 0; n < 4; n++) counter[n] = '0;
    capture_armed = 1'b1;
  endfunction

  function automatic void count_header(item_t item);
    int n;
    case (item.action)
      ACT_FORWARD:  n = 0;
      ACT_REDIRECT: n = 1;
      default:      n = 2;
    endcase
    if (counter[n] != 32'hFFFF_FFFF) counter[n]++;
    if (item.action == ACT_BLOCK && capture_armed) begin
      counter[3]    = {1'b1, 11'd0, item.reason, item.lookup_id};
      capture_armed = 1'b0;
    end
  endfunction

  // ================================================================
  // Maintenance slots
  // ================================================================

  typedef struct {
    logic [1:0]  op;
    logic [1:0]  target;
    logic [7:0]  index;
    logic [63:0] data;
    int          taken;
    int          stage;
    bit          respond;
    logic [63:0] response_data;
    logic [1:0]  response_status;
  } slot_t;

  typedef struct {
    int          due;
    logic [63:0] data;
    logic [1:0]  status;
    string       what;
  } response_t;

  slot_t     maint_slots [$];
  response_t responses   [$];
  int        last_maint;

  // The slot leaves stage 2 in cycle t. A read samples the counters
  // as they stood after cycle t - 1, and a load acts at the end of
  // cycle t + 1.
  function automatic slot_t slot_leaves_decode(slot_t slot, int t);
    logic [56:0] code_data;
    if (slot.target != TGT_STATUS) return slot;
    if (slot.op == MOP_READ) begin
      slot.response_data   = {32'd0, counter[slot.index[1:0]]};
      slot.response_status = 2'd0;
    end
    else begin
      status_load_t load;
      code_data    = extract(slot.data);
      load.effect  = t + 1;
      load.counter = slot.index[1:0];
      load.value   = (slot.op == MOP_RAW_WRITE) ? slot.data[31:0] : code_data[31:0];
      status_loads.push_back(load);
    end
    return slot;
  endfunction

  function automatic void apply_status_loads(int finished);
    while (status_loads.size() > 0 && status_loads[0].effect <= finished) begin
      status_load_t load;
      load = status_loads.pop_front();
      if (load.effect != finished) fail("status load passed its cycle");
      if (load.counter == 2'd3) clear_counters();
      else counter[load.counter] = load.value;
    end
  endfunction

  // ================================================================
  // Top-level model seen from one lane
  // ================================================================

  // The request register, its skid, the holding registers and the
  // east port's refusal register stand in for the top. A group whose
  // bank load is m stays m cycles without back_hold in the request
  // register, and its release raises bank_rsp_valid one cycle later.
  typedef struct {
    bit                       header;
    bit                       read;
    logic [CTX_ADDR_BITS-1:0] address;
    int                       load;
  } group_t;

  typedef struct {
    bit                       read;
    logic [CTX_ADDR_BITS-1:0] address;
    int                       ready;
  } release_t;

  group_t   request_group;
  int       request_served;
  bit       skid_full;
  group_t   skid_group;
  release_t releases [$];
  bit       back_hold_next;
  int       conflict_percent;
  int       out_ready_percent;
  int       gap_percent;
  int       last_back_hold;

  function automatic group_t empty_group();
    group_t group;
    group.header  = 1'b0;
    group.read    = 1'b0;
    group.address = '0;
    group.load    = 1;
    return group;
  endfunction

  function automatic void top_reset();
    request_group  = empty_group();
    request_served = 0;
    skid_full      = 1'b0;
    releases.delete();
    back_hold_next = 1'b0;
  endfunction

  function automatic int draw_load();
    if (!chance(conflict_percent)) return 1;
    return 2 + below(3);
  endfunction

  // ================================================================
  // Stimulus queue
  // ================================================================

  typedef struct {
    bit           maint;
    logic [255:0] slot;
    logic [1:0]   op;
    logic [1:0]   target;
    logic [7:0]   index;
    logic [63:0]  data;
  } offer_t;

  offer_t offers        [$];
  item_t  launches      [$];
  item_t  exits         [$];
  bit     junk_in_reset;
  bit     exact_timing;

  function automatic void offer_header(header_t header);
    offer_t offer;
    offer       = '{default: '0};
    offer.slot  = build_slot(header);
    offers.push_back(offer);
  endfunction

  function automatic void offer_maint(logic [1:0] op, logic [1:0] target, logic [7:0] index, logic [63:0] data);
    offer_t offer;
    offer        = '{default: '0};
    offer.maint  = 1'b1;
    offer.op     = op;
    offer.target = target;
    offer.index  = index;
    offer.data   = data;
    offers.push_back(offer);
  endfunction

  // ================================================================
  // Coverage of outcomes
  // ================================================================

  int reason_seen [16]       = '{default: 0};
  int action_seen [4]        = '{default: 0};
  int status_seen [3]        = '{default: 0};
  int rewrites_seen          = 0;
  int pmr_cleared            = 0;
  int completions_redirected = 0;
  int responses_checked      = 0;
  int timed_exits            = 0;

  // ================================================================
  // Directed completions
  // ================================================================

  // Each directed completion carries the outcome that the routing rule
  // gives, which the east port must show whatever the model says.
  typedef struct {
    logic [255:0] slot;
    logic [1:0]   action;
    logic [3:0]   reason;
    logic [8:0]   egress;
  } completion_case_t;

  completion_case_t completion_cases [$];
  int               completion_cases_checked = 0;
  int               completion_counts [3];
  logic [15:0]      completion_first_block;

  function automatic void check_completion_case(logic [255:0] slot);
    foreach (completion_cases[n]) begin
      completion_case_t expected;
      if (completion_cases[n].slot != slot) continue;
      expected = completion_cases[n];
      if (hdr_out_action !== expected.action || hdr_out_reason !== expected.reason || hdr_out_egress !== expected.egress)
        fail($sformatf("completion to port %0d from ID 0x%04h left with action %0d reason %0d egress 0x%03h, the rule gives %0d %0d 0x%03h",
                       slot[HEADER_DEST_LSB +: 4], slot[HEADER_COMPLETER_LSB +: ID_BITS], hdr_out_action,
                       hdr_out_reason, hdr_out_egress, expected.action, expected.reason, expected.egress));
      completion_cases.delete(n);
      completion_cases_checked++;
      return;
    end
  endfunction

  // ================================================================
  // Cycle step
  // ================================================================

  // Inputs of a cycle are driven a quarter period after its rising
  // edge, once the lane's registered outputs have settled, and the
  // lane samples them at the next rising edge.
  bit         rst_drive;
  bit         rst_history [2];
  bit         judging;
  bit         prev_front_hold;
  bit         prev_back_hold;
  bit         prev_out_valid;
  bit         prev_out_ready;
  bit         prev_out_fire;
  item_t      prev_out_item;
  bit         prev_launch_taken;
  group_t     prev_launch;
  int         bist_reads [$];
  bit         bist_expect [$];
  bit         bist_drive_en;
  bit         bist_drive_we;
  logic [7:0] bist_drive_addr;
  bit         bist_drive_data;
  bit         bist_drive_mismatch;
  bit         out_ready_drive;

  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      #(drive_delay);
      step();
    end
  end

  function automatic void step();
    bit lane_cleared;
    bit top_cleared;

    cycle++;
    rst_history[1] = rst_history[0];
    rst_history[0] = rst_n;

    // The top's registers clear at the edge after rst_n was low, the
    // lane's one edge later, because the lane registers rst_n first.
    top_cleared  = !rst_history[0];
    lane_cleared = !rst_history[1];
    if (lane_cleared) judging = 1'b1;

    // Consequences of the last cycle
    if (top_cleared) top_reset();
    else update_top();
    if (lane_cleared) lane_reset();
    else update_lane();
    drive_holds();

    // Outputs of this cycle
    if (judging) begin
      check_launch();
      check_exit();
      check_response();
      check_bist();
    end

    // Inputs of this cycle
    drive();
  endfunction

  function automatic void lane_reset();
    launches.delete();
    exits.delete();
    maint_slots.delete();
    responses.delete();
    status_loads.delete();
    clear_counters();
    prev_out_fire = 1'b0;
    last_maint    = -100;
  endfunction

  // ---- top state after the last cycle --------------------------------

  function automatic void update_top();
    bit advance;

    advance = 1'b0;
    if (!prev_back_hold) begin
      request_served++;
      if (request_served >= request_group.load) begin
        if (request_group.header) begin
          release_t entry;
          entry.read    = request_group.read;
          entry.address = request_group.address;
          entry.ready   = cycle;
          releases.push_back(entry);
        end
        advance = 1'b1;
      end
    end

    if (advance) begin
      request_served = 0;
      if (skid_full) begin
        request_group = skid_group;
        skid_full     = 1'b0;
      end
      else if (prev_launch_taken) request_group = prev_launch;
      else request_group = empty_group();
    end
    else if (prev_launch_taken) begin
      if (skid_full) fail("model: launch sampled while the skid was full");
      skid_group = prev_launch;
      skid_full  = 1'b1;
    end

    back_hold_next = prev_out_valid && !prev_out_ready;
  endfunction

  // ---- lane state after the last cycle -------------------------------

  function automatic void update_lane();
    for (int n = 0; n < maint_slots.size() && !prev_front_hold; n++) begin
      if (maint_slots[n].stage == 2) maint_slots[n] = slot_leaves_decode(maint_slots[n], cycle - 1);
      if (maint_slots[n].stage == 4 && maint_slots[n].respond) begin
        response_t response;
        response.due    = cycle;
        response.data   = maint_slots[n].response_data;
        response.status = maint_slots[n].response_status;
        response.what   = $sformatf("%s of target %0d index 0x%02h taken in cycle %0d",
                                    maint_slots[n].op == MOP_READ ? "read" : "write",
                                    maint_slots[n].target, maint_slots[n].index, maint_slots[n].taken);
        responses.push_back(response);
      end
      maint_slots[n].stage++;
    end
    while (maint_slots.size() > 0 && maint_slots[0].stage > 4) void'(maint_slots.pop_front());

    if (prev_out_fire) count_header(prev_out_item);
    apply_status_loads(cycle - 1);
    prev_out_fire = 1'b0;
  endfunction

  // ---- bank request ----------------------------------------------------

  function automatic void check_launch();
    item_t expected;

    prev_launch_taken = 1'b0;
    if (front_hold) return;
    prev_launch_taken = 1'b1;
    prev_launch.header  = 1'b0;
    prev_launch.read    = 1'b0;
    prev_launch.address = '0;
    prev_launch.load    = draw_load();
    if (!bank_req_valid && !bank_req_maint) return;

    if (bank_req_valid && bank_req_maint) begin
      fail("bank_req_valid and bank_req_maint both high");
      return;
    end
    if (launches.size() == 0) begin
      fail($sformatf("bank request (valid %b maint %b) with nothing taken", bank_req_valid, bank_req_maint));
      return;
    end

    expected = launches.pop_front();
    if (exact_timing && cycle != expected.taken + LAUNCH_DELAY)
      fail($sformatf("bank request of the slot taken in cycle %0d came in cycle %0d, expected %0d",
                     expected.taken, cycle, expected.taken + LAUNCH_DELAY));
    if (expected.maint) begin
      if (!bank_req_maint) fail($sformatf("header launched in place of the maintenance slot taken in cycle %0d",
                                          expected.taken));
      return;
    end
    if (!bank_req_valid) begin
      fail($sformatf("maintenance slot launched in place of the header taken in cycle %0d", expected.taken));
      return;
    end
    if (bank_req_read !== expected.read)
      fail($sformatf("bank_req_read %b, expected %b, header taken in cycle %0d",
                     bank_req_read, expected.read, expected.taken));
    else if (expected.read && bank_req_addr !== expected.address)
      fail($sformatf("bank_req_addr 0x%03h, expected 0x%03h, header taken in cycle %0d",
                     bank_req_addr, expected.address, expected.taken));
    prev_launch.header  = 1'b1;
    prev_launch.read    = bank_req_read;
    prev_launch.address = bank_req_addr;
  endfunction

  // ---- east port -------------------------------------------------------

  function automatic void check_exit();
    item_t expected;

    if (!hdr_out_valid) begin
      if (hdr_out_slot !== '0 || hdr_out_action !== '0 || hdr_out_egress !== '0 || hdr_out_reason !== '0)
        fail($sformatf("port register without a header holds action %0d egress 0x%03h reason %0d slot %s",
                       hdr_out_action, hdr_out_egress, hdr_out_reason, hdr_out_slot == '0 ? "0" : "nonzero"));
      return;
    end
    if (exits.size() == 0) begin
      fail("hdr_out_valid with no header expected");
      return;
    end

    expected = exits[0];
    if (hdr_out_action !== expected.action || hdr_out_reason !== expected.reason || hdr_out_egress !== expected.egress)
      fail($sformatf("header taken in cycle %0d left with action %0d reason %0d egress 0x%03h, expected %0d %0d 0x%03h",
                     expected.taken, hdr_out_action, hdr_out_reason, hdr_out_egress,
                     expected.action, expected.reason, expected.egress));
    if (hdr_out_slot !== expected.out_slot) begin
      int ohc;
      ohc = ohc_a_lsb(expected.slot[HEADER_TYPE_LSB +: 8]);
      fail($sformatf("header taken in cycle %0d left with OHC-A word %0d 0x%08h, expected 0x%08h%s",
                     expected.taken, ohc / 32, hdr_out_slot[ohc +: 32], expected.out_slot[ohc +: 32],
                     hdr_out_slot[ohc +: 32] == expected.out_slot[ohc +: 32] ? " (other words differ)" : ""));
    end

    if (!expected.seen) begin
      exits[0].seen = 1'b1;
      if (expected.completion) check_completion_case(expected.slot);
      if (exact_timing && cycle != expected.taken + LATENCY)
        fail($sformatf("header taken in cycle %0d left in cycle %0d, expected %0d",
                       expected.taken, cycle, expected.taken + LATENCY));
      if (expected.released < 0)
        fail($sformatf("header taken in cycle %0d left before its group was released", expected.taken));
      else if (last_back_hold <= expected.released) begin
        timed_exits++;
        if (cycle != expected.released + RELEASE_TO_OUT)
          fail($sformatf("header released in cycle %0d left in cycle %0d, expected %0d",
                         expected.released, cycle, expected.released + RELEASE_TO_OUT));
      end
      else if (cycle < expected.released + RELEASE_TO_OUT)
        fail($sformatf("header released in cycle %0d left early, in cycle %0d", expected.released, cycle));
    end
  endfunction

  // ---- maintenance response --------------------------------------------

  function automatic void check_response();
    response_t expected;

    if (responses.size() == 0 || responses[0].due != cycle) begin
      if (maint_rsp_valid)
        fail($sformatf("maint_rsp_valid with no response due (data 0x%016h status %0d)",
                       maint_rsp_data, maint_rsp_status));
      return;
    end

    expected = responses.pop_front();
    responses_checked++;
    if (!maint_rsp_valid) begin
      fail($sformatf("no maint_rsp_valid for the %s", expected.what));
      return;
    end
    if (maint_rsp_data !== expected.data || maint_rsp_status !== expected.status)
      fail($sformatf("%s returned 0x%016h status %0d, expected 0x%016h status %0d", expected.what,
                     maint_rsp_data, maint_rsp_status, expected.data, expected.status));
  endfunction

  // ---- memory BIST ------------------------------------------------------

  function automatic void check_bist();
    if (bist_reads.size() == 0 || bist_reads[0] != cycle) return;
    void'(bist_reads.pop_front());
    if (bist_fail !== bist_expect.pop_front())
      fail($sformatf("bist_fail %b for the read driven in cycle %0d", bist_fail, cycle - BIST_DELAY));
  endfunction

  // ---- inputs of this cycle ----------------------------------------------

  function automatic void drive_holds();
    front_hold = skid_full;
    back_hold  = back_hold_next;
    if (back_hold) last_back_hold = cycle;
  endfunction

  function automatic void drive();
    bit in_ready;

    rst_n = rst_drive;

    // Bank response
    bank_rsp_valid = 1'b0;
    bank_rsp_data  = random64();
    if (releases.size() > 0 && releases[0].ready <= cycle && !back_hold) begin
      release_t entry;
      entry          = releases.pop_front();
      bank_rsp_valid = 1'b1;
      if (entry.read)
        bank_rsp_data = context_word[entry.address[CTX_ADDR_BITS-1:BANK_BITS] * NUM_BANKS + entry.address[BANK_BITS-1:0]];
      foreach (exits[n]) begin
        if (exits[n].released < 0) begin
          exits[n].released = cycle;
          break;
        end
      end
    end

    // East port
    out_ready_drive = chance(out_ready_percent);
    hdr_out_ready   = out_ready_drive || !hdr_out_valid;
    prev_out_valid  = hdr_out_valid;
    prev_out_ready  = out_ready_drive;
    if (hdr_out_valid && hdr_out_ready && exits.size() > 0 && judging) begin
      prev_out_item = exits.pop_front();
      prev_out_fire = 1'b1;
      action_seen[prev_out_item.action]++;
    end

    // West port
    hdr_in_valid = 1'b0;
    hdr_in_slot  = random256();
    maint_valid  = 1'b0;
    maint_op     = 2'(random64());
    maint_target = 2'(random64());
    maint_index  = 8'(random64());
    maint_data   = random64();

    // in_ready is a register at the top, low in the cycle after a
    // front hold. The lane leaves reset one cycle after rst_n rises.
    in_ready = !prev_front_hold && rst_history[0] && rst_drive && !bist_drive_en;
    if (junk_in_reset && !rst_history[0]) begin
      hdr_in_valid = chance(50);
      maint_valid  = !hdr_in_valid && chance(50);
    end
    else if (in_ready && offers.size() > 0) begin
      offer_t offer;
      offer = offers[0];
      if (!offer.maint && !chance(gap_percent)) begin
        void'(offers.pop_front());
        hdr_in_valid = 1'b1;
        hdr_in_slot  = offer.slot;
        take_header(offer.slot);
      end
      else if (offer.maint && !front_hold && cycle - last_maint >= MAINT_SPACING) begin
        void'(offers.pop_front());
        maint_valid  = 1'b1;
        maint_op     = offer.op;
        maint_target = offer.target;
        maint_index  = offer.index;
        maint_data   = offer.data;
        take_maint(offer);
      end
    end

    // Memory BIST
    bist_en   = bist_drive_en;
    bist_we   = bist_drive_we;
    bist_addr = bist_drive_addr;
    bist_data = bist_drive_data;
    if (bist_drive_en && !bist_drive_we) begin
      bist_reads.push_back(cycle + BIST_DELAY);
      bist_expect.push_back(bist_drive_mismatch);
    end

    prev_front_hold = front_hold;
    prev_back_hold  = back_hold;
  endfunction

  function automatic void take_header(logic [255:0] slot);
    item_t item;
    int    ohc;
    ohc        = ohc_a_lsb(slot[HEADER_TYPE_LSB +: 8]);
    item       = decide(slot);
    item.taken = cycle;
    launches.push_back(item);
    exits.push_back(item);
    reason_seen[item.reason]++;
    if (item.rewritten) rewrites_seen++;
    if (item.rewritten && slot[ohc + OHC_A_PMR] && !item.out_slot[ohc + OHC_A_PMR]) pmr_cleared++;
    if (item.completion && item.action == ACT_REDIRECT) completions_redirected++;
  endfunction

  function automatic void take_maint(offer_t offer);
    item_t item;
    slot_t slot;

    item       = '{default: '0};
    item.maint = 1'b1;
    item.taken = cycle;
    launches.push_back(item);
    last_maint = cycle;

    slot         = '{default: '0};
    slot.op      = offer.op;
    slot.target  = offer.target;
    slot.index   = offer.index;
    slot.data    = offer.data;
    slot.taken   = cycle;
    slot.stage   = 0;
    slot.respond = offer.op == MOP_READ && (offer.target == TGT_RID || offer.target == TGT_STATUS);

    // A RID access acts in the slot's order against the headers, so
    // the model's table changes as the slot is taken.
    if (offer.target == TGT_RID) begin
      if (offer.op == MOP_READ) begin
        logic [56:0] data;
        slot.response_status = decode(rid_word[offer.index], data);
        slot.response_data   = {7'd0, data};
        if (!rid_written[offer.index]) fail("bench: RID read of an entry never written");
        status_seen[slot.response_status]++;
      end
      else begin
        rid_word[offer.index]    = offer.data;
        rid_written[offer.index] = 1'b1;
      end
    end
    maint_slots.push_back(slot);
  endfunction

  // ================================================================
  // Stimulus for the runs
  // ================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_lane(int cycles);
    @(posedge clk);
    rst_drive = 1'b0;
    wait_cycles(cycles);
    rst_drive = 1'b1;
  endtask

  task automatic drain(int limit = 2000);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || launches.size() > 0 || exits.size() > 0 || maint_slots.size() > 0 ||
            responses.size() > 0 || status_loads.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles: %0d offers, %0d launches, %0d exits, %0d slots, %0d responses",
                     limit, offers.size(), launches.size(), exits.size(), maint_slots.size(), responses.size()));
    wait_cycles(4);
  endtask

  function automatic void offer_rid_write(int index, logic [63:0] word);
    offer_maint(chance(50) ? MOP_WRITE : MOP_RAW_WRITE, TGT_RID, 8'(index), word);
  endfunction

  function automatic bit in_pool(int index);
    foreach (rid_pool[n]) if (rid_pool[n] == index) return 1'b1;
    return 1'b0;
  endfunction

  // A quarter of the pool lies in the lower half of the RID window and
  // the rest in the upper half, which is on the next bus. A few entries
  // of every sixteen are set so that each RID-side check fails somewhere.
  function automatic void offer_rid_pool();
    rid_pool.delete();
    for (int n = 0; n < POOL_SIZE; n++) begin
      int         index;
      rid_entry_t entry;
      index = (n % 4 == 0) ? below(128) : 128 + below(128);
      while (in_pool(index)) index = (n % 4 == 0) ? below(128) : 128 + below(128);
      rid_pool.push_back(index);
      entry = random_rid_entry();
      case (n % 16)
        0:  begin entry.valid = 1'b1; entry.sv = 1'b1; end
        3:  entry.valid = 1'b0;
        7:  begin entry.valid = 1'b1; entry.sv = 1'b0; entry.pasid_enable = 1'b0; end
        10: begin entry.valid = 1'b1; entry.sv = 1'b0; entry.pasid_enable = 1'b1; entry.context_base = 12'(NUM_BANKS * 256 - 4); end
        12: begin entry.valid = 1'b1; entry.sv = 1'b0; entry.context_base = 12'(ECC_BASE); end
        14: begin
          entry.valid        = 1'b1;
          entry.sv           = 1'b0;
          entry.tb           = 1'b0;
          entry.uf           = 1'b0;
          entry.ec           = 1'b1;
          entry.pasid_enable = 1'b1;
          entry.pasid_limit  = 20'h0000F;
          entry.context_base = 12'(OPEN_BASE);
          entry.domain       = DOMAIN_MAIN;
        end
        default: ;
      endcase
      case (n % 16)
        5:       offer_rid_write(index, flip_bits(encode(entry), 2));
        9, 13:   offer_rid_write(index, flip_bits(encode(entry), 1));
        default: offer_rid_write(index, encode(entry));
      endcase
    end
  endfunction

  function automatic void offer_random_headers(int count);
    repeat (count) offer_header(random_header());
  endfunction

  function automatic void offer_status_read(int counter_index);
    offer_maint(MOP_READ, TGT_STATUS, {6'(random64()), 2'(counter_index)}, random64());
  endfunction

  function automatic void offer_status_load(int counter_index, logic [31:0] value, bit raw);
    logic [63:0] data;
    if (raw) data = {32'(random64()), value};
    else data = encode({25'(random64()), value});
    offer_maint(raw ? MOP_RAW_WRITE : MOP_WRITE, TGT_STATUS, {6'(random64()), 2'(counter_index)}, data);
  endfunction

  function automatic void offer_status_clear();
    offer_maint(chance(50) ? MOP_WRITE : MOP_RAW_WRITE, TGT_STATUS, {6'(random64()), 2'd3}, random64());
  endfunction

  function automatic void offer_counter_reads();
    for (int n = 0; n < 4; n++) offer_status_read(n);
  endfunction

  function automatic void offer_rid_reads(int count);
    repeat (count) offer_maint(MOP_READ, TGT_RID, 8'(rid_pool[below(rid_pool.size())]), random64());
  endfunction

  // A random maintenance access among headers: status reads, loads and
  // clears, RID reads and rewrites of pool entries, and targets that
  // the lane must ignore.
  function automatic void offer_random_maint();
    case (below(10))
      0, 1, 2: offer_status_read(below(4));
      3:       offer_status_load(below(3), chance(50) ? 32'(random64()) : 32'hFFFF_FFF0 + 32'(below(16)), chance(50));
      4:       offer_status_clear();
      5, 6:    offer_rid_reads(1);
      7:       offer_rid_write(rid_pool[below(rid_pool.size())], stored_word(random_rid_entry(), 8, 8));
      default: offer_maint(2'(1 + below(3)), chance(50) ? TGT_PORT : TGT_CONTEXT, 8'(random64()), random64());
    endcase
  endfunction

  task automatic start_lane();
    reset_lane(RESET_MIN);
    offer_status_clear();
    offer_rid_pool();
  endtask

  // Requests through pool entry 14, whose context block grants every
  // permission: routing to each kind of port, the rewrite with and
  // without privilege, and the block's invalid entry.
  localparam int CHECK_ENTRIES [6] = '{0, 3, 5, 7, 10, 12};

  function automatic void offer_routing_headers();
    header_t header;
    for (int n = 0; n < 9; n++) begin
      header              = random_header();
      header.header_type  = n[0] ? 8'h60 : 8'h03;
      header.requester_id = rid_base + 16'(rid_pool[14]);
      header.at           = 2'd0;
      header.ohc_a        = 1'b1;
      header.pv           = 1'b1;
      header.pmr          = 1'b1;
      header.er           = 1'b1;
      header.pasid        = (n == 8) ? 20'd15 : 20'(n % 4);
      case (n / 2)
        0: header.dest = upstream_port;
        1: header.dest = own_port;
        2: header.dest = 4'd1;
        default: header.dest = 4'd5;
      endcase
      offer_header(header);
    end

    // Entries set to fail one check each
    foreach (CHECK_ENTRIES[n]) begin
      header              = random_header();
      header.header_type  = 8'h20;
      header.requester_id = rid_base + 16'(rid_pool[CHECK_ENTRIES[n]]);
      header.at           = 2'd0;
      header.ohc_a        = CHECK_ENTRIES[n] != 12;
      header.pv           = 1'b1;
      header.pasid        = 20'd8;
      offer_header(header);
    end
  endfunction

  // Entries 0 to 3 of the completion set have uf = k[1] and cr = k[0],
  // entry 4 is not valid and entry 5 is uncorrectable. None of them is
  // in the pool, so random headers never read them.
  int completion_entries [6];

  function automatic void offer_completion_entries();
    for (int k = 0; k < 6; k++) begin
      int         index;
      bit         used;
      rid_entry_t entry;
      do begin
        index = below(256);
        used  = in_pool(index);
        for (int j = 0; j < k; j++) if (completion_entries[j] == index) used = 1'b1;
      end while (used);
      completion_entries[k] = index;
      entry       = random_rid_entry();
      entry.valid = k != 4;
      entry.uf    = k[1] || k == 5;
      entry.cr    = k[0];
      offer_rid_write(index, k == 5 ? flip_bits(encode(entry), 2) : encode(entry));
    end
  endfunction

  function automatic void offer_completion(logic [15:0] completer_id, logic [3:0] dest, logic [1:0] action,
                                           logic [3:0] reason);
    header_t          header;
    offer_t           offer;
    completion_case_t entry;
    header              = random_header();
    header.header_type  = COMPLETION_TYPES[below(4)];
    header.completer_id = completer_id;
    header.dest         = dest;

    // Relaxed Ordering takes a peer completion out of completion redirect.
    if (header.relaxed_ordering && action == ACT_REDIRECT && dest != upstream_port && dest != own_port)
      action = ACT_FORWARD;

    offer      = '{default: '0};
    offer.slot = build_slot(header);
    offers.push_back(offer);

    entry.slot   = offer.slot;
    entry.action = action;
    entry.reason = reason;
    case (action)
      ACT_FORWARD:  entry.egress = port_mask(dest);
      ACT_REDIRECT: entry.egress = port_mask(upstream_port);
      default:      entry.egress = '0;
    endcase
    completion_cases.push_back(entry);
    if (action == ACT_BLOCK && completion_counts[2] == 0) completion_first_block = completer_id;
    completion_counts[action - 1]++;
  endfunction

  // Every entry of the completion set to the upstream port, the lane's
  // own port and one other port. The counters are cleared with nothing
  // in flight and read once the completions have left, so they count
  // these alone, and counter 3 holds the LOOPBACK block sent first.
  localparam logic [1:0] TO_OWN   [4] = '{ACT_BLOCK, ACT_BLOCK, ACT_REDIRECT, ACT_REDIRECT};
  localparam logic [1:0] TO_OTHER [4] = '{ACT_FORWARD, ACT_REDIRECT, ACT_FORWARD, ACT_REDIRECT};

  task automatic run_completion_table(logic [3:0] other_port);
    bit          own_distinct;
    logic [31:0] capture;

    own_distinct = own_port != upstream_port;
    drain();
    offer_status_clear();
    completion_counts      = '{default: 0};
    completion_first_block = '0;

    if (own_distinct) offer_completion(rid_base + 16'(completion_entries[0]), own_port, ACT_BLOCK, RSN_LOOPBACK);
    for (int k = 0; k < 4; k++) begin
      logic [15:0] id;
      id = rid_base + 16'(completion_entries[k]);
      offer_completion(id, upstream_port, ACT_FORWARD, RSN_NONE);
      if (own_distinct) offer_completion(id, own_port, TO_OWN[k], TO_OWN[k] == ACT_BLOCK ? RSN_LOOPBACK : RSN_NONE);
      offer_completion(id, other_port, TO_OTHER[k], RSN_NONE);
    end

    // RID checks come before the routing
    if (own_distinct) begin
      offer_completion(rid_base + 16'(completion_entries[4]), own_port, ACT_BLOCK, RSN_RID_INVALID);
      offer_completion(rid_base + 16'(completion_entries[5]), own_port, ACT_BLOCK, RSN_RID_ECC);
      offer_completion(rid_base - 16'd1, own_port, ACT_BLOCK, RSN_RID_RANGE);
      offer_completion(rid_base + 16'd256, own_port, ACT_BLOCK, RSN_RID_RANGE);
    end
    drain();
    offer_counter_reads();
    drain();

    // The reads were held to the model's counters, and these to the rule.
    capture = completion_counts[2] > 0 ? {1'b1, 11'd0, RSN_LOOPBACK, completion_first_block} : '0;
    for (int n = 0; n < 3; n++)
      if (counter[n] != 32'(completion_counts[n]))
        fail($sformatf("counter %0d after the completions with port %0d own and port %0d upstream is %0d, the rule gives %0d",
                       n, own_port, upstream_port, counter[n], completion_counts[n]));
    if (counter[3] != capture)
      fail($sformatf("counter 3 after the completions with port %0d own and port %0d upstream is 0x%08h, the rule gives 0x%08h",
                     own_port, upstream_port, counter[3], capture));
  endtask

  // ================================================================
  // Runs
  // ================================================================

  // ---- traffic: every check and action without holds ---------------------

  task automatic run_traffic();
    exact_timing      = 1'b1;
    conflict_percent  = 0;
    out_ready_percent = 100;
    gap_percent       = 25;
    start_lane();
    offer_completion_entries();
    foreach (rid_pool[n]) offer_maint(MOP_READ, TGT_RID, 8'(rid_pool[n]), random64());
    offer_counter_reads();
    offer_routing_headers();
    offer_random_headers(200);
    offer_counter_reads();
    drain();
    run_completion_table(4'd5);

    // Second port setting, with the bus range below the RID window's
    // upper bus and port 8 upstream
    set_port_config(16'h2A80, 8'h29, 8'h2A, 4'd7, 4'd8);
    offer_routing_headers();
    offer_random_headers(200);
    offer_counter_reads();
    drain();
    run_completion_table(4'd12);

    // Port 6 as its own upstream port
    set_port_config(16'h2A80, 8'h29, 8'h2A, 4'd6, 4'd6);
    run_completion_table(4'd2);
    if (completion_cases.size() != 0) fail($sformatf("%0d directed completions never left", completion_cases.size()));
    note($sformatf("%0d directed completions held to the routing rule", completion_cases_checked));

    for (int code = 1; code < 16; code++)
      if (reason_seen[code] == 0) fail($sformatf("reason %0d never produced", code));
    if (action_seen[ACT_FORWARD] == 0 || action_seen[ACT_REDIRECT] == 0 || action_seen[ACT_BLOCK] == 0)
      fail("an action was never produced");
    if (rewrites_seen == 0) fail("no header rewritten");
    if (pmr_cleared == 0) fail("pmr never cleared");
    if (completions_redirected == 0) fail("no completion redirected");
    if (status_seen[0] == 0 || status_seen[1] == 0 || status_seen[2] == 0)
      fail("RID reads did not return every status");
  endtask

  // ---- status: counters, loads and clears against headers ---------------

  task automatic run_status();
    exact_timing      = 1'b1;
    conflict_percent  = 0;
    out_ready_percent = 100;
    gap_percent       = 0;

    // Counters read 0 after reset
    reset_lane(RESET_MIN);
    offer_counter_reads();
    drain();

    offer_status_clear();
    offer_rid_pool();
    drain();

    // Loads by write and raw write, and the stop at the largest value
    offer_status_load(0, 32'h1234_5678, 1'b0);
    offer_status_load(1, 32'hFFFF_FFFD, 1'b1);
    offer_status_load(2, 32'hFFFF_FFFE, 1'b0);
    offer_counter_reads();
    offer_random_headers(40);
    offer_counter_reads();
    drain();

    // Targets 0 and 2 leave the counters and the table alone
    for (int n = 0; n < 6; n++) begin
      offer_maint(MOP_READ, n % 2 == 0 ? TGT_PORT : TGT_CONTEXT, 8'(random64()), random64());
      offer_maint(chance(50) ? MOP_WRITE : MOP_RAW_WRITE, n % 2 == 0 ? TGT_PORT : TGT_CONTEXT,
                  {6'(random64()), 2'(n % 4)}, random64());
      offer_maint(MOP_WRITE, n % 2 == 0 ? TGT_PORT : TGT_CONTEXT, 8'(rid_pool[n]), random64());
    end
    offer_counter_reads();
    for (int n = 0; n < 6; n++) offer_maint(MOP_READ, TGT_RID, 8'(rid_pool[n]), random64());
    drain();

    // Accesses inside a dense stream of headers, at every offset
    for (int round = 0; round < 24; round++) begin
      offer_random_headers(round % 7);
      case (round % 4)
        0: offer_status_read(below(4));
        1: offer_status_load(below(3), 32'(random64()), round % 8 == 1);
        2: offer_status_clear();
        default: offer_status_read(3);
      endcase
      offer_random_headers(3);
      offer_status_read(below(3));
    end
    offer_counter_reads();
    drain();
  endtask

  // ---- holds: bank conflicts and back-pressure ---------------------------

  task automatic run_holds();
    exact_timing      = 1'b0;
    conflict_percent  = 35;
    out_ready_percent = 65;
    gap_percent       = 15;
    start_lane();
    for (int round = 0; round < 60; round++) begin
      offer_random_headers(below(12));
      offer_random_maint();
    end
    offer_counter_reads();
    drain(4000);

    // The timing rule holds again once the east port takes every group
    out_ready_percent = 100;
    offer_random_headers(60);
    offer_counter_reads();
    drain(4000);
    if (timed_exits == 0) fail("no header was timed from its release");
  endtask

  // ---- reset: reset in traffic and access straight after ------------------

  task automatic bist_access(bit write, int address, bit data, bit mismatch);
    @(posedge clk);
    bist_drive_en       = 1'b1;
    bist_drive_we       = write;
    bist_drive_addr     = 8'(address);
    bist_drive_data     = data;
    bist_drive_mismatch = mismatch;
  endtask

  task automatic run_bist_ports();
    wait_cycles(2);
    for (int address = 0; address < 4; address++) bist_access(1'b1, address, address[0], 1'b0);
    for (int address = 0; address < 4; address++) bist_access(1'b0, address, address[0], 1'b0);
    for (int address = 0; address < 4; address++) bist_access(1'b0, address, !address[0], 1'b1);
    bist_access(1'b1, 2, 1'b1, 1'b0);
    bist_access(1'b0, 2, 1'b1, 1'b0);
    @(posedge clk);
    bist_drive_en = 1'b0;
    bist_drive_we = 1'b0;
    wait_cycles(BIST_DELAY + 2);
    if (bist_reads.size() != 0) fail("BIST reads left unchecked");
  endtask

  // The lane's port inputs change only while no header is in the
  // pipeline.
  function automatic void set_port_config(logic [15:0] base, logic [7:0] secondary, logic [7:0] subordinate,
                                          logic [3:0] own, logic [3:0] upstream);
    rid_base            = base;
    secondary_bus       = secondary;
    subordinate_bus     = subordinate;
    own_port            = own;
    upstream_port       = upstream;
    cfg_rid_base        = base;
    cfg_secondary_bus   = secondary;
    cfg_subordinate_bus = subordinate;
    cfg_own_port        = own;
    cfg_upstream_port   = upstream;
  endfunction

  // A header of class other reads no table, so it needs no setup.
  function automatic void offer_other_header();
    header_t header;
    header             = random_header();
    header.header_type = OTHER_TYPES[below(4)];
    offer_header(header);
  endfunction

  task automatic run_reset();
    exact_timing      = 1'b1;
    conflict_percent  = 0;
    out_ready_percent = 100;
    gap_percent       = 0;

    // Slots offered during reset, up to the cycle in which rst_n has
    // just risen, are lost
    junk_in_reset = 1'b1;
    reset_lane(RESET_MIN);
    @(posedge clk);
    junk_in_reset = 1'b0;

    // A header and a status read in the first cycles after reset
    offer_other_header();
    offer_counter_reads();
    drain();
    gap_percent = 10;

    run_bist_ports();

    offer_status_clear();
    offer_rid_pool();
    drain();

    // Resets with headers, slots and responses in flight: in plain
    // traffic, under conflicts and back-pressure, and with slots
    // offered during the reset
    for (int round = 0; round < 3; round++) begin
      conflict_percent  = round == 1 ? 40 : 0;
      out_ready_percent = round == 1 ? 60 : 100;
      exact_timing      = round != 1;
      offer_status_load(0, 32'h0000_1000, 1'b1);
      offer_random_headers(20);
      offer_rid_reads(1);
      offer_random_headers(20);
      wait_cycles(30 + 7 * round);
      offers.delete();
      junk_in_reset = round == 2;
      reset_lane(RESET_MIN + round);
      conflict_percent  = 0;
      out_ready_percent = 100;
      exact_timing      = 1'b1;
      @(posedge clk);
      junk_in_reset = 1'b0;

      offer_counter_reads();
      repeat (3) offer_other_header();
      offer_status_clear();
      offer_rid_pool();
      offer_random_headers(30);
      offer_counter_reads();
      drain();
    end
  endtask

  // ================================================================
  // Main
  // ================================================================

  task automatic finish_run();
    string histogram;
    histogram = "";
    for (int code = 0; code < 16; code++) histogram = {histogram, $sformatf(" %0d:%0d", code, reason_seen[code])};
    note($sformatf("reasons taken%s", histogram));
    note($sformatf("%0d headers out (forward %0d, redirect %0d, block %0d), %0d rewritten, %0d responses checked",
                   action_seen[1] + action_seen[2] + action_seen[3], action_seen[1], action_seen[2], action_seen[3],
                   rewrites_seen, responses_checked));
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8888;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 7 + 1)};

    // Quiet inputs from time 0
    rst_drive           = 1'b0;
    rst_n               = 1'b0;
    rst_history         = '{default: 1'b1};
    hdr_in_valid        = 1'b0;
    hdr_in_slot         = '0;
    hdr_out_ready       = 1'b1;
    bank_rsp_valid      = 1'b0;
    bank_rsp_data       = '0;
    front_hold          = 1'b0;
    back_hold           = 1'b0;
    maint_valid         = 1'b0;
    maint_op            = '0;
    maint_target        = '0;
    maint_index         = '0;
    maint_data          = '0;
    bist_en             = 1'b0;
    bist_we             = 1'b0;
    bist_addr           = '0;
    bist_data           = 1'b0;
    bist_drive_en       = 1'b0;
    bist_drive_we       = 1'b0;
    bist_drive_addr     = '0;
    bist_drive_data     = 1'b0;
    bist_drive_mismatch = 1'b0;
    scan_in             = '0;
    scan_en             = 1'b0;
    scan_mode           = 1'b0;
    set_port_config(16'h3480, 8'h35, 8'h36, 4'd3, 4'd0);

    judging           = 1'b0;
    junk_in_reset     = 1'b0;
    exact_timing      = 1'b0;
    conflict_percent  = 0;
    out_ready_percent = 100;
    gap_percent       = 0;
    last_maint        = -100;
    last_back_hold    = -100;
    prev_front_hold   = 1'b0;
    prev_back_hold    = 1'b0;
    prev_out_valid    = 1'b0;
    prev_out_ready    = 1'b1;
    prev_out_fire     = 1'b0;
    prev_launch_taken = 1'b0;
    foreach (rid_written[n]) rid_written[n] = 1'b0;
    top_reset();
    clear_counters();
    fill_context_table();

    drive_delay = period / 4.0;
    period_ns   = period;

    case (test_name)
      "traffic": run_traffic();
      "status":  run_status();
      "holds":   run_holds();
      "reset":   run_reset();
      default:   fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
