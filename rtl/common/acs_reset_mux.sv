// ------------------------------------------------------------------
// acs_reset_mux.sv   Test-mode select of an active-low reset
// ------------------------------------------------------------------

// Built from kit cells and kept through synthesis, so that with
// test_mode held at 0 no path is left from test_reset_n to the output.
// A mux left to synthesis came out with a consensus term that kept the
// raw reset pin in the functional reset tree.
module acs_reset_mux (
  input  logic test_mode,
  input  logic functional_reset_n,
  input  logic test_reset_n,
  output logic reset_n
);

  logic functional_select;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (functional_reset_n),
    .A2 (functional_select),
    .B1 (test_reset_n),
    .B2 (test_mode),
    .Y  (reset_n)
  );

endmodule
