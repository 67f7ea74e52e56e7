// ------------------------------------------------------------------
// bank_split_macro.sv   RID macro cut for the bank split proof
// ------------------------------------------------------------------

// A read returns the word that stood on the data pins in the cycle of
// the read, so that the proof chooses the stored word freely.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  always_ff @(posedge clk) begin
    rd_out <= wd_in;
  end

endmodule
