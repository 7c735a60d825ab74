// ============================================================================
// spc_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module spc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // The pin reset bypasses both flops in test mode so that a value shifted
  // through them can never reset the domain during scan.
  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
