// ------------------------------------------------------------------
// ready_link_invariants.sv   Link registers of the configuration decoder
// ------------------------------------------------------------------

module ready_link_invariants #(
  parameter bit FROM_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic idle,
  input  logic data,
  input  logic ready,
  input  logic beat_valid,
  input  logic expect_data,
  input  logic write_beat
);

  // Checked from the cycle after the first reset cycle, since the start
  // state is free. With FROM_RESET low they hold in every cycle, which
  // is how an induction reads them once they are proved.
  logic armed = 1'b0;
  logic check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  assign check = armed || !FROM_RESET;

  // ---- link registers ------------------------------------------------

  // A beat is in flight, awaited or accepted only while the sequence is
  // in IDLE or DATA. The other terms tie ready and expect_data to the
  // beat in flight, so that the set is inductive.
  always_comb begin
    if (check) begin
      link_in_idle_or_data: assert (!(ready || beat_valid || expect_data) || idle || data);
      if (idle && !beat_valid) begin
        idle_awaits_command: assert (!expect_data);
      end
      if (idle && beat_valid) begin
        command_ready: assert (ready == expect_data);
        command_write: assert (expect_data == write_beat);
      end
      if (data) begin
        data_ready: assert (ready == expect_data);
      end
      if (data && beat_valid) begin
        data_taken: assert (!expect_data);
      end
    end
  end

endmodule
