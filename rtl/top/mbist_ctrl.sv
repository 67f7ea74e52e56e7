// ------------------------------------------------------------------
// mbist_ctrl.sv   March C- sequencer for all table macros
// ------------------------------------------------------------------

module mbist_ctrl
  import acs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 run_request,
  input  logic                                 init_done,
  input  logic                                 drained,
  input  logic [NUM_MACROS-1:0]                macro_fail,
  output logic                                 busy,
  output logic                                 owns_macros,
  output logic                                 finished,
  output logic                                 op_enable,
  output logic                                 op_write,
  output logic [ROW_BITS-1:0]                  op_addr,
  output logic                                 op_data,
  output logic                                 status_done,
  output logic                                 status_busy,
  output logic [NUM_MACROS-1:0]                status_fail,
  output logic [NUM_MACROS-1:0][ROW_BITS-1:0]  status_address
);

  // A failing read reports in the third cycle after its operation
  // leaves this unit.
  localparam int FAIL_LATENCY = 3;
  localparam int FLUSH_CYCLES = FAIL_LATENCY + 1;
  localparam int ELEMENTS     = 6;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH
  } state_t;

  state_t                                state;
  logic                                  run;
  logic                                  run_previous;
  logic                                  start;
  logic                                  aborted;
  logic                                  march_end;
  logic                                  drain_end;
  logic [ELEMENTS-1:0]                   element;
  logic [ROW_BITS-1:0]                   step;
  logic                                  second;
  logic [2:0]                            flush_count;
  logic                                  flush_end;

  logic                                  single;
  logic                                  descending;
  logic                                  word_done;
  logic                                  element_done;
  logic                                  step_write;
  logic                                  step_data;

  logic [FAIL_LATENCY-1:0]               read_valid;
  logic [FAIL_LATENCY-1:0][ROW_BITS-1:0] read_addr;
  logic [NUM_MACROS-1:0]                 fail_seen;
  logic [NUM_MACROS-1:0][ROW_BITS-1:0]   fail_addr;
  logic                                  result_clk;
  logic                                  active_clk;

  // ---- run bit ---------------------------------------------------------

  acs_sync u_run_sync (
    .clk (clk),
    .d   (run_request),
    .q   (run)
  );

  // ---- March C- elements -----------------------------------------------

  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0), one bit
  // of element each. The step counter always counts up, and descending
  // elements use its complement as the address.
  assign single       = element[0] | element[5];
  assign descending   = element[3] | element[4];
  assign word_done    = single | second;
  assign element_done = word_done & (&step);

  assign step_write = element[0] | (second & ~element[5]);
  assign step_data  = second ? (element[1] | element[3]) : (element[2] | element[4]);

  // ---- sequence --------------------------------------------------------

  // A run needs a rise of the run bit seen out of reset with the tables
  // initialized. A fall aborts it. Every run, aborted or not, hands the
  // macros to table_init once the pipeline is drained.
  assign start     = (state == IDLE) & run & ~run_previous & init_done & ~finished;
  assign drain_end = (state == DRAIN) & drained & (aborted | ~run);
  assign march_end = (state == MARCH) & (~run | (element_done & element[5]));
  assign flush_end = (state == FLUSH) & (flush_count == 3'(FLUSH_CYCLES));

  // The run bit's edge detector, finished and the status flags must
  // move in idle cycles and stay on the free clock. Everything else
  // holds its value in IDLE once finished has passed, so it is clocked
  // only from the start of a run to the cycle after its end.
  acs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (~rst_n | busy | start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
      finished     <= 1'b0;
    end else begin
      run_previous <= run;
      finished     <= drain_end | flush_end;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      aborted     <= 1'b0;
      op_enable   <= 1'b0;
      flush_count <= '0;
    end else begin
      op_enable   <= (state == MARCH) & run;
      flush_count <= (state == FLUSH) ? flush_count + 1'b1 : '0;
      if (start) begin
        aborted <= 1'b0;
      end else if (state != IDLE && !run) begin
        aborted <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_end) begin
            state <= IDLE;
          end else if (drained) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // finished starts table_init and keeps busy up for its own cycle, so
  // in_ready and cfg_req_ready see no gap between BIST and the fill.
  assign busy        = (state != IDLE) | finished;
  assign owns_macros = (state == MARCH) | (state == FLUSH);

  // ---- march position --------------------------------------------------

  // Set on the way into a run, so these carry no reset.
  always_ff @(posedge active_clk) begin
    op_write <= step_write;
    op_addr  <= descending ? ~step : step;
    op_data  <= step_data;
    if (state != MARCH) begin
      element <= ELEMENTS'(1);
      step    <= '0;
      second  <= 1'b0;
    end else begin
      second <= ~word_done;
      if (word_done) begin
        step <= step + 1'b1;
      end
      if (element_done) begin
        element <= element << 1;
      end
    end
  end

  // ---- failure record --------------------------------------------------

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[FAIL_LATENCY-2:0], op_enable & ~op_write};
    end
  end

  always_ff @(posedge active_clk) begin
    read_addr <= {read_addr[FAIL_LATENCY-2:0], op_addr};
    if (state == DRAIN) begin
      fail_seen <= '0;
      fail_addr <= '0;
    end else begin
      for (int n = 0; n < NUM_MACROS; n++) begin
        if (read_valid[FAIL_LATENCY-1] && macro_fail[n] && !fail_seen[n]) begin
          fail_seen[n] <= 1'b1;
          fail_addr[n] <= read_addr[FAIL_LATENCY-1];
        end
      end
    end
  end

  // ---- results ---------------------------------------------------------

  // The results load only at the end of a completed run and are read by
  // the TAP only while done is set, so they carry no reset. done clears
  // on a core reset and at the start of the next run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
    end else if (start) begin
      status_done <= 1'b0;
    end else if (flush_end && !aborted) begin
      status_done <= 1'b1;
    end
  end

  acs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (flush_end & ~aborted),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    status_fail    <= fail_seen;
    status_address <= fail_addr;
  end

  // busy crosses to tck, so it leaves from a register, never from logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= busy;
    end
  end

endmodule
