// ============================================================================
// spc_top_counters.sv
// Saturating event counters of the top
// ============================================================================

module spc_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        realign,
  input  logic [1:0]  sent_count,
  input  logic [2:0]  mirror_count,
  input  logic [2:0]  overflow_count,
  input  logic        write_refused,

  output logic [79:0] counters
);

  // Counter order: realign, segments, mirror, overflow, refused
  logic [2:0] increment [5];

  assign increment[0] = {2'd0, realign};
  assign increment[1] = {1'b0, sent_count};
  assign increment[2] = mirror_count;
  assign increment[3] = overflow_count;
  assign increment[4] = {2'd0, write_refused};

  for (genvar n = 0; n < 5; n++) begin : g_counter
    logic [15:0] value;
    logic [16:0] sum;
    logic        count_clk;

    assign sum = {1'b0, value} + {14'd0, increment[n]};

    spc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((increment[n] != 3'd0) && (value != 16'hffff)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign counters[16*n +: 16] = value;
  end

endmodule
