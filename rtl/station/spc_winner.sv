// ============================================================================
// spc_winner.sv
// Fit fields and best bins of a finished slot
// ============================================================================

module spc_winner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Ends of the slot chains
  input  logic [71:0]  slot_fit,
  input  logic [37:0]  slot_pair,

  input  logic [3:0]   cfg_min_quality,
  input  logic         cfg_second_enable,

  // Fit fields of the candidate in the pipeline
  output logic [43:0]  fit,
  output logic [39:0]  fit_drift,
  output logic         fit_first,
  output logic         fit_second,

  // Result, one cycle per candidate
  output logic         result_valid,
  output logic [18:0]  best,
  output logic         best_ok,
  output logic [18:0]  second,
  output logic         second_ok
);

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic capture;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  assign capture = slot_fit[71];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1      <= 1'b0;
      valid_2      <= 1'b0;
      valid_3      <= 1'b0;
      valid_4      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_1      <= capture;
      valid_2      <= valid_1;
      valid_3      <= valid_2;
      valid_4      <= valid_3;
      result_valid <= valid_4;
    end
  end

  // ==========================================================================
  // Fit fields
  // ==========================================================================

  // Candidate layout: bx [70:59], anchor [58:52], present [51:48],
  // offset [47:36] (3 bits per layer), drift [35:0] (9 bits per layer).
  // The whole candidate is held until t0 is taken, and only the fields of
  // the position after that.
  logic        capture_clk;
  logic [70:0] captured;

  spc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= slot_fit[70:0];
    end
  end

  assign fit_drift = {captured[51:48], captured[35:0]};
  assign fit_first = valid_2;

  // Narrowed layout: bx [43:32], anchor [31:25], present [24:21],
  // offset [20:9], drift time of the anchor layer [8:0]
  logic        narrow_clk;
  logic [8:0]  anchor_drift;

  assign anchor_drift = captured[48] ? captured[8:0] : captured[17:9];

  spc_clock_gate u_narrow_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (narrow_clk)
  );

  always_ff @(posedge narrow_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit <= '0;
    end else begin
      fit <= {captured[70:36], anchor_drift};
    end
  end

  assign fit_second = valid_4;

  // ==========================================================================
  // Segment checks
  // ==========================================================================

  // A pair entry is {votes[6:0], quality[3:0], ~lat[3:0], slope[3:0]}. The
  // slot drives its pair onto the chain for this one cycle only.
  logic [18:0] pair_best;
  logic [18:0] pair_second;
  logic        best_ok_next;
  logic        second_ok_next;

  assign pair_best      = slot_pair[37:19];
  assign pair_second    = slot_pair[18:0];
  assign best_ok_next   = (pair_best[18:12] != 7'd0) && (pair_best[11:8] >= cfg_min_quality);
  assign second_ok_next = (pair_second[18:12] != 7'd0) && (pair_second[11:8] >= cfg_min_quality);

  logic result_clk;

  spc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      best      <= '0;
      best_ok   <= 1'b0;
      second    <= '0;
      second_ok <= 1'b0;
    end else begin
      best      <= pair_best;
      best_ok   <= best_ok_next;
      second    <= pair_second;
      second_ok <= cfg_second_enable && second_ok_next;
    end
  end

endmodule
