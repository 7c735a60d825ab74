// ============================================================================
// spc_segment_output.sv
// Segment assembly and output register
// ============================================================================

module spc_segment_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              result_valid,
  input  logic [18:0]       best,
  input  logic              best_ok,
  input  logic [18:0]       second,
  input  logic              second_ok,

  input  logic [11:0]       bx,
  input  logic [3:0]        present,
  input  logic [11:0]       offset,
  input  logic [6:0]        anchor,
  input  logic              anchor_layer,
  input  logic signed [9:0] t0,
  input  logic [12:0]       position_right,
  input  logic [12:0]       position_left,

  output logic              seg_valid,
  output logic [79:0]       seg_data
);

  // The second segment leaves one cycle after the best, from the same
  // winner and fit registers, which hold for two cycles.
  logic second_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_phase <= 1'b0;
    end else begin
      second_phase <= result_valid;
    end
  end

  logic        send;
  logic [18:0] bin;
  logic [3:0]  lat;
  logic [12:0] position;
  logic [79:0] segment;

  assign send     = (result_valid && best_ok) || (second_phase && second_ok);
  assign bin      = second_phase ? second : best;
  assign lat      = ~bin[7:4];
  assign position = lat[{1'b0, anchor_layer}] ? position_right : position_left;
  assign segment  = {bx, 2'b00, second_phase, bin[11:8], lat, present, bin[3:0], bin[18:12],
                     offset, anchor, position, t0};

  logic output_clk;

  spc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= send;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_data <= 80'd0;
    end else begin
      seg_data <= segment;
    end
  end

endmodule
