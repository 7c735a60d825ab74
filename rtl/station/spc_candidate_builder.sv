// ============================================================================
// spc_candidate_builder.sv
// Anchor choice and layer picks at window close
// ============================================================================

module spc_candidate_builder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          cfg_require4,

  input  logic          close_build,
  input  logic [11:0]   window_bx,
  input  logic [3:0]    window_tag,

  input  logic [39:0]   entry_in_window,
  input  logic [119:0]  window_layer,
  input  logic [79:0]   entry_layer,
  input  logic [279:0]  entry_cell,
  input  logic [239:0]  entry_tag,
  input  logic [199:0]  entry_fine,
  input  logic [1599:0] near,

  output logic          candidate_valid,
  output logic [70:0]   candidate
);

  localparam int ENTRIES = 40;

  logic [1:0] hit_layer [ENTRIES];
  logic [6:0] hit_cell  [ENTRIES];
  logic [5:0] hit_tag   [ENTRIES];
  logic [4:0] hit_fine  [ENTRIES];

  logic [ENTRIES-1:0] layer_is [4];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      hit_layer[j] = entry_layer[2*j +: 2];
      hit_cell[j]  = entry_cell[7*j +: 7];
      hit_tag[j]   = entry_tag[6*j +: 6];
      hit_fine[j]  = entry_fine[5*j +: 5];
      for (int L = 0; L < 4; L++) begin
        layer_is[L][j] = (hit_layer[j] == 2'(L));
      end
    end
  end

  // Every stage register holds for two cycles because closes are at least
  // two cycles apart, so a stage also reads the registers of the stage
  // before the previous one instead of copying them.

  // ==========================================================================
  // Stage 1: layer count per anchor
  // ==========================================================================

  // The buffer registers the window flags by layer ahead of the close
  logic [ENTRIES-1:0] in_layer [1:3];
  logic [ENTRIES-1:0] count_four;
  logic [ENTRIES-1:0] count_three;

  always_comb begin
    for (int L = 1; L <= 3; L++) begin
      in_layer[L] = window_layer[ENTRIES*(L-1) +: ENTRIES];
    end
  end

  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      logic [ENTRIES-1:0] row;
      logic               layer_1;
      logic               layer_2;
      logic               layer_3;
      row     = near[ENTRIES*a +: ENTRIES];
      layer_1 = |(row & in_layer[1]);
      layer_2 = |(row & in_layer[2]);
      layer_3 = |(row & in_layer[3]);
      if (hit_layer[a] == 2'd0) begin
        count_four[a]  = layer_1 && layer_2 && layer_3;
        count_three[a] = (layer_1 && layer_2) || (layer_1 && layer_3) || (layer_2 && layer_3);
      end else begin
        count_four[a]  = 1'b0;
        count_three[a] = (hit_layer[a] == 2'd1) && layer_2 && layer_3;
      end
    end
  end

  logic build;

  assign build = close_build;

  logic               stage_1_valid;
  logic [ENTRIES-1:0] stage_1_qualified;
  logic [ENTRIES-1:0] stage_1_four;
  logic [ENTRIES-1:0] stage_1_window;
  logic [11:0]        stage_1_bx;
  logic [3:0]         stage_1_tag;
  logic               stage_1_clk;

  spc_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (build),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
    end else begin
      stage_1_valid <= build;
    end
  end

  always_ff @(posedge stage_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_qualified <= '0;
      stage_1_four      <= '0;
      stage_1_window    <= '0;
      stage_1_bx        <= 12'd0;
      stage_1_tag       <= 4'd0;
    end else begin
      stage_1_qualified <= entry_in_window & (cfg_require4 ? count_four : (count_three | count_four));
      stage_1_four      <= count_four;
      stage_1_window    <= entry_in_window;
      stage_1_bx        <= window_bx;
      stage_1_tag       <= window_tag;
    end
  end

  // ==========================================================================
  // Stage 2: anchor group, lowest anchor cell upper bits
  // ==========================================================================

  logic [ENTRIES-1:0] group_four;
  logic [ENTRIES-1:0] group_zero;
  logic [ENTRIES-1:0] group_one;
  logic               any_four;
  logic               any_zero;
  logic               anchor_layer;
  logic [ENTRIES-1:0] group_active;

  assign group_four   = stage_1_qualified & stage_1_four;
  assign group_zero   = stage_1_qualified & ~stage_1_four & layer_is[0];
  assign group_one    = stage_1_qualified & layer_is[1];
  assign any_four     = |group_four;
  assign any_zero     = |group_zero;
  assign anchor_layer = !any_four && !any_zero;
  assign group_active = any_four ? group_four : (any_zero ? group_zero : group_one);

  // Cells run to 95, so the upper bits take six values
  logic [5:0]         high_any;
  logic [5:0]         high_first;
  logic [ENTRIES-1:0] high_active;
  logic [2:0]         high_cell;

  always_comb begin
    for (int v = 0; v < 6; v++) begin
      logic [ENTRIES-1:0] match;
      for (int j = 0; j < ENTRIES; j++) begin
        match[j] = group_active[j] && (hit_cell[j][6:4] == 3'(v));
      end
      high_any[v] = |match;
    end
    for (int v = 0; v < 6; v++) begin
      high_first[v] = high_any[v] && !(|(high_any & ((6'd1 << v) - 6'd1)));
    end
    high_cell = 3'd0;
    for (int v = 0; v < 6; v++) begin
      high_cell |= high_first[v] ? 3'(v) : 3'd0;
    end
    for (int j = 0; j < ENTRIES; j++) begin
      high_active[j] = 1'b0;
      for (int v = 0; v < 6; v++) begin
        high_active[j] |= group_active[j] && high_first[v] && (hit_cell[j][6:4] == 3'(v));
      end
    end
  end

  logic               stage_2_valid;
  logic [ENTRIES-1:0] stage_2_active;
  logic [2:0]         stage_2_high;
  logic               stage_2_layer;
  logic [ENTRIES-1:0] stage_2_upper;
  logic               stage_2_clk;

  spc_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (stage_1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_valid <= 1'b0;
    end else begin
      stage_2_valid <= stage_1_valid && (|stage_1_qualified);
    end
  end

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_active <= '0;
      stage_2_high   <= 3'd0;
      stage_2_layer  <= 1'b0;
      stage_2_upper  <= '0;
    end else begin
      stage_2_active <= high_active;
      stage_2_high   <= high_cell;
      stage_2_layer  <= anchor_layer;
      for (int j = 0; j < ENTRIES; j++) begin
        stage_2_upper[j] <= stage_1_window[j] && (hit_layer[j] > {1'b0, anchor_layer});
      end
    end
  end

  // ==========================================================================
  // Stage 3: lowest anchor cell, lower four bits
  // ==========================================================================

  logic [15:0]        low_any;
  logic [15:0]        low_first;
  logic [3:0]         low_cell;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      logic [ENTRIES-1:0] match;
      for (int j = 0; j < ENTRIES; j++) begin
        match[j] = stage_2_active[j] && (hit_cell[j][3:0] == 4'(v));
      end
      low_any[v] = |match;
    end
    for (int v = 0; v < 16; v++) begin
      low_first[v] = low_any[v] && !(|(low_any & ((16'd1 << v) - 16'd1)));
    end
    low_cell = 4'd0;
    for (int v = 0; v < 16; v++) begin
      low_cell |= low_first[v] ? 4'(v) : 4'd0;
    end
  end

  logic               stage_3_valid;
  logic [6:0]         stage_3_cell;
  logic               stage_3_layer;
  logic [11:0]        stage_3_bx;
  logic [3:0]         stage_3_tag;
  logic               stage_3_clk;

  spc_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (stage_2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_3_valid <= 1'b0;
    end else begin
      stage_3_valid <= stage_2_valid;
    end
  end

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_3_cell   <= 7'd0;
      stage_3_layer  <= 1'b0;
      stage_3_bx     <= 12'd0;
      stage_3_tag    <= 4'd0;
    end else begin
      stage_3_cell   <= {stage_2_high, low_cell};
      stage_3_layer  <= stage_2_layer;
      stage_3_bx     <= stage_1_bx;
      stage_3_tag    <= stage_1_tag;
    end
  end

  // ==========================================================================
  // Stage 4: cell offsets of the upper layers, entry capture
  // ==========================================================================

  // Rank of a cell offset: 0, -1, +1, -2, +2, -3, +3, -4
  logic [ENTRIES-1:0] upper_near;
  logic [ENTRIES-1:0] anchor;
  logic [2:0]         rank [ENTRIES];

  // The offset is taken from the lower four cell bits only, with the upper
  // three bits compared for equal, one above or one below, which keeps the
  // carry chain to five bits.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic signed [4:0] low_offset;
      logic              same_high;
      logic              high_above;
      logic              high_below;
      low_offset = signed'({1'b0, hit_cell[j][3:0]}) - signed'({1'b0, stage_3_cell[3:0]});
      same_high  = (hit_cell[j][6:4] == stage_3_cell[6:4]);
      high_above = (hit_cell[j][6:4] == (stage_3_cell[6:4] + 3'd1));
      high_below = ((hit_cell[j][6:4] + 3'd1) == stage_3_cell[6:4]);
      rank[j]   = low_offset[2] ? {~low_offset[1:0], 1'b1} : {low_offset[1:0], 1'b0};
      anchor[j] = stage_2_active[j] && (low_offset == 5'sd0);
      upper_near[j] = stage_2_upper[j]
                   && ((same_high && (low_offset >= -5'sd4) && (low_offset <= 5'sd3))
                    || (high_above && (low_offset <= -5'sd13))
                    || (high_below && (low_offset >= 5'sd12)));
    end
  end

  logic [7:0] rank_any   [1:3];
  logic [2:0] best_rank  [1:3];
  logic [3:1] rank_found;

  always_comb begin
    for (int L = 1; L <= 3; L++) begin
      for (int r = 0; r < 8; r++) begin
        logic [ENTRIES-1:0] match;
        for (int j = 0; j < ENTRIES; j++) begin
          match[j] = upper_near[j] && layer_is[L][j] && (rank[j] == 3'(r));
        end
        rank_any[L][r] = |match;
      end
      best_rank[L] = 3'd7;
      for (int r = 6; r >= 0; r--) begin
        if (rank_any[L][r]) begin
          best_rank[L] = 3'(r);
        end
      end
      rank_found[L] = |rank_any[L];
    end
  end

  logic               stage_4_valid;
  logic [ENTRIES-1:0] stage_4_near;
  logic [ENTRIES-1:0] stage_4_anchor;
  logic [2:0]         stage_4_rank [ENTRIES];
  logic [8:0]         stage_4_best;
  logic [3:1]         stage_4_found;
  logic [6:0]         stage_4_cell;
  logic               stage_4_layer;
  logic [11:0]        stage_4_bx;
  logic               stage_4_clk;

  spc_clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (stage_3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_4_valid <= 1'b0;
    end else begin
      stage_4_valid <= stage_3_valid;
    end
  end

  always_ff @(posedge stage_4_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_4_near       <= '0;
      stage_4_anchor     <= '0;
      stage_4_best       <= 9'd0;
      stage_4_found      <= 3'd0;
      stage_4_cell       <= 7'd0;
      stage_4_layer      <= 1'b0;
      stage_4_bx         <= 12'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        stage_4_rank[j] <= 3'd0;
      end
    end else begin
      stage_4_near       <= upper_near;
      stage_4_anchor     <= anchor;
      stage_4_best       <= {best_rank[3], best_rank[2], best_rank[1]};
      stage_4_found      <= rank_found;
      stage_4_cell       <= stage_3_cell;
      stage_4_layer      <= stage_3_layer;
      stage_4_bx         <= stage_3_bx;
      for (int j = 0; j < ENTRIES; j++) begin
        stage_4_rank[j] <= rank[j];
      end
    end
  end

  // The buffer may free and rewrite an entry from the fourth edge after the
  // close on, so the fields the later stages need are captured here.
  logic [1:0] held_layer    [ENTRIES];
  logic [3:0] held_crossing [ENTRIES];
  logic [4:0] held_fine     [ENTRIES];

  always_ff @(posedge stage_4_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < ENTRIES; j++) begin
        held_layer[j]    <= 2'd0;
        held_crossing[j] <= 4'd0;
        held_fine[j]     <= 5'd0;
      end
    end else begin
      for (int j = 0; j < ENTRIES; j++) begin
        held_layer[j]    <= hit_layer[j];
        held_crossing[j] <= hit_tag[j][3:0] - stage_3_tag;
        held_fine[j]     <= hit_fine[j];
      end
    end
  end

  // ==========================================================================
  // Stage 5: nearest cell per upper layer, earliest crossing upper bits
  // ==========================================================================

  logic [ENTRIES-1:0] held_layer_is [4];
  logic [ENTRIES-1:0] pick;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [2:0] layer_best;
      for (int L = 0; L < 4; L++) begin
        held_layer_is[L][j] = (held_layer[j] == 2'(L));
      end
      case (held_layer[j])
        2'd1:    layer_best = stage_4_best[2:0];
        2'd2:    layer_best = stage_4_best[5:3];
        default: layer_best = stage_4_best[8:6];
      endcase
      pick[j] = stage_4_near[j] && (stage_4_rank[j] == layer_best);
    end
  end

  // One layer's chosen hits share a cell and differ in crossing, so a
  // search for the earliest crossing leaves one hit per layer. Stage 5
  // takes the upper three crossing bits in one step, and stage 6 the last
  // bit with the fine times of both outcomes formed beside it. A layer
  // without hits gets ones, as a search bit by bit would give.
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] upper_is [8];
  logic [7:0]         upper_any [4];
  logic [2:0]         upper_first [4];
  logic [ENTRIES-1:0] upper_active;

  assign chosen = pick | stage_4_anchor;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        upper_is[v][j] = (held_crossing[j][3:1] == 3'(v));
      end
    end
    for (int L = 0; L < 4; L++) begin
      for (int v = 0; v < 8; v++) begin
        upper_any[L][v] = |(chosen & held_layer_is[L] & upper_is[v]);
      end
      upper_first[L] = 3'd7;
      for (int v = 6; v >= 0; v--) begin
        if (upper_any[L][v]) begin
          upper_first[L] = 3'(v);
        end
      end
    end
    for (int j = 0; j < ENTRIES; j++) begin
      upper_active[j] = chosen[j] && (held_crossing[j][3:1] == upper_first[held_layer[j]]);
    end
  end

  logic               stage_5_valid;
  logic [ENTRIES-1:0] stage_5_active;
  logic [11:0]        stage_5_crossing;
  logic [3:0]         stage_5_present;
  logic               stage_5_clk;

  spc_clock_gate u_stage_5_gate (
    .clk         (clk),
    .enable      (stage_4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_5_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_5_valid <= 1'b0;
    end else begin
      stage_5_valid <= stage_4_valid;
    end
  end

  always_ff @(posedge stage_5_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_5_active   <= '0;
      stage_5_crossing <= 12'd0;
      stage_5_present  <= 4'd0;
    end else begin
      stage_5_active   <= upper_active;
      stage_5_crossing <= {upper_first[3], upper_first[2], upper_first[1], upper_first[0]};
      stage_5_present  <= {stage_4_found[3], stage_4_found[2], stage_4_found[1] || stage_4_layer, !stage_4_layer};
    end
  end

  // ==========================================================================
  // Stage 6: earliest crossing, last bit, and candidate fields
  // ==========================================================================

  logic [ENTRIES-1:0] last_one;
  logic [3:0]         last_zero_any;
  logic [4:0]         fine_zero [4];
  logic [4:0]         fine_one [4];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      last_one[j] = held_crossing[j][0];
    end
    for (int L = 0; L < 4; L++) begin
      last_zero_any[L] = |(stage_5_active & held_layer_is[L] & ~last_one);
      fine_zero[L]     = 5'd0;
      fine_one[L]      = 5'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (stage_5_active[j] && held_layer_is[L][j]) begin
          if (last_one[j]) begin
            fine_one[L] |= held_fine[j];
          end else begin
            fine_zero[L] |= held_fine[j];
          end
        end
      end
    end
  end

  // Candidate layout: bx [70:59], anchor [58:52], present [51:48],
  // offset [47:36] (3 bits per layer), drift [35:0] (9 bits per layer)
  logic [70:0] candidate_next;

  always_comb begin
    candidate_next = '0;
    candidate_next[70:59] = stage_4_bx;
    candidate_next[58:52] = stage_4_cell;
    candidate_next[51:48] = stage_5_present;
    for (int L = 0; L < 4; L++) begin
      logic [4:0] fine_time;
      logic [2:0] layer_rank;
      fine_time  = last_zero_any[L] ? fine_zero[L] : fine_one[L];
      layer_rank = (L == 0) ? 3'd0 : stage_4_best[3*(L-1) +: 3];
      if (stage_5_present[L]) begin
        candidate_next[9*L +: 9] = {stage_5_crossing[3*L +: 3], !last_zero_any[L], fine_time};
        if ((L != 0) && ((L != 1) || !stage_4_layer)) begin
          // Rank 7 is offset -4, so the rank is widened before the increment
          candidate_next[36+3*L +: 3] = layer_rank[0] ? 3'(4'd0 - (({1'b0, layer_rank} + 4'd1) >> 1))
                                                      : 3'(layer_rank >> 1);
        end
      end
    end
  end

  logic output_clk;

  spc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_5_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= stage_5_valid;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      candidate <= candidate_next;
    end
  end

endmodule
