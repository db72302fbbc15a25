// ============================================================================
// scan_out_mux.sv  Scan output multiplexer cell
// ============================================================================

module scan_out_mux (
  input  logic data,
  input  logic scan,
  input  logic test_mode,
  output logic y
);

  sg13g2_mux2_2 u_cell (
    .A0 (data),
    .A1 (scan),
    .S  (test_mode),
    .X  (y)
  );

endmodule
