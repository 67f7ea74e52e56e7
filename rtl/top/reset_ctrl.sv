// ------------------------------------------------------------------
// reset_ctrl.sv   Core reset synchronizer and reset pipelines
// ------------------------------------------------------------------

module reset_ctrl
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  output logic [NUM_LANES-1:0] lane_rst_n,
  output logic                 top_rst_n,
  output logic                 port_enable,
  output logic                 port_enable_south,
  output logic                 port_enable_east
);

  localparam int DEPTH = 4;
  localparam int TOP   = NUM_LANES;

  // The twelve-bank outline puts the west, south and east ports 280 to
  // 330 um apart, so the south and east ports take synchronizers of
  // their own. Each may release a cycle apart from the others, which no
  // port shows, because every ready and valid behind them is still held
  // by the reset pipeline.
  localparam bit PORT_EDGES = NUM_BANKS != 8;

  logic                           rst_sync_n;

  // The pipelines are identical in logic and must not be merged, because
  // each is placed beside its own partition.
  (* keep *)
  logic [NUM_LANES:0][DEPTH-1:0]  pipeline;
  logic [NUM_LANES:0]             pipeline_rst_n;

  // ---- synchronizer ----------------------------------------------------

  acs_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // ---- pipelines -------------------------------------------------------

  // One pipeline of equal depth for each lane and one for the top, so
  // that every partition leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    for (int d = 0; d <= NUM_LANES; d++) begin
      pipeline[d] <= {pipeline[d][DEPTH-2:0], rst_sync_n};
    end
  end

  // ---- scan mode bypass ------------------------------------------------

  // In scan mode the tester drives the reset straight from the pin.
  for (genvar d = 0; d <= NUM_LANES; d++) begin : g_bypass
    acs_reset_mux u_reset_mux (
      .test_mode          (scan_mode),
      .functional_reset_n (pipeline[d][DEPTH-1]),
      .test_reset_n       (rst_n),
      .reset_n            (pipeline_rst_n[d])
    );
  end

  // ---- port handshakes -------------------------------------------------

  // The ready and valid outputs drop with the asynchronous assertion of
  // the synchronizer, so no transfer is taken while the reset pipeline
  // is still on its way to the registers behind the ports.
  acs_reset_mux u_port_reset_mux (
    .test_mode          (scan_mode),
    .functional_reset_n (rst_sync_n),
    .test_reset_n       (rst_n),
    .reset_n            (port_enable)
  );

  if (PORT_EDGES) begin : g_port_edges
    logic south_sync_n;
    logic east_sync_n;

    acs_reset_sync u_reset_sync_south (
      .clk        (clk),
      .rst_n      (rst_n),
      .rst_sync_n (south_sync_n)
    );

    acs_reset_sync u_reset_sync_east (
      .clk        (clk),
      .rst_n      (rst_n),
      .rst_sync_n (east_sync_n)
    );

    acs_reset_mux u_south_reset_mux (
      .test_mode          (scan_mode),
      .functional_reset_n (south_sync_n),
      .test_reset_n       (rst_n),
      .reset_n            (port_enable_south)
    );

    acs_reset_mux u_east_reset_mux (
      .test_mode          (scan_mode),
      .functional_reset_n (east_sync_n),
      .test_reset_n       (rst_n),
      .reset_n            (port_enable_east)
    );
  end else begin : g_port_shared
    assign port_enable_south = port_enable;
    assign port_enable_east  = port_enable;
  end

  assign lane_rst_n = pipeline_rst_n[NUM_LANES-1:0];
  assign top_rst_n  = pipeline_rst_n[TOP];

endmodule
