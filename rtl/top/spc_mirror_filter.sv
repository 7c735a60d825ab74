// ============================================================================
// spc_mirror_filter.sv
// Segment input registers and mirror removal
// ============================================================================

module spc_mirror_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         segment_first,
  input  logic [3:0]   station_valid,
  input  logic [319:0] station_data,

  output logic         pair_ready,
  output logic [7:0]   item_valid,
  output logic [639:0] item_data,
  output logic [2:0]   mirror_count
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Items are numbered 2k for the best segment of station k and 2k + 1 for
  // its second. The station field is not stored and is filled in below.
  logic segment_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_second <= 1'b0;
      pair_ready     <= 1'b0;
    end else begin
      segment_second <= segment_first;
      pair_ready     <= segment_second;
    end
  end

  logic [3:0] mirror;

  for (genvar k = 0; k < 4; k++) begin : g_station
    logic        first_clk;
    logic        second_clk;
    logic        first_valid;
    logic [77:0] first_data;
    logic        hold_valid;
    logic [77:0] hold_data;
    logic        second_valid;
    logic [77:0] second_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [79:0] incoming;
    /* verilator lint_on UNUSEDSIGNAL */

    assign incoming = station_data[80*k +: 80];

    spc_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (segment_first),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    spc_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (segment_second),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        first_data  <= 78'd0;
      end else begin
        first_valid <= station_valid[k];
        first_data  <= {incoming[79:68], incoming[65:0]};
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid   <= 1'b0;
        hold_data    <= 78'd0;
        second_valid <= 1'b0;
        second_data  <= 78'd0;
      end else begin
        hold_valid   <= first_valid;
        hold_data    <= first_data;
        second_valid <= station_valid[k];
        second_data  <= {incoming[79:68], incoming[65:0]};
      end
    end

    // ------------------------------------------------------------------------
    // Mirror test
    // ------------------------------------------------------------------------

    logic [3:0] first_lat;
    logic [3:0] second_lat;
    logic [3:0] layers;

    assign first_lat  = hold_data[60:57];
    assign second_lat = second_data[60:57];
    assign layers     = second_data[56:53];

    assign mirror[k] = pair_ready && hold_valid && second_valid && (((first_lat ^ second_lat) & layers) == layers);

    assign item_valid[2*k]     = pair_ready && hold_valid;
    assign item_valid[2*k + 1] = pair_ready && second_valid && !mirror[k];

    assign item_data[160*k +: 80]      = {hold_data[77:66], k[1:0], hold_data[65:0]};
    assign item_data[160*k + 80 +: 80] = {second_data[77:66], k[1:0], second_data[65:0]};
  end

  assign mirror_count = {2'd0, mirror[0]} + {2'd0, mirror[1]} + {2'd0, mirror[2]} + {2'd0, mirror[3]};

endmodule
