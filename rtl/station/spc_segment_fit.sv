// ============================================================================
// spc_segment_fit.sv
// Mean-timer t0 and track position of a candidate
// ============================================================================

module spc_segment_fit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [43:0]       fit,
  input  logic [39:0]       fit_drift,
  input  logic              fit_first,
  input  logic              fit_second,

  output logic [11:0]       bx,
  output logic [3:0]        present,
  output logic [11:0]       offset,
  output logic [6:0]        anchor,
  output logic              anchor_layer,
  output logic signed [9:0] t0,
  output logic [12:0]       position_right,
  output logic [12:0]       position_left
);

  // ==========================================================================
  // t0 from the weighted drift times
  // ==========================================================================

  // fit_drift holds the present bits and drift times of the next candidate
  // in candidate order. fit holds bx [43:32], anchor [31:25], present
  // [24:21], offset [20:9] and the anchor layer's drift time [8:0].
  logic [8:0] early_time [4];

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      early_time[layer] = fit_drift[9*layer +: 9];
    end
  end

  // Absent layers carry a zero drift time, so the plain total holds each
  // present layer once. Four layers add 2 (t1 + t2) for weights 1, 3, 3, 1,
  // and three layers add the middle one again for weights 1, 2, 1. The
  // extra terms are selected first so that all six operands form one sum.
  logic        four_layers;
  logic        middle_one;
  logic [11:0] extra_1;
  logic [11:0] extra_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] weighted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  mean;
  logic signed [9:0] t0_next;

  assign four_layers = &fit_drift[39:36];
  assign middle_one  = fit_drift[36] && fit_drift[37];
  assign extra_1     = four_layers ? {2'd0, early_time[1], 1'b0} : (middle_one ? 12'(early_time[1]) : 12'd0);
  assign extra_2     = four_layers ? {2'd0, early_time[2], 1'b0} : (middle_one ? 12'd0 : 12'(early_time[2]));
  assign weighted    = 12'(early_time[0]) + 12'(early_time[1]) + 12'(early_time[2]) + 12'(early_time[3])
                     + extra_1 + extra_2;
  assign mean        = four_layers ? weighted[11:3] : weighted[10:2];
  assign t0_next     = signed'({1'b0, mean}) - 10'sd256;

  logic t0_clk;

  spc_clock_gate u_t0_gate (
    .clk         (clk),
    .enable      (fit_first),
    .test_enable (scan_en),
    .gated_clk   (t0_clk)
  );

  logic signed [9:0] t0_held;

  always_ff @(posedge t0_clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_held <= '0;
    end else begin
      t0_held <= t0_next;
    end
  end

  // ==========================================================================
  // Position
  // ==========================================================================

  logic               layer_of_anchor;
  logic signed [10:0] anchor_drift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]         limited;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]         distance;
  logic [12:0]        base;

  assign layer_of_anchor = !fit[21];
  assign anchor_drift    = signed'({2'b00, fit[8:0]}) - 11'(t0_held);
  assign limited         = anchor_drift[10] ? 9'd0 : (anchor_drift[9] ? 9'd511 : anchor_drift[8:0]);
  assign distance        = limited[8:4];
  assign base            = {fit[31:25], 6'd0} + (layer_of_anchor ? 13'd64 : 13'd32);

  logic common_clk;

  spc_clock_gate u_common_gate (
    .clk         (clk),
    .enable      (fit_second),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  always_ff @(posedge common_clk or negedge rst_n) begin
    if (!rst_n) begin
      bx             <= 12'd0;
      present        <= 4'd0;
      offset         <= 12'd0;
      anchor         <= 7'd0;
      anchor_layer   <= 1'b0;
      t0             <= '0;
      position_right <= 13'd0;
      position_left  <= 13'd0;
    end else begin
      bx             <= fit[43:32];
      present        <= fit[24:21];
      offset         <= fit[20:9];
      anchor         <= fit[31:25];
      anchor_layer   <= layer_of_anchor;
      t0             <= t0_held;
      position_right <= base + 13'(distance);
      position_left  <= base - 13'(distance);
    end
  end

endmodule
