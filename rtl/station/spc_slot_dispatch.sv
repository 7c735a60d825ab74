// ============================================================================
// spc_slot_dispatch.sv
// Round-robin slot assignment
// ============================================================================

module spc_slot_dispatch #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             candidate_valid,
  input  logic [SLOTS-1:0] slot_free,

  output logic [SLOTS-1:0] slot_load,
  output logic             assigned,
  output logic             lost
);

  localparam int INDEX_WIDTH = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  logic [INDEX_WIDTH-1:0] last;
  logic [INDEX_WIDTH-1:0] chosen;
  logic                   found;

  // First free slot after the one that took the previous candidate
  always_comb begin
    found  = 1'b0;
    chosen = last;
    for (int step = 1; step <= SLOTS; step++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      int index;
      /* verilator lint_on UNUSEDSIGNAL */
      index = (int'(last) + step) % SLOTS;
      if (!found && slot_free[index]) begin
        found  = 1'b1;
        chosen = INDEX_WIDTH'(index);
      end
    end
  end

  assign assigned = candidate_valid && found;
  assign lost     = candidate_valid && !found;

  always_comb begin
    slot_load = '0;
    if (assigned) begin
      slot_load[chosen] = 1'b1;
    end
  end

  // The reset value makes slot 0 take the first candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_WIDTH'(SLOTS - 1);
    end else if (assigned) begin
      last <= chosen;
    end
  end

endmodule
