// ------------------------------------------------------------------
// bank_arbiter.sv   Request register, skid and bank grant
// ------------------------------------------------------------------

module bank_arbiter
  import acs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [NUM_LANES-1:0]                    req_valid,
  input  logic [NUM_LANES-1:0]                    req_read,
  input  logic [NUM_LANES-1:0][CTX_ADDR_BITS-1:0] req_addr,
  input  logic [NUM_LANES-1:0]                    req_maint,
  input  logic                                    front_hold,
  input  logic                                    back_hold,
  output logic                                    skid_full_next,
  output logic [NUM_BANKS-1:0]                    bank_read,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]      bank_row,
  output logic                                    maint_fire,
  output logic                                    group_done,
  output logic [NUM_LANES-1:0]                    group_lanes,
  output logic [NUM_LANES-1:0]                    lane_served,
  output logic [NUM_LANES-1:0][NUM_BANKS-1:0]     lane_bank
);

  localparam int LANE_BITS = $clog2(NUM_LANES);

  // The lanes send {row, bank}, so the bank is the low field of the
  // request address for any bank count.
  localparam logic [CTX_ADDR_BITS-1:0] BANK_COUNT = CTX_ADDR_BITS'(1 << BANK_BITS);

  typedef logic [NUM_LANES-1:0][NUM_LANES-1:0] lane_matrix_t;

  typedef struct packed {
    logic [NUM_LANES-1:0]                    valid;
    logic [NUM_LANES-1:0]                    read;
    logic [NUM_LANES-1:0][CTX_ADDR_BITS-1:0] addr;
    logic                                    maint;
  } group_t;

  // Bit a of row j is set when lane a comes before lane j in the order
  // that starts at lane first.
  function automatic lane_matrix_t priority_order(input logic [LANE_BITS-1:0] first);
    lane_matrix_t order;
    for (int j = 0; j < NUM_LANES; j++) begin
      for (int a = 0; a < NUM_LANES; a++) begin
        order[j][a] = (LANE_BITS'(a) - first) < (LANE_BITS'(j) - first);
      end
    end
    return order;
  endfunction

  group_t                                  incoming;
  group_t                                  skid;
  group_t                                  source;
  lane_matrix_t                            order_now;
  lane_matrix_t                            incoming_blocker;
  lane_matrix_t                            skid_blocker;
  logic                                    incoming_present;
  logic                                    skid_full;
  logic                                    skid_load;
  logic                                    advance;
  logic                                    load_clk;
  logic                                    skid_clk;

  logic [NUM_LANES-1:0][BANK_BITS-1:0]     incoming_index;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]     source_index;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]     source_bank;
  logic [NUM_LANES-1:0][ROW_BITS-1:0]      source_row;
  lane_matrix_t                            source_blocker;

  logic                                    busy;
  logic                                    maint;
  logic [NUM_LANES-1:0]                    valid;
  logic [NUM_LANES-1:0]                    pending;
  logic [NUM_LANES-1:0][BANK_BITS-1:0]     index;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]     bank;
  logic [NUM_LANES-1:0][ROW_BITS-1:0]      row;
  lane_matrix_t                            blocker;
  lane_matrix_t                            sharer;
  lane_matrix_t                            conflict;
  logic [LANE_BITS-1:0]                    pointer;

  logic [NUM_LANES-1:0]                    winner;
  logic [NUM_LANES-1:0]                    served;
  logic                                    split;

  // ---- incoming group and skid -----------------------------------------

  // The lanes' bank request registers are sampled in every cycle without
  // a front hold.
  assign incoming.valid    = req_valid & {NUM_LANES{~front_hold}};
  assign incoming.read     = req_read;
  assign incoming.addr     = req_addr;
  assign incoming.maint    = |req_maint & ~front_hold;
  assign incoming_present  = |incoming.valid | incoming.maint;

  assign source = skid_full ? skid : incoming;

  assign advance        = ~busy | group_done;
  assign skid_load      = ~advance & ~skid_full;
  assign skid_full_next = ~advance & (skid_full | incoming_present);

  // ---- bank decode -----------------------------------------------------

  // The bank decode and the blocker table, which the address mux needs,
  // are made before the request register. Bit a of blocker row j is set
  // when lane a reads the same bank and comes first. The skid keeps its
  // own table, so the skid select is the last gate before the register.
  // The pointer only moves when the request register loads, so a table
  // made as the skid loads is still right when it moves on.
  always_comb begin
    order_now = priority_order(pointer);
    for (int i = 0; i < NUM_LANES; i++) begin
      incoming_index[i] = BANK_BITS'(incoming.addr[i] % BANK_COUNT);
    end
    for (int j = 0; j < NUM_LANES; j++) begin
      for (int a = 0; a < NUM_LANES; a++) begin
        incoming_blocker[j][a] = (incoming_index[j] == incoming_index[a]) & order_now[j][a];
      end
    end
    source_blocker = skid_full ? skid_blocker : incoming_blocker;
    for (int i = 0; i < NUM_LANES; i++) begin
      source_index[i] = BANK_BITS'(source.addr[i] % BANK_COUNT);
      source_row[i]   = ROW_BITS'(source.addr[i] / BANK_COUNT);
      for (int k = 0; k < NUM_BANKS; k++) begin
        source_bank[i][k] = source_index[i] == BANK_BITS'(k);
      end
    end
  end

  // ---- request register ------------------------------------------------

  // The request register and the skid load through clock gates, so the
  // grant result drives two gate enables instead of some 200 flop
  // enables.
  acs_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  acs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      maint   <= 1'b0;
      valid   <= '0;
      pointer <= '0;
    end else begin
      busy    <= incoming_present | skid_full;
      maint   <= source.maint;
      valid   <= source.valid;
      pointer <= pointer + 1'b1;
    end
  end

  // Address fields are only read under pending, so they carry no reset.
  always_ff @(posedge load_clk) begin
    index   <= source_index;
    bank    <= source_bank;
    row     <= source_row;
    blocker <= source_blocker;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      skid_full <= 1'b0;
    end else begin
      pending   <= advance ? source.valid & source.read : pending & ~served;
      skid_full <= skid_full_next;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid.valid <= '0;
      skid.maint <= 1'b0;
    end else begin
      skid.valid <= incoming.valid;
      skid.maint <= incoming.maint;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid.read    <= incoming.read;
    skid.addr    <= incoming.addr;
    skid_blocker <= incoming_blocker;
  end

  // ---- row compare -----------------------------------------------------

  // For lanes j and a, sharer means the same address and conflict the
  // same bank at another row.
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      for (int a = 0; a < NUM_LANES; a++) begin
        sharer[j][a]   = (index[j] == index[a]) & (row[j] == row[a]);
        conflict[j][a] = (index[j] == index[a]) & (row[j] != row[a]);
      end
    end
  end

  // ---- grant -----------------------------------------------------------

  // One winner per bank, the first pending lane in the group's order.
  // Every lane with the winner's address shares its read.
  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      winner[j] = pending[j] & ~|(pending & blocker[j]) & ~back_hold;
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      served[i] = pending[i] & |(winner & sharer[i]);
    end
  end

  // The group finishes in this cycle unless two pending lanes need
  // different rows of one bank. This is the short form of "nothing
  // remains after the grant" and sets the load enable.
  always_comb begin
    split = 1'b0;
    for (int j = 0; j < NUM_LANES; j++) begin
      split = split | (pending[j] & |(pending & conflict[j]));
    end
  end

  assign group_done = busy & ~back_hold & ~split;
  assign maint_fire = busy & maint & ~back_hold;

  // ---- address mux -----------------------------------------------------

  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      bank_read[k] = 1'b0;
      bank_row[k]  = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        bank_read[k] = bank_read[k] | (winner[j] & bank[j][k]);
        bank_row[k]  = bank_row[k] | ({ROW_BITS{winner[j] & bank[j][k]}} & row[j]);
      end
    end
  end

  // ---- to the return crossbar ------------------------------------------

  assign group_lanes = valid;
  assign lane_served = served;
  assign lane_bank   = bank;

endmodule
