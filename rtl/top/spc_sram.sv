// ============================================================================
// spc_sram.sv
// Template SRAM macro wrapper
// ============================================================================

module spc_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        port0_enable_n,
  input  logic        port0_write_n,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,

  input  logic        port1_enable_n,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // The pin flops are scanned and hold scan data in shift and capture, so
  // both selects are forced off after the last flop for all of test mode.
  // test_mode is constant in each sign-off mode, so no timed path is added.
  logic port0_select_n;
  logic port1_select_n;

  assign port0_select_n = port0_enable_n || test_mode || scan_en;
  assign port1_select_n = port1_enable_n || test_mode || scan_en;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (port0_mask),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
