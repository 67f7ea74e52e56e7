// ------------------------------------------------------------------
// fakeram_256x64_stuck_b12.sv   Twelve-bank macro model, one cell stuck at 1
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Bit 17 of word 0xC6 in bank 10 (macro 14) holds 1 whatever is
  // written. Bank 10 exists only in the twelve-bank part.
  localparam int BROKEN_MACRO   = 14;
  localparam int BROKEN_ADDRESS = 8'hC6;
  localparam int BROKEN_BIT     = 17;

  logic [63:0] memory [256];
  int          number;

  initial acs_fault_pkg::register_macro($sformatf("%m"), number);

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
        if (number == BROKEN_MACRO && addr_in == BROKEN_ADDRESS) memory[addr_in][BROKEN_BIT] <= 1'b1;
      end
      else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
