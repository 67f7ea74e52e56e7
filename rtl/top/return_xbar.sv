// ------------------------------------------------------------------
// return_xbar.sv   Bank return crossbar and group release
// ------------------------------------------------------------------

module return_xbar
  import acs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                back_hold,
  input  logic [NUM_LANES-1:0]                lane_served,
  input  logic [NUM_LANES-1:0][NUM_BANKS-1:0] lane_bank,
  input  logic                                group_done,
  input  logic [NUM_LANES-1:0]                group_lanes,
  input  logic                                maint_read,
  input  logic [NUM_BANKS-1:0]                maint_bank,
  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0] bank_rdata,
  output logic [NUM_LANES-1:0]                bank_rsp_valid,
  output logic [NUM_LANES-1:0][WORD_BITS-1:0] bank_rsp_data,
  output logic                                maint_word_valid,
  output logic [WORD_BITS-1:0]                maint_word
);

  logic [NUM_LANES-1:0]                returning;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] return_bank;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] live;
  logic [NUM_LANES-1:0][WORD_BITS-1:0] held;
  logic [NUM_LANES-1:0]                hold_clk;
  logic                                release_pending;
  logic [NUM_LANES-1:0]                release_lanes;
  logic                                release_now;
  logic                                maint_returning;
  logic [NUM_BANKS-1:0]                maint_return_bank;
  logic [WORD_BITS-1:0]                maint_live;

  // ---- reads under way -------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning       <= '0;
      maint_returning <= 1'b0;
    end else begin
      returning       <= lane_served;
      maint_returning <= maint_read;
    end
  end

  // The bank selects are only read under returning.
  always_ff @(posedge clk) begin
    return_bank       <= lane_bank;
    maint_return_bank <= maint_bank;
  end

  // ---- return mux ------------------------------------------------------

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      live[i] = '0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        live[i] = live[i] | ({WORD_BITS{return_bank[i][k]}} & bank_rdata[k]);
      end
    end
    maint_live = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      maint_live = maint_live | ({WORD_BITS{maint_return_bank[k]}} & bank_rdata[k]);
    end
  end

  // ---- holding registers -----------------------------------------------

  // Each holding register loads in the cycle after every read of its
  // lane, held or not, because the macro output is unknown one cycle
  // later. The reset clears them so that lanes without a read see a
  // known word.
  for (genvar i = 0; i < NUM_LANES; i++) begin : gen_hold
    logic [WORD_BITS-1:0] word;

    acs_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (returning[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[i])
    );

    always_ff @(posedge hold_clk[i]) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= live[i];
      end
    end

    assign held[i] = word;
  end

  // ---- release ---------------------------------------------------------

  // A group is released to the lanes in one cycle once its last read has
  // returned, and never while the back hold is up.
  assign release_now = release_pending & ~back_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_lanes   <= '0;
    end else begin
      release_pending <= group_done | (release_pending & back_hold);
      if (group_done) begin
        release_lanes <= group_lanes;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      bank_rsp_valid[i] = release_now & release_lanes[i];
      bank_rsp_data[i]  = returning[i] ? live[i] : held[i];
    end
  end

  // ---- maintenance read ------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_word_valid <= 1'b0;
    end else begin
      maint_word_valid <= maint_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_returning) begin
      maint_word <= maint_live;
    end
  end

endmodule
