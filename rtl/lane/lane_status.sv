// ------------------------------------------------------------------
// lane_status.sv   Action counters and first blocked header
// ------------------------------------------------------------------

module lane_status
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 front_hold,

  input  logic                 port_valid,
  input  logic [1:0]           port_action,
  input  logic [3:0]           port_reason,
  input  logic [SLOT_BITS-1:0] port_slot,
  input  logic                 port_ready,

  input  logic                 command_maint,
  input  maint_command_t       command,
  output logic [WORD_BITS-1:0] read_word
);

  logic                 write_present;
  logic                 clear_index;
  logic                 clear;
  logic [2:0]           load;
  logic                 value_clk;
  logic [31:0]          load_value;
  logic                 forwarded_clk;
  logic                 redirected_clk;
  logic                 blocked_clk;
  logic                 capture_clk;
  logic [31:0]          forwarded;
  logic [31:0]          redirected;
  logic [31:0]          blocked;
  logic                 captured;
  logic [3:0]           first_reason;
  logic [ID_BITS-1:0]   first_lookup_id;
  logic [7:0]           port_type;
  header_kind_t         port_kind;
  logic [ID_BITS-1:0]   port_lookup_id;
  logic                 read_load;
  logic                 read_clk;
  logic [31:0]          selected;

  // ---- clear and load ------------------------------------------------

  // Both are registered so that front_hold reaches no counter input.
  assign write_present = command_maint && command.status_write;
  assign clear_index   = command.index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
      load  <= '0;
    end else begin
      clear <= !front_hold && write_present && clear_index;
      for (int k = 0; k < 3; k++) begin
        load[k] <= !front_hold && write_present && (command.index[1:0] == 2'(k));
      end
    end
  end

  // The value is only read under load, so it carries no reset.
  acs_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (write_present && !clear_index),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    load_value <= command.data[31:0];
  end

  // ---- counters ------------------------------------------------------

  assign port_type      = port_slot[SLOT_TYPE_LSB +: 8];
  assign port_kind      = header_kind(port_type);
  assign port_lookup_id = port_kind.completion ? port_slot[SLOT_COMPLETER_LSB +: ID_BITS]
                                               : port_slot[SLOT_REQUESTER_LSB +: ID_BITS];

  // The counters are clocked only when the port register may load, so a
  // header is counted in the cycle it is taken while port_ready itself
  // reaches nothing but the gate enables. Each counter has its own gate,
  // because a load must not also clock the others past a refused header.
  acs_clock_gate u_forwarded_gate (
    .clk         (clk),
    .enable      (reset || clear || load[0] || port_ready),
    .test_enable (scan_en),
    .gated_clk   (forwarded_clk)
  );

  acs_clock_gate u_redirected_gate (
    .clk         (clk),
    .enable      (reset || clear || load[1] || port_ready),
    .test_enable (scan_en),
    .gated_clk   (redirected_clk)
  );

  acs_clock_gate u_blocked_gate (
    .clk         (clk),
    .enable      (reset || clear || load[2] || port_ready),
    .test_enable (scan_en),
    .gated_clk   (blocked_clk)
  );

  acs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (reset || clear || port_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge forwarded_clk) begin
    if (reset || clear) begin
      forwarded <= '0;
    end else if (load[0]) begin
      forwarded <= load_value;
    end else if (port_valid && (port_action == ACT_FORWARD) && (forwarded != '1)) begin
      forwarded <= forwarded + 32'd1;
    end
  end

  always_ff @(posedge redirected_clk) begin
    if (reset || clear) begin
      redirected <= '0;
    end else if (load[1]) begin
      redirected <= load_value;
    end else if (port_valid && (port_action == ACT_REDIRECT) && (redirected != '1)) begin
      redirected <= redirected + 32'd1;
    end
  end

  always_ff @(posedge blocked_clk) begin
    if (reset || clear) begin
      blocked <= '0;
    end else if (load[2]) begin
      blocked <= load_value;
    end else if (port_valid && (port_action == ACT_BLOCK) && (blocked != '1)) begin
      blocked <= blocked + 32'd1;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (reset || clear) begin
      captured        <= 1'b0;
      first_reason    <= RSN_NONE;
      first_lookup_id <= '0;
    end else if (port_valid && (port_action == ACT_BLOCK) && !captured) begin
      captured        <= 1'b1;
      first_reason    <= port_reason;
      first_lookup_id <= port_lookup_id;
    end
  end

  // ---- counter read --------------------------------------------------

  // A read right behind a clear sees the counters already cleared.
  always_comb begin
    case (command.index[1:0])
      2'd0:    selected = forwarded;
      2'd1:    selected = redirected;
      2'd2:    selected = blocked;
      default: selected = {captured, 11'b0, first_reason, first_lookup_id};
    endcase
    if (clear) begin
      selected = '0;
    end
  end

  assign read_load = !front_hold && command_maint && command.status_read;

  acs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset || read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The value is stored as a code word so that it leaves through the
  // RID entry decoder like a table read, with status 0.
  always_ff @(posedge read_clk) begin
    read_word <= secded_encode(DATA_BITS'(selected));
  end

endmodule
