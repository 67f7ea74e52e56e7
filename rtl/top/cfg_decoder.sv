// ------------------------------------------------------------------
// cfg_decoder.sv   Configuration requests, port registers, responses
// ------------------------------------------------------------------

module cfg_decoder
  import acs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_req_valid,
  output logic                                cfg_req_ready,
  input  logic [WORD_BITS-1:0]                cfg_req_data,
  output logic                                cfg_rsp_valid,
  input  logic                                cfg_rsp_ready,
  output logic [WORD_BITS-1:0]                cfg_rsp_data,
  input  logic                                accept_enable,
  output logic                                quiet,
  output logic                                port_drain,
  input  logic                                east_empty,
  output logic                                maint_request,
  input  logic                                maint_inserted,
  input  logic                                maint_done,
  output logic [1:0]                          maint_op,
  output logic [NUM_LANES-1:0][1:0]           maint_target,
  output logic [7:0]                          maint_index,
  output logic [WORD_BITS-1:0]                maint_data,
  input  logic [NUM_LANES-1:0]                lane_rsp_valid,
  input  logic [NUM_LANES-1:0][WORD_BITS-1:0] lane_rsp_data,
  input  logic [NUM_LANES-1:0][1:0]           lane_rsp_status,
  output logic [NUM_BANKS-1:0]                context_select,
  output logic                                context_write,
  output logic [ROW_BITS-1:0]                 context_row,
  input  logic                                bank_word_valid,
  input  logic [WORD_BITS-1:0]                bank_word,
  output logic [15:0]                         rid_base,
  output logic [7:0]                          secondary_bus,
  output logic [7:0]                          subordinate_bus,
  output logic [3:0]                          own_port,
  output logic [3:0]                          upstream_port
);

  // ---- packet fields ---------------------------------------------------

  localparam logic [3:0]  OPC_READ      = 4'd1;
  localparam logic [3:0]  OPC_WRITE     = 4'd2;
  localparam logic [3:0]  OPC_RAW_WRITE = 4'd3;

  localparam logic [1:0]  STS_DONE      = 2'd0;
  localparam logic [1:0]  STS_CORRECTED = 2'd1;
  localparam logic [1:0]  STS_ERROR     = 2'd2;
  localparam logic [1:0]  STS_REFUSED   = 2'd3;

  localparam int          PORT_CFG_BITS = 40;
  localparam logic [11:0] PORT_ID_CODE  = 12'hAC5;
  localparam int          CONTEXT_SIZE  = NUM_BANKS * 256;

  localparam logic [11:0] BANK_COUNT    = 12'(NUM_BANKS);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    CHECK,
    DRAIN,
    SLOT,
    WAIT,
    RESPOND
  } state_t;

  state_t                     state;
  state_t                     state_next;
  logic                       ready;
  logic                       ready_next;
  logic                       idle_after_cycle;
  logic                       response_taken;
  logic                       wait_done;
  logic                       waits_next;
  logic                       request_taken;
  logic                       write_command;
  logic                       expect_data;
  logic                       beat_valid;
  logic [WORD_BITS-1:0]       beat_data;

  logic [3:0]                 opcode;
  logic [3:0]                 target;
  logic [3:0]                 tag;
  logic [11:0]                index;
  logic [WORD_BITS-1:0]       beat;
  logic [WORD_BITS-1:0]       word;
  logic [PORT_CFG_BITS-1:0]   port_cfg;
  logic                       response_valid;
  logic [WORD_BITS-1:0]       response;

  logic                       is_read;
  logic                       is_write;
  logic                       to_port;
  logic                       to_context;
  logic                       index_known;
  logic                       refused;
  logic [1:0]                 lane_select;
  logic [DATA_BITS-1:0]       port_read_data;
  logic [1:0]                 response_status;
  logic [DATA_BITS-1:0]       response_data;

  logic [DATA_BITS-1:0]       decoded_data;
  logic                       decoded_corrected;
  logic                       decoded_uncorrectable;
  logic                       bank_valid;
  logic [DATA_BITS-1:0]       bank_data;
  logic [1:0]                 bank_status;
  logic                       lane_valid;
  logic [DATA_BITS-1:0]       lane_data;
  logic [1:0]                 lane_status;
  logic                       read_answered;
  logic                       slot_granted;

  logic                       request_clk;
  logic                       bank_clk;

  // ---- link input ------------------------------------------------------

  // Every beat is registered at the pins and decoded one cycle later,
  // because the link's input delay leaves too little of the cycle for a
  // 64-bit load enable. Only the ready logic looks at the pins directly.
  assign request_taken = cfg_req_valid & ready;
  assign write_command = (cfg_req_data[63:60] == OPC_WRITE) | (cfg_req_data[63:60] == OPC_RAW_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      beat_valid  <= request_taken;
      expect_data <= request_taken ? ~expect_data & write_command : expect_data;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cfg_req_data;
  end

  // ready stays up for the data beat of a write and rises again once
  // the response has been taken. The link's inputs meet the registered
  // terms only at the last gates, because at 800 ps the link leaves
  // 295 ps of the cycle inside the block.
  assign idle_after_cycle = ((state == IDLE) & ~beat_valid) | (state > RESPOND);
  assign response_taken   = (state == RESPOND) & cfg_rsp_ready;

  always_comb begin
    if (request_taken) begin
      ready_next = ~expect_data & write_command;
    end else if (expect_data) begin
      ready_next = ready;
    end else begin
      ready_next = (idle_after_cycle | response_taken) & ~beat_valid & accept_enable;
    end
  end

  // ---- request decode --------------------------------------------------

  assign is_read    = opcode == OPC_READ;
  assign is_write   = (opcode == OPC_WRITE) | (opcode == OPC_RAW_WRITE);
  assign to_port    = target == 4'(TGT_PORT);
  assign to_context = target == 4'(TGT_CONTEXT);

  always_comb begin
    case (target)
      4'(TGT_PORT):    index_known = is_read ? (index <= 12'd1) : (index == 12'd0);
      4'(TGT_RID):     index_known = index[11:10] == 2'b00;
      4'(TGT_CONTEXT): index_known = index < 12'(CONTEXT_SIZE);
      4'(TGT_STATUS):  index_known = index[11:4] == 8'd0;
      default:         index_known = 1'b0;
    endcase
  end

  assign refused     = ~(is_read | is_write) | ~index_known;
  assign lane_select = (target == 4'(TGT_RID)) ? index[9:8] : index[3:2];

  always_comb begin
    port_read_data = '0;
    if (index[0]) begin
      port_read_data[3:0]  = 4'(NUM_BANKS);
      port_read_data[19:8] = PORT_ID_CODE;
    end else begin
      port_read_data[PORT_CFG_BITS-1:0] = port_cfg;
    end
  end

  // ---- read data -------------------------------------------------------

  acs_secded_dec u_secded_dec (
    .word          (bank_word),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  // Bank and lane read data are registered before they are formatted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      bank_valid <= bank_word_valid;
      lane_valid <= lane_rsp_valid[lane_select] & (state == WAIT);
    end
  end

  always_ff @(posedge bank_clk) begin
    bank_data   <= decoded_data;
    bank_status <= decoded_uncorrectable ? STS_ERROR : decoded_corrected ? STS_CORRECTED : STS_DONE;
  end

  // A lane answers a read at its stage 5, before the request's own slot
  // reaches the arbiter, so its data are held until the slot is granted.
  always_ff @(posedge request_clk) begin
    if (lane_rsp_valid[lane_select] & (state == WAIT)) begin
      lane_data   <= lane_rsp_data[lane_select][DATA_BITS-1:0];
      lane_status <= lane_rsp_status[lane_select];
    end
  end

  // A request ends only once its own slot has left the arbiter. Had it
  // ended on the lane's answer, the next request's context select would
  // meet that slot's grant and act on the bank there.
  always_ff @(posedge clk) begin
    if (!rst_n || state != WAIT) begin
      read_answered <= 1'b0;
      slot_granted  <= 1'b0;
    end else begin
      read_answered <= read_answered | (to_context ? bank_valid : lane_valid);
      slot_granted  <= slot_granted | maint_done;
    end
  end

  // ---- sequence --------------------------------------------------------

  // The context selects load on registered terms alone, since only a
  // response on the link leaves RESPOND, and RESPOND never leads to WAIT.
  assign wait_done  = (slot_granted | maint_done) & (is_write | read_answered | (to_context ? bank_valid : lane_valid));
  assign waits_next = ((state == SLOT) & maint_inserted) | ((state == WAIT) & ~wait_done);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (beat_valid) begin
          state_next = (beat_data[63:60] == OPC_WRITE) | (beat_data[63:60] == OPC_RAW_WRITE) ? DATA : CHECK;
        end
      end
      DATA: begin
        if (beat_valid) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (refused || (to_port && is_read)) begin
          state_next = RESPOND;
        end else if (to_port) begin
          state_next = DRAIN;
        end else begin
          state_next = SLOT;
        end
      end
      DRAIN: begin
        if (east_empty) begin
          state_next = RESPOND;
        end
      end
      SLOT: begin
        if (maint_inserted) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (wait_done) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (cfg_rsp_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // ---- response --------------------------------------------------------

  // The response is formed from registered fields in every cycle and
  // frozen while it waits on the link.
  always_comb begin
    if (refused) begin
      response_status = STS_REFUSED;
    end else if (is_write || to_port) begin
      response_status = STS_DONE;
    end else if (to_context) begin
      response_status = bank_status;
    end else begin
      response_status = lane_status;
    end
    if (refused || is_write) begin
      response_data = '0;
    end else if (to_port) begin
      response_data = port_read_data;
    end else if (to_context) begin
      response_data = bank_data;
    end else begin
      response_data = lane_data;
    end
  end

  // ---- clock gates -----------------------------------------------------

  // The enables are made from registers only, since the link's inputs
  // leave no room in the cycle for a gate enable. The beat, ready and
  // sequence registers beside the link's pins stay on clk.
  acs_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~rst_n | (state != IDLE) | beat_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Bank data reach the response only for a context read. They also
  // load when a command is taken, because the response is remade from
  // them in the next cycle.
  acs_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (~rst_n | beat_valid | (to_context & is_read)),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ---- registers -------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      ready          <= 1'b0;
      response_valid <= 1'b0;
      context_select <= '0;
    end else begin
      state          <= state_next;
      ready          <= ready_next;
      response_valid <= state_next == RESPOND;
      for (int k = 0; k < NUM_BANKS; k++) begin
        context_select[k] <= waits_next & to_context & ((index % BANK_COUNT) == 12'(k));
      end
    end
  end

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      opcode   <= '0;
      target   <= '0;
      tag      <= '0;
      index    <= '0;
      port_cfg <= '0;
    end else begin
      if (state == IDLE && beat_valid) begin
        opcode <= beat_data[63:60];
        target <= beat_data[59:56];
        tag    <= beat_data[51:48];
        index  <= beat_data[11:0];
      end
      if (state == DRAIN && east_empty) begin
        port_cfg <= beat[PORT_CFG_BITS-1:0];
      end
    end
  end

  // The response registers stand at the cfg_rsp_data pins, so they
  // stay on clk. A gate there left its copies 41.6 ps from the mean
  // clock arrival, over the 40 ps allowed at ports (release 2.1).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= '0;
    end else if (state != RESPOND) begin
      response <= {response_status, tag, is_write, response_data};
    end
  end

  // The data beat is encoded one cycle after it is taken, because the
  // link leaves too little of the cycle for the parity trees.
  always_ff @(posedge request_clk) begin
    if (state == IDLE && beat_valid) begin
      beat <= '0;
    end else if (state == DATA && beat_valid) begin
      beat <= beat_data;
    end
    if (state == CHECK) begin
      word <= (opcode == OPC_RAW_WRITE) ? beat : secded_encode(beat[DATA_BITS-1:0]);
    end
  end

  // ---- outputs ---------------------------------------------------------

  assign cfg_req_ready = ready;
  assign cfg_rsp_valid = response_valid;
  assign cfg_rsp_data  = response;

  assign quiet         = ((state == IDLE) & ~ready & ~beat_valid) | (state == RESPOND);
  assign port_drain    = state == DRAIN;
  assign maint_request = state == SLOT;

  // Lanes that must ignore a slot see target 0, which no lane acts on.
  // A status access goes to one lane only.
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      if (target == 4'(TGT_RID)) begin
        maint_target[i] = TGT_RID;
      end else if (target == 4'(TGT_STATUS) && index[3:2] == 2'(i)) begin
        maint_target[i] = TGT_STATUS;
      end else begin
        maint_target[i] = TGT_PORT;
      end
    end
  end

  assign maint_op    = opcode[1:0];
  assign maint_index = (target == 4'(TGT_STATUS)) ? {6'd0, index[1:0]} : index[7:0];
  assign maint_data  = word;

  assign context_write = is_write;

  // A bank count that is not a power of two needs a division for the
  // row. It is registered in the cycle after the command is taken, long
  // before the slot reaches the banks, so that the divider does not sit
  // in front of the wire to the far bank row.
  if (NUM_BANKS == (1 << BANK_BITS)) begin : g_row_field
    assign context_row = ROW_BITS'(index / BANK_COUNT);
  end else begin : g_row_register
    always_ff @(posedge request_clk) begin
      context_row <= ROW_BITS'(index / BANK_COUNT);
    end
  end

  assign rid_base        = port_cfg[15:0];
  assign secondary_bus   = port_cfg[23:16];
  assign subordinate_bus = port_cfg[31:24];
  assign own_port        = port_cfg[35:32];
  assign upstream_port   = port_cfg[39:36];

endmodule
