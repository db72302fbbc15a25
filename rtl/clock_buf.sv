// ============================================================================
// clock_buf.sv  Clock buffer cell with a fixed name
// ============================================================================

module clock_buf (
  input  logic a,
  output logic y
);

  sg13g2_buf_4 u_cell (
    .A (a),
    .X (y)
  );

endmodule
