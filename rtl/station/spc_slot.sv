// ============================================================================
// spc_slot.sv
// Candidate slot with template sweep and slope histogram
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
  output logic [70:0]  fit,
  output logic [239:0] histogram,
  output logic [15:0]  bin_valid
);

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  // Candidate layout: bx [70:59], anchor [58:52], present [51:48],
  // offset [47:36] (3 bits per layer), drift [35:0] (9 bits per layer)
  logic load_clk;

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

  // Bin b holds {votes[6:0], quality[3:0], ~lat[3:0]} at [15b+14:15b] and
  // is zero while bin_valid[b] is low. The first row only clears the valid
  // bits, so a bin is read through its valid bit.
  logic [14:0] group_next [4];
  logic [14:0] bin_entry [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bin_entry[b] = histogram[15*b +: 15];
    end
  end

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

    assign histogram[15*b +: 15] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
    end else if (compare_valid) begin
      bin_valid <= (compare_first ? 16'd0 : bin_valid) | bin_touched;
    end
  end

endmodule
