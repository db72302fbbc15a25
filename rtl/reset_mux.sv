// ============================================================================
// reset_mux.sv  Test-mode reset bypass cell
// ============================================================================

module reset_mux (
  input  logic functional_n,
  input  logic test_n,
  input  logic test_mode,
  output logic reset_n
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_n),
    .A1 (test_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
