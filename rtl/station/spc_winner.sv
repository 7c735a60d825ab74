// ============================================================================
// spc_winner.sv
// Best and second slope bins of a finished slot
// ============================================================================

module spc_winner #(
  parameter int SLOTS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [SLOTS-1:0]     slot_done,
  input  logic [SLOTS-1:0]     slot_done_ok,
  input  logic [SLOTS*71-1:0]  slot_fit,
  input  logic [SLOTS*240-1:0] slot_histogram,
  input  logic [SLOTS*16-1:0]  slot_bin_valid,

  input  logic [3:0]           cfg_min_quality,
  input  logic                 cfg_second_enable,

  // Fit fields of the candidate in the pipeline
  output logic [70:0]          fit,
  output logic [39:0]          fit_drift,
  output logic                 fit_first,
  output logic                 fit_second,

  // Result, one cycle per candidate
  output logic                 result_valid,
  output logic [18:0]          best,
  output logic                 best_ok,
  output logic [18:0]          second,
  output logic                 second_ok
);

  // A bin entry is {votes[6:0], quality[3:0], ~lat[3:0], slope[3:0]}. Keys
  // are compared without the slope, and the entry from the lower bins wins
  // a tie, which is the lower slope because the network keeps bin order.
  function automatic logic no_worse(input logic [14:0] left, input logic [14:0] right);
    return left >= right;
  endfunction

  function automatic logic [37:0] merge(input logic [18:0] a_first, input logic [18:0] a_second,
                                        input logic [18:0] b_first, input logic [18:0] b_second);
    logic [18:0] first;
    logic [18:0] next;
    if (no_worse(a_first[18:4], b_first[18:4])) begin
      first = a_first;
      next  = no_worse(a_second[18:4], b_first[18:4]) ? a_second : b_first;
    end else begin
      first = b_first;
      next  = no_worse(a_first[18:4], b_second[18:4]) ? a_first : b_second;
    end
    return {first, next};
  endfunction

  // ==========================================================================
  // Hand-off queue
  // ==========================================================================

  logic             capture;
  logic [SLOTS-1:0] capture_select;
  logic [70:0]      capture_fit;
  logic             write_entry;
  logic [70:0]      queue [2];

  assign capture_select = slot_done & slot_done_ok;
  assign capture        = |capture_select;

  always_comb begin
    capture_fit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      capture_fit |= capture_select[s] ? slot_fit[71*s +: 71] : 71'd0;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic queue_clk;

    spc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (capture && (write_entry == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [70:0] held;

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= capture_fit;
      end
    end

    assign queue[e] = held;
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // The histogram is final one cycle after the fit fields are taken
  logic             valid_1;
  logic             valid_2;
  logic             valid_3;
  logic             valid_4;
  logic [SLOTS-1:0] select_1;
  logic [SLOTS-1:0] select_2;
  logic             entry_1;
  logic             entry_2;
  logic             entry_3;
  logic             entry_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry  <= 1'b0;
      valid_1      <= 1'b0;
      valid_2      <= 1'b0;
      valid_3      <= 1'b0;
      valid_4      <= 1'b0;
      result_valid <= 1'b0;
      select_1     <= '0;
      select_2     <= '0;
      entry_1      <= 1'b0;
      entry_2      <= 1'b0;
      entry_3      <= 1'b0;
      entry_4      <= 1'b0;
    end else begin
      if (capture) begin
        write_entry <= !write_entry;
      end
      valid_1      <= capture;
      valid_2      <= valid_1;
      valid_3      <= valid_2;
      valid_4      <= valid_3;
      result_valid <= valid_4;
      select_1     <= capture_select;
      select_2     <= select_1;
      entry_1      <= write_entry;
      entry_2      <= entry_1;
      entry_3      <= entry_2;
      entry_4      <= entry_3;
    end
  end

  // The fit takes t0 from the present bits and drift times two cycles
  // ahead of the position, which keeps the queue select short. A queue entry
  // holds until the capture after next.
  assign fit        = queue[entry_4];
  assign fit_drift  = {queue[entry_2][51:48], queue[entry_2][35:0]};
  assign fit_first  = valid_2;
  assign fit_second = valid_4;

  // ==========================================================================
  // Level 1: histogram of the finished slot, bins in pairs
  // ==========================================================================

  logic [239:0] histogram;
  logic [15:0]  bin_valid;

  always_comb begin
    histogram = '0;
    bin_valid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      histogram |= select_2[s] ? slot_histogram[240*s +: 240] : 240'd0;
      bin_valid |= select_2[s] ? slot_bin_valid[16*s +: 16] : 16'd0;
    end
    for (int b = 0; b < 16; b++) begin
      if (!bin_valid[b]) begin
        histogram[15*b+8 +: 7] = 7'd0;
      end
    end
  end

  logic [18:0] pair_next [16];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [18:0] low;
      logic [18:0] high;
      low  = {histogram[15*(2*p) +: 15], 4'(2*p)};
      high = {histogram[15*(2*p+1) +: 15], 4'(2*p+1)};
      if (no_worse(low[18:4], high[18:4])) begin
        pair_next[2*p]   = low;
        pair_next[2*p+1] = high;
      end else begin
        pair_next[2*p]   = high;
        pair_next[2*p+1] = low;
      end
    end
  end

  logic        level_1_clk;
  logic [18:0] pair [16];

  spc_clock_gate u_level_1_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (level_1_clk)
  );

  always_ff @(posedge level_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        pair[i] <= '0;
      end
    end else begin
      pair <= pair_next;
    end
  end

  // ==========================================================================
  // Levels 2 and 3
  // ==========================================================================

  logic [18:0] quad [8];
  logic [18:0] half_next [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      {quad[2*q], quad[2*q+1]} = merge(pair[4*q], pair[4*q+1], pair[4*q+2], pair[4*q+3]);
    end
    for (int h = 0; h < 2; h++) begin
      {half_next[2*h], half_next[2*h+1]} = merge(quad[4*h], quad[4*h+1], quad[4*h+2], quad[4*h+3]);
    end
  end

  logic        level_2_clk;
  logic [18:0] half [4];

  spc_clock_gate u_level_2_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (level_2_clk)
  );

  always_ff @(posedge level_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        half[i] <= '0;
      end
    end else begin
      half <= half_next;
    end
  end

  // ==========================================================================
  // Level 4 and segment checks
  // ==========================================================================

  logic [18:0] best_next;
  logic [18:0] second_next;

  assign {best_next, second_next} = merge(half[0], half[1], half[2], half[3]);

  // Segment checks on the four inputs, selected as the merge selects, so
  // that the quality compare runs beside the key compares
  logic [3:0] half_ok;
  logic       best_ok_next;
  logic       second_ok_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      half_ok[i] = (half[i][18:12] != 7'd0) && (half[i][11:8] >= cfg_min_quality);
    end
    if (no_worse(half[0][18:4], half[2][18:4])) begin
      best_ok_next   = half_ok[0];
      second_ok_next = no_worse(half[1][18:4], half[2][18:4]) ? half_ok[1] : half_ok[2];
    end else begin
      best_ok_next   = half_ok[2];
      second_ok_next = no_worse(half[0][18:4], half[3][18:4]) ? half_ok[0] : half_ok[3];
    end
  end

  logic level_3_clk;

  spc_clock_gate u_level_3_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (level_3_clk)
  );

  always_ff @(posedge level_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      best      <= '0;
      best_ok   <= 1'b0;
      second    <= '0;
      second_ok <= 1'b0;
    end else begin
      best      <= best_next;
      best_ok   <= best_ok_next;
      second    <= second_next;
      second_ok <= cfg_second_enable && second_ok_next;
    end
  end

endmodule
