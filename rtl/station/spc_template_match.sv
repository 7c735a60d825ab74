// ============================================================================
// spc_template_match.sv
// One template against one slot candidate
// ============================================================================

module spc_template_match (
  input  logic [3:0]  present,
  input  logic [11:0] offset,
  input  logic [19:0] bin,
  input  logic [51:0] pattern,
  input  logic        quality_nonzero,
  output logic        match
);

  logic [3:0] layer_match;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      logic [2:0] template_offset;
      logic [4:0] template_bin;
      logic [4:0] care;
      template_offset = pattern[13*layer+10 +: 3];
      template_bin    = pattern[13*layer+5 +: 5];
      care            = pattern[13*layer +: 5];
      layer_match[layer] = !present[layer]
                         || ((offset[3*layer +: 3] == template_offset)
                             && (((bin[5*layer +: 5] ^ template_bin) & care) == 5'd0));
    end
  end

  assign match = quality_nonzero && (&layer_match);

endmodule
