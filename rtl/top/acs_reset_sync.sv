// ------------------------------------------------------------------
// acs_reset_sync.sv   Core reset synchronizer
// ------------------------------------------------------------------

module acs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first;
  logic second;

  // The only core flops with an asynchronous reset. Both are kept out
  // of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  assign rst_sync_n = second;

endmodule
