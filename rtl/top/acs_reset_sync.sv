// ------------------------------------------------------------------
// acs_reset_sync.sv   Core reset synchronizer
// ------------------------------------------------------------------

module acs_reset_sync #(
  parameter  int COPIES    = 0,
  localparam int COPY_BITS = (COPIES > 0) ? COPIES : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 rst_sync_n,
  output logic [COPY_BITS-1:0] rst_copy_n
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

  // ---- copies of the second stage ------------------------------------

  // Ports on other edges of the die take copies of the second stage,
  // which sample the same first stage and so leave reset in the same
  // cycle as the original.
  if (COPIES > 0) begin : g_copies
    logic [COPIES-1:0] copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= {COPIES{first}};
      end
    end

    assign rst_copy_n = copy;
  end else begin : g_no_copies
    assign rst_copy_n = '1;
  end

endmodule
