// ============================================================================
// spc_clock_mux.sv
// Ring clock select for test mode
// ============================================================================

module spc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // A fixed kit cell keeps synthesis from restructuring the clock path and
  // gives the constraints one named pin to define the ring clock on.
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
