// ------------------------------------------------------------------
// table_init.sv   Zero fill of every table macro
// ------------------------------------------------------------------

module table_init
  import acs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  output logic                busy,
  output logic                done,
  output logic                op_enable,
  output logic [ROW_BITS-1:0] op_addr
);

  logic                running;
  logic [ROW_BITS-1:0] address;

  // ---- fill ------------------------------------------------------------

  // A fill starts out of every reset and again at the end of each BIST
  // run. Every macro is written in parallel, one word a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b1;
      address   <= '0;
      done      <= 1'b0;
      op_enable <= 1'b0;
      op_addr   <= '0;
    end else if (start) begin
      running   <= 1'b1;
      address   <= '0;
      done      <= 1'b0;
      op_enable <= 1'b0;
    end else begin
      op_enable <= running;
      op_addr   <= address;
      done      <= ~running & ~op_enable;
      if (running) begin
        address <= address + 1'b1;
      end
      if (running && address == '1) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running | op_enable;

endmodule
