// ============================================================================
// spc_slot.sv
// Candidate slot, template sweep, histogram and best bins
// ============================================================================

module spc_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [70:0]  candidate,

  input  logic         row_valid,
  input  logic         row_generation,
  input  logic [207:0] pattern,
  input  logic [3:0]   quality_nonzero,
  input  logic [15:0]  order_select,
  input  logic [31:0]  order_key,
  input  logic [15:0]  group_slope,
  input  logic [15:0]  group_member,
  input  logic [31:0]  bin_group,
  input  logic [15:0]  bin_touched,

  output logic         free,
  output logic         done,
  output logic         done_ok,

  // Hand-off chains in slot order
  input  logic [71:0]  fit_chain_in,
  output logic [71:0]  fit_chain_out,
  input  logic [37:0]  pair_chain_in,
  output logic [37:0]  pair_chain_out
);

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  // Candidate layout: bx [70:59], anchor [58:52], present [51:48],
  // offset [47:36] (3 bits per layer), drift [35:0] (9 bits per layer)
  logic        load_clk;
  logic [70:0] fit;

  spc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit <= '0;
    end else begin
      fit <= candidate;
    end
  end

  logic [3:0]  present;
  logic [11:0] offset;
  logic [19:0] bin;

  assign present = fit[51:48];
  assign offset  = fit[47:36];

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      bin[5*layer +: 5] = fit[9*layer+4 +: 5];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       busy;
  logic [3:0] count;
  logic       ok;
  logic       generation_first;
  logic       ok_now;

  assign done = busy && (count == 4'd15);
  assign free = !busy || done;

  // A set change or a gap in tpl_valid anywhere in the 16 rows voids the sweep
  assign ok_now  = (count == 4'd0) ? row_valid
                                   : (ok && row_valid && (row_generation == generation_first));
  assign done_ok = done && ok_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      count            <= 4'd0;
      ok               <= 1'b0;
      generation_first <= 1'b0;
    end else begin
      if (load) begin
        busy  <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        busy  <= !done;
        count <= count + 4'd1;
      end
      if (busy) begin
        ok <= ok_now;
      end
      if (busy && (count == 4'd0)) begin
        generation_first <= row_generation;
      end
    end
  end

  // ==========================================================================
  // Template compare
  // ==========================================================================

  logic [3:0] match;

  for (genvar k = 0; k < 4; k++) begin : g_match
    spc_template_match u_match (
      .present         (present),
      .offset          (offset),
      .bin             (bin),
      .pattern         (pattern[52*k +: 52]),
      .quality_nonzero (quality_nonzero[k]),
      .match           (match[k])
    );
  end

  logic       compare_clk;
  logic [3:0] match_q;
  logic       compare_valid;
  logic       compare_first;

  spc_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 4'd0;
    end else begin
      match_q <= match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
    end else begin
      compare_valid <= busy;
      compare_first <= busy && (count == 4'd0);
    end
  end

  // ==========================================================================
  // Histogram
  // ==========================================================================

  // Votes in template rank order
  logic [3:0] ranked;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      ranked[position] = |(order_select[4*position +: 4] & match_q);
    end
  end

  // Bin b holds {votes[6:0], quality[3:0], ~lat[3:0]} and is zero while
  // bin_valid[b] is low. The first row only clears the valid bits, so a bin
  // is read through its valid bit.
  logic [14:0] group_next [4];
  logic [14:0] bin_entry [16];
  logic [15:0] bin_valid;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0]  hits;
      logic [2:0]  increment;
      logic [7:0]  best_new;
      logic [14:0] stored;
      logic        stored_valid;
      hits      = ranked & group_member[4*g +: 4] & (4'b1111 << g);
      increment = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]);
      best_new  = 8'd0;
      for (int position = 3; position >= 0; position--) begin
        if (hits[position]) begin
          best_new = order_key[8*position +: 8];
        end
      end
      stored       = bin_entry[group_slope[4*g +: 4]];
      stored_valid = bin_valid[group_slope[4*g +: 4]] && !compare_first;
      if (!stored_valid) begin
        stored = 15'd0;
      end
      group_next[g][14:8] = stored[14:8] + 7'(increment);
      group_next[g][7:0]  = (best_new > stored[7:0]) ? best_new : stored[7:0];
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bin
    logic bin_clk;

    spc_clock_gate u_bin_gate (
      .clk         (clk),
      .enable      (compare_valid && bin_touched[b]),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    logic [14:0] entry;

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 15'd0;
      end else begin
        entry <= group_next[bin_group[2*b +: 2]];
      end
    end

    assign bin_entry[b] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
    end else if (compare_valid) begin
      bin_valid <= (compare_first ? 16'd0 : bin_valid) | bin_touched;
    end
  end

  // ==========================================================================
  // Voted bins of the row
  // ==========================================================================

  // A pair entry is {votes[6:0], quality[3:0], ~lat[3:0], slope[3:0]}. The
  // new values of the row's bins are registered beside the histogram, which
  // keeps the vote loop alone in its cycle. Only a group's leader writes its
  // bin, so the votes of the others are cleared: an entry without votes
  // never displaces one with votes.
  logic        row_clk;
  logic [18:0] row_entry [4];
  logic        row_valid_q;
  logic        row_first;
  logic        row_last;
  logic        compare_last;

  // Every sweep ends with count back at zero, whether or not a new
  // candidate was loaded, and only the last compare cycle sees that.
  assign compare_last = compare_valid && (count == 4'd0);

  spc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        row_entry[g] <= 19'd0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        row_entry[g][18:12] <= group_member[5*g] ? group_next[g][14:8] : 7'd0;
        row_entry[g][11:0]  <= {group_next[g][7:0], group_slope[4*g +: 4]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_first   <= 1'b0;
      row_last    <= 1'b0;
    end else begin
      row_valid_q <= compare_valid;
      row_first   <= compare_first;
      row_last    <= compare_last;
    end
  end

  // ==========================================================================
  // Best two bins of the row
  // ==========================================================================

  // Keys are compared with the slope inverted, so the lower slope wins a tie
  // and no two bins are equal.
  function automatic logic better(input logic [18:0] left, input logic [18:0] right);
    return {left[18:4], ~left[3:0]} > {right[18:4], ~right[3:0]};
  endfunction

  function automatic logic single(input logic [3:0] bits);
    return (bits != 4'd0) && ((bits & (bits - 4'd1)) == 4'd0);
  endfunction

  // Every pair is compared at once. An entry is first when nothing beats
  // it and second when one entry does, and equal entries go to the lower
  // group, so exactly one entry takes each place.
  logic [3:0]  beaten [4];
  logic [18:0] row_best_next;
  logic [18:0] row_second_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          beaten[i][j] = !better(row_entry[i], row_entry[j]);
        end else if (j > i) begin
          beaten[i][j] = better(row_entry[j], row_entry[i]);
        end else begin
          beaten[i][j] = 1'b0;
        end
      end
    end
    row_best_next   = 19'd0;
    row_second_next = 19'd0;
    for (int i = 0; i < 4; i++) begin
      if (beaten[i] == 4'd0) begin
        row_best_next |= row_entry[i];
      end
      if (single(beaten[i])) begin
        row_second_next |= row_entry[i];
      end
    end
  end

  logic        row_pair_clk;
  logic [18:0] row_best;
  logic [18:0] row_second;
  logic        merge_valid;
  logic        merge_first;
  logic        merge_last;

  spc_clock_gate u_row_pair_gate (
    .clk         (clk),
    .enable      (row_valid_q),
    .test_enable (scan_en),
    .gated_clk   (row_pair_clk)
  );

  always_ff @(posedge row_pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_best   <= 19'd0;
      row_second <= 19'd0;
    end else begin
      row_best   <= row_best_next;
      row_second <= row_second_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_first <= 1'b0;
      merge_last  <= 1'b0;
    end else begin
      merge_valid <= row_valid_q;
      merge_first <= row_first;
      merge_last  <= row_last;
    end
  end

  // ==========================================================================
  // Running best and second bin
  // ==========================================================================

  logic [18:0] best;
  logic [18:0] second;

  // A held entry whose bin is among the row's best two is stale, and the
  // row carries its new value. One whose bin was voted but is not among
  // them ranks below both, because a bin's key only rises. A row entry
  // without votes can only share its bin with a held entry that has none.
  logic row_best_voted;
  logic row_second_voted;
  logic keep_best;
  logic keep_second;

  assign row_best_voted   = (row_best[18:12] != 7'd0);
  assign row_second_voted = (row_second[18:12] != 7'd0);

  assign keep_best   = !merge_first
                    && !(row_best_voted && (row_best[3:0] == best[3:0]))
                    && !(row_second_voted && (row_second[3:0] == best[3:0]));
  assign keep_second = !merge_first
                    && !(row_best_voted && (row_best[3:0] == second[3:0]))
                    && !(row_second_voted && (row_second[3:0] == second[3:0]));

  // The four compares run on the registers themselves, beside the stale
  // checks, and the checks then pick which of them count.
  logic row_over_best;
  logic row_over_second;
  logic best_over_row;
  logic second_over_row;
  logic row_on_top;
  logic held_over_row;

  assign row_over_best   = better(row_best, best);
  assign row_over_second = better(row_best, second);
  assign best_over_row   = better(best, row_second);
  assign second_over_row = better(second, row_second);

  // When the held best is out, the row holds a new value of its bin or the
  // sweep starts, so the row's best leads. A stale second never beats the
  // row's best, which is at least its new value.
  assign row_on_top    = !keep_best || row_over_best;
  assign held_over_row = keep_best ? best_over_row : (keep_second && second_over_row);

  logic [18:0] best_next;
  logic [18:0] second_next;

  always_comb begin
    if (row_on_top) begin
      best_next   = row_best;
      second_next = held_over_row ? (keep_best ? best : second) : row_second;
    end else begin
      best_next   = best;
      second_next = row_over_second ? row_best : second;
    end
  end

  logic pair_clk;
  logic result_ready;

  spc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      best   <= 19'd0;
      second <= 19'd0;
    end else begin
      best   <= best_next;
      second <= second_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= merge_last;
    end
  end

  // ==========================================================================
  // Hand-off chains
  // ==========================================================================

  // The fit fields leave in the last row cycle, before the next candidate
  // overwrites them, and the pair four cycles later. Slots finish at least
  // two cycles apart, so one slot at most drives each chain.
  assign fit_chain_out  = fit_chain_in | (done_ok ? {1'b1, fit} : 72'd0);
  assign pair_chain_out = pair_chain_in | (result_ready ? {best, second} : 38'd0);

endmodule
