// ============================================================================
// spc_candidate_builder.sv
// Anchor choice and layer picks at window close
// ============================================================================

module spc_candidate_builder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          cfg_require4,

  input  logic          close,
  input  logic          close_successor,
  input  logic [11:0]   window_bx,
  input  logic [5:0]    window_tag,

  input  logic [39:0]   entry_in_window,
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

  // Order of the crossing within the window: the window spans at most two
  // 16-crossing quarters of the tag range, so one bit places the quarter.
  function automatic logic [4:0] time_key(input logic [5:0] entry, input logic [1:0] quarter);
    return {entry[5:4] != quarter, entry[3:0]};
  endfunction

  // ==========================================================================
  // Stage 1: layer count per anchor, best count and anchor layer
  // ==========================================================================

  logic [ENTRIES-1:0] in_layer [1:3];
  logic [ENTRIES-1:0] count_four;
  logic [ENTRIES-1:0] count_three;
  logic [ENTRIES-1:0] group_four;
  logic [ENTRIES-1:0] group_zero;
  logic [ENTRIES-1:0] group_one;

  always_comb begin
    for (int L = 1; L <= 3; L++) begin
      in_layer[L] = entry_in_window & layer_is[L];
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

  logic [ENTRIES-1:0] qualified;
  logic               any_four;
  logic               any_zero;
  logic [ENTRIES-1:0] first_active;
  logic               first_layer;

  assign qualified  = entry_in_window & (cfg_require4 ? count_four : (count_three | count_four));
  assign group_four = qualified & count_four;
  assign group_zero = qualified & ~count_four & layer_is[0];
  assign group_one  = qualified & layer_is[1];
  assign any_four   = |group_four;
  assign any_zero   = |group_zero;

  assign first_active = any_four ? group_four : (any_zero ? group_zero : group_one);
  assign first_layer  = !any_four && !any_zero;

  // Lowest anchor cell, one bit per step, the two top bits here
  logic [ENTRIES-1:0] top_active [3];
  logic [6:5]         top_cell;

  always_comb begin
    top_active[0] = first_active;
    for (int step = 0; step < 2; step++) begin
      logic [ENTRIES-1:0] zero_bit;
      for (int j = 0; j < ENTRIES; j++) begin
        zero_bit[j] = top_active[step][j] && !hit_cell[j][6-step];
      end
      top_cell[6-step]   = !(|zero_bit);
      top_active[step+1] = (|zero_bit) ? zero_bit : top_active[step];
    end
  end

  logic               stage_1_valid;
  logic [ENTRIES-1:0] stage_1_active;
  logic [6:5]         stage_1_cell;
  logic               stage_1_layer;
  logic [ENTRIES-1:0] stage_1_window;
  logic [11:0]        stage_1_bx;
  logic [5:0]         stage_1_tag;
  logic               build;
  logic               stage_1_clk;

  assign build = close && close_successor;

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
      stage_1_valid <= build && (|qualified);
    end
  end

  always_ff @(posedge stage_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_active <= '0;
      stage_1_cell   <= 2'd0;
      stage_1_layer  <= 1'b0;
      stage_1_window <= '0;
      stage_1_bx     <= 12'd0;
      stage_1_tag    <= 6'd0;
    end else begin
      stage_1_active <= top_active[2];
      stage_1_cell   <= top_cell;
      stage_1_layer  <= first_layer;
      stage_1_window <= entry_in_window;
      stage_1_bx     <= window_bx;
      stage_1_tag    <= window_tag;
    end
  end

  // ==========================================================================
  // Stage 2: lowest anchor cell, remaining bits
  // ==========================================================================

  logic [ENTRIES-1:0] cell_active [6];
  logic [6:0]         lowest_cell;

  always_comb begin
    cell_active[0]   = stage_1_active;
    lowest_cell[6:5] = stage_1_cell;
    for (int step = 0; step < 5; step++) begin
      logic [ENTRIES-1:0] zero_bit;
      for (int j = 0; j < ENTRIES; j++) begin
        zero_bit[j] = cell_active[step][j] && !hit_cell[j][4-step];
      end
      lowest_cell[4-step] = !(|zero_bit);
      cell_active[step+1] = (|zero_bit) ? zero_bit : cell_active[step];
    end
  end

  logic               stage_2_valid;
  logic [ENTRIES-1:0] stage_2_active;
  logic [6:0]         stage_2_cell;
  logic               stage_2_layer;
  logic [11:0]        stage_2_bx;
  logic [5:0]         stage_2_tag;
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
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_2_active <= '0;
      stage_2_cell   <= 7'd0;
      stage_2_layer  <= 1'b0;
      stage_2_bx     <= 12'd0;
      stage_2_tag    <= 6'd0;
    end else begin
      stage_2_active <= cell_active[5];
      stage_2_cell   <= lowest_cell;
      stage_2_layer  <= stage_1_layer;
      stage_2_bx     <= stage_1_bx;
      stage_2_tag    <= stage_1_tag;
    end
  end

  // ==========================================================================
  // Stage 3: nearest cell per upper layer, earliest anchor hit
  // ==========================================================================

  // Stage 1 and stage 2 registers are also read one stage later. Closes are
  // at least two cycles apart, so neither has been reloaded by then.

  // Rank of a cell offset: 0, -1, +1, -2, +2, -3, +3, -4
  logic [ENTRIES-1:0] upper_candidate;
  logic [2:0]         rank [ENTRIES];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic signed [7:0] offset;
      offset = signed'({1'b0, hit_cell[j]}) - signed'({1'b0, stage_2_cell});
      rank[j] = offset[7] ? 3'(-(offset <<< 1) - 8'sd1) : 3'(offset <<< 1);
      upper_candidate[j] = stage_1_window[j]
                        && (offset >= -8'sd4) && (offset <= 8'sd3)
                        && (hit_layer[j] > {1'b0, stage_2_layer});
    end
  end

  logic [ENTRIES-1:0] rank_active [4];
  logic [2:0]         best_rank [1:3];
  logic [3:1]         upper_present;

  always_comb begin
    for (int L = 1; L <= 3; L++) begin
      upper_present[L] = |(upper_candidate & layer_is[L]);
    end
    rank_active[0] = upper_candidate;
    for (int step = 0; step < 3; step++) begin
      logic [3:1] any_zero_bit;
      any_zero_bit = 3'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (rank_active[step][j] && !rank[j][2-step] && (hit_layer[j] != 2'd0)) begin
          any_zero_bit[hit_layer[j]] = 1'b1;
        end
      end
      for (int L = 1; L <= 3; L++) begin
        best_rank[L][2-step] = !any_zero_bit[L];
      end
      for (int j = 0; j < ENTRIES; j++) begin
        rank_active[step+1][j] = rank_active[step][j]
                              && !(rank[j][2-step] && (hit_layer[j] != 2'd0) && any_zero_bit[hit_layer[j]]);
      end
    end
  end

  // The anchor cell may hold hits of several crossings, never two of one
  logic [ENTRIES-1:0] anchor_active [6];
  logic [3:0]         anchor_crossing;

  always_comb begin
    anchor_active[0] = stage_2_active;
    for (int step = 0; step < 5; step++) begin
      logic any_zero_bit;
      any_zero_bit = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        logic [4:0] key;
        key = time_key(hit_tag[j], stage_2_tag[5:4]);
        any_zero_bit |= anchor_active[step][j] && !key[4-step];
      end
      if (step > 0) begin
        anchor_crossing[4-step] = !any_zero_bit;
      end
      for (int j = 0; j < ENTRIES; j++) begin
        logic [4:0] key;
        key = time_key(hit_tag[j], stage_2_tag[5:4]);
        anchor_active[step+1][j] = anchor_active[step][j] && !(key[4-step] && any_zero_bit);
      end
    end
  end

  logic               stage_3_valid;
  logic [ENTRIES-1:0] stage_3_pick;
  logic [ENTRIES-1:0] stage_3_anchor;
  logic [3:0]         stage_3_present;
  logic [8:0]         stage_3_rank;
  logic [3:0]         stage_3_crossing;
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
      stage_3_pick     <= '0;
      stage_3_anchor   <= '0;
      stage_3_present  <= 4'd0;
      stage_3_rank     <= 9'd0;
      stage_3_crossing <= 4'd0;
    end else begin
      stage_3_pick     <= rank_active[3];
      stage_3_anchor   <= anchor_active[5];
      stage_3_present  <= {upper_present[3], upper_present[2],
                           upper_present[1] || stage_2_layer, !stage_2_layer};
      stage_3_rank     <= {best_rank[3], best_rank[2], best_rank[1]};
      stage_3_crossing <= anchor_crossing;
    end
  end

  // ==========================================================================
  // Stage 4: earliest hit per upper layer and candidate fields
  // ==========================================================================

  // The key bits found on the way give each layer's crossing
  logic [ENTRIES-1:0] pick_active [6];
  logic [3:0]         pick_crossing [4];

  always_comb begin
    pick_active[0] = stage_3_pick;
    for (int step = 0; step < 5; step++) begin
      logic [3:0] any_zero_bit;
      any_zero_bit = 4'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        logic [4:0] key;
        key = time_key(hit_tag[j], stage_2_tag[5:4]);
        if (pick_active[step][j] && !key[4-step]) begin
          any_zero_bit[hit_layer[j]] = 1'b1;
        end
      end
      if (step > 0) begin
        for (int L = 0; L < 4; L++) begin
          pick_crossing[L][4-step] = !any_zero_bit[L];
        end
      end
      for (int j = 0; j < ENTRIES; j++) begin
        logic [4:0] key;
        key = time_key(hit_tag[j], stage_2_tag[5:4]);
        pick_active[step+1][j] = pick_active[step][j] && !(key[4-step] && any_zero_bit[hit_layer[j]]);
      end
    end
  end

  // Candidate layout: bx [70:59], anchor [58:52], present [51:48],
  // offset [47:36] (3 bits per layer), drift [35:0] (9 bits per layer)
  logic [ENTRIES-1:0] chosen;
  logic [70:0]        candidate_next;

  assign chosen = pick_active[5] | stage_3_anchor;

  always_comb begin
    candidate_next = '0;
    candidate_next[70:59] = stage_2_bx;
    candidate_next[58:52] = stage_2_cell;
    candidate_next[51:48] = stage_3_present;
    for (int L = 0; L < 4; L++) begin
      logic [3:0] crossing;
      logic [4:0] fine_time;
      logic [2:0] layer_rank;
      crossing  = ((L == 0) || ((L == 1) && stage_2_layer)) ? stage_3_crossing : pick_crossing[L];
      fine_time = 5'd0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (chosen[j] && (hit_layer[j] == 2'(L))) begin
          fine_time |= hit_fine[j];
        end
      end
      layer_rank = (L == 0) ? 3'd0 : stage_3_rank[3*(L-1) +: 3];
      if (stage_3_present[L]) begin
        candidate_next[9*L +: 9] = {crossing - stage_2_tag[3:0], fine_time};
        if ((L != 0) && ((L != 1) || !stage_2_layer)) begin
          candidate_next[36+3*L +: 3] = layer_rank[0] ? (3'd0 - 3'((layer_rank + 3'd1) >> 1))
                                                      : 3'(layer_rank >> 1);
        end
      end
    end
  end

  logic output_clk;

  spc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_3_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= stage_3_valid;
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
