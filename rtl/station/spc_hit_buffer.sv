// ============================================================================
// spc_hit_buffer.sv
// Forty-entry hit buffer with pairwise proximity bits
// ============================================================================

module spc_hit_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          close,
  input  logic          close_successor,
  input  logic [5:0]    window_tag,

  input  logic          insert_write,
  input  logic          insert_store,
  input  logic [1:0]    insert_layer,
  input  logic [6:0]    insert_cell,
  input  logic [4:0]    insert_fine,
  input  logic [5:0]    insert_match_tag,
  input  logic [5:0]    insert_tag,

  output logic [5:0]    free_count,
  output logic [5:0]    flush_count,

  output logic [39:0]   entry_in_window,
  output logic [119:0]  window_layer,
  output logic [79:0]   entry_layer,
  output logic [279:0]  entry_cell,
  output logic [239:0]  entry_tag,
  output logic [199:0]  entry_fine,
  output logic [1599:0] near
);

  localparam int ENTRIES = 40;
  localparam int PAIRS   = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(input int high, input int low);
    return high * (high - 1) / 2 + low;
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] superseded;
  logic [ENTRIES-1:0] dying;

  logic [1:0] hit_layer [ENTRIES];
  logic [6:0] hit_cell  [ENTRIES];
  logic [5:0] hit_tag   [ENTRIES];
  logic [4:0] hit_fine  [ENTRIES];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_layer[2*k +: 2] = hit_layer[k];
      entry_cell[7*k +: 7]  = hit_cell[k];
      entry_tag[6*k +: 6]   = hit_tag[k];
      entry_fine[5*k +: 5]  = hit_fine[k];
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] write;

  // First free entry, with a prefix OR of the free flags below each entry
  always_comb begin
    logic [ENTRIES-1:0] free_below;
    free_below = {~valid[ENTRIES-2:0], 1'b0};
    for (int span = 1; span < ENTRIES; span = 2 * span) begin
      for (int k = ENTRIES - 1; k >= span; k--) begin
        free_below[k] = free_below[k] | free_below[k-span];
      end
    end
    allocate = ~valid & ~free_below;
  end

  assign write = insert_write ? allocate : '0;

  always_comb begin
    free_count = 6'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      free_count = free_count + 6'(!valid[k]);
    end
  end

  // ==========================================================================
  // New hit against stored entries
  // ==========================================================================

  logic [ENTRIES-1:0] close_to_new;
  logic [ENTRIES-1:0] same_crossing;
  logic               flush;

  assign flush = close && !close_successor;

  // The cell distance is taken from the lower three cell bits, with the
  // upper four compared for equal, one above or one below. The stored
  // entry's neighbours are formed from its own fields, so the new hit's
  // cell only meets equality compares and a three-bit subtraction.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      logic signed [3:0] low_distance;
      logic              same_high;
      logic              high_above;
      logic              high_below;
      logic              near_new;
      logic              near_stored;
      logic              new_lower;
      logic              stored_lower;
      low_distance = signed'({1'b0, hit_cell[k][2:0]}) - signed'({1'b0, insert_cell[2:0]});
      same_high    = (hit_cell[k][6:3] == insert_cell[6:3]);
      high_above   = ((hit_cell[k][6:3] - 4'd1) == insert_cell[6:3]);
      high_below   = ((hit_cell[k][6:3] + 4'd1) == insert_cell[6:3]);
      near_new     = (same_high && (low_distance >= -4'sd4) && (low_distance <= 4'sd3))
                  || (high_above && (low_distance <= -4'sd5))
                  || (high_below && (low_distance >= 4'sd4));
      near_stored  = (same_high && (low_distance >= -4'sd3) && (low_distance <= 4'sd4))
                  || (high_above && (low_distance <= -4'sd4))
                  || (high_below && (low_distance >= 4'sd5));
      new_lower    = (insert_layer < hit_layer[k]) && !insert_layer[1];
      stored_lower = (hit_layer[k] < insert_layer) && !hit_layer[k][1];
      close_to_new[k] = (new_lower && near_new) || (stored_lower && near_stored);
      same_crossing[k] = valid[k] && !dying[k] && !superseded[k]
                      && (hit_layer[k] == insert_layer) && (hit_cell[k] == insert_cell)
                      && (hit_tag[k] == insert_match_tag);
    end
  end

  // Two hits of one cell and crossing are both stored, and the one with the
  // larger fine time is marked superseded, so that every remaining pair in
  // one cell differs in crossing and the builder never compares fine times.
  // A flush clears every other entry, so the close test only voids the
  // duplicate flag and stays off the per-entry compares.
  logic [4:0] stored_fine;
  logic       duplicate;
  logic       new_earlier;

  always_comb begin
    stored_fine = 5'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      stored_fine |= same_crossing[k] ? hit_fine[k] : 5'd0;
    end
  end

  assign duplicate   = !flush && (|same_crossing);
  assign new_earlier = insert_fine < stored_fine;

  // ==========================================================================
  // Window membership
  // ==========================================================================

  // The window checks against the tag of the next close are registered a
  // cycle ahead, so the close cycle starts from flops. A close is never
  // followed by another in the next cycle, so the flags loaded during a close
  // cycle, which still see the old tag, are never used.
  function automatic logic [1:0] window_position(input logic [5:0] tag, input logic [5:0] next);
    logic [5:0] distance;
    distance = tag - next;
    return {distance[5:4] == 2'b00, distance == 6'd0};
  endfunction

  logic [ENTRIES-1:0] in_range;
  logic [ENTRIES-1:0] at_front;
  logic [1:0]         insert_position;

  assign insert_position = window_position(insert_match_tag, window_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range <= '0;
      at_front <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        {in_range[k], at_front[k]} <= write[k] ? insert_position : window_position(hit_tag[k], window_tag);
      end
    end
  end

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] expire;

  always_comb begin
    live = valid & ~dying;
  end

  assign entry_in_window = live & ~superseded & in_range;
  assign expire          = (close && close_successor) ? (live & at_front) : '0;

  // The entries that a flush drops are registered first and counted in the
  // next cycle, so that the count over the forty entries and the counter's
  // adder do not share one cycle with the entry state (run station_23 missed
  // setup by 1.3 to 1.5 ns on that path at 30% utilization). The discarded
  // counter therefore takes a flush one cycle after its other events.
  logic [ENTRIES-1:0] flushed;
  logic [5:0]         flushed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= '0;
    end else begin
      flushed <= flush ? live : '0;
    end
  end

  always_comb begin
    flushed_count = 6'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      flushed_count = flushed_count + 6'(flushed[k]);
    end
  end

  assign flush_count = flushed_count;

  // Window flags by layer for the builder's layer counts, loaded every
  // cycle and read only in a close cycle. The cycle before a close has no
  // close, so no entry expires or is flushed in it and every hit written in
  // it is stored. The superseded bit is left out: a superseded entry has a
  // live twin of the same layer, cell and tag with the same pair bits.
  logic [ENTRIES-1:0] layer_flag [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int L = 1; L <= 3; L++) begin
        layer_flag[L] <= '0;
      end
    end else begin
      for (int L = 1; L <= 3; L++) begin
        for (int k = 0; k < ENTRIES; k++) begin
          layer_flag[L][k] <= write[k] ? (insert_position[1] && (insert_layer == 2'(L)))
                                       : (live[k] && window_position(hit_tag[k], window_tag)[1]
                                          && (hit_layer[k] == 2'(L)));
        end
      end
    end
  end

  assign window_layer = {layer_flag[3], layer_flag[2], layer_flag[1]};

  // ==========================================================================
  // Entry flags
  // ==========================================================================

  // An expired entry stays valid until the third edge after its close
  // because the builder reads its fields until the fourth. The release is
  // timed from the close itself, as closes are at least two cycles apart.
  logic close_delay_1;
  logic close_delay_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay_1 <= 1'b0;
      close_delay_2 <= 1'b0;
    end else begin
      close_delay_1 <= close;
      close_delay_2 <= close_delay_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= '0;
      superseded <= '0;
      dying      <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (write[k]) begin
          valid[k]      <= insert_store;
          superseded[k] <= duplicate && !new_earlier;
          dying[k]      <= 1'b0;
        end else if (flush) begin
          valid[k]      <= 1'b0;
          superseded[k] <= 1'b0;
          dying[k]      <= 1'b0;
        end else begin
          if (dying[k] && close_delay_2) begin
            valid[k] <= 1'b0;
            dying[k] <= 1'b0;
          end
          if (expire[k]) begin
            dying[k] <= 1'b1;
          end
          if (insert_write && same_crossing[k] && new_earlier) begin
            superseded[k] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Entry fields
  // ==========================================================================

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clk;

    spc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [19:0] fields;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= 20'd0;
      end else begin
        fields <= {insert_layer, insert_cell, insert_tag, insert_fine};
      end
    end

    assign hit_layer[k] = fields[19:18];
    assign hit_cell[k]  = fields[17:11];
    assign hit_tag[k]   = fields[10:5];
    assign hit_fine[k]  = fields[4:0];
  end

  // ==========================================================================
  // Proximity bits
  // ==========================================================================

  // One bit per unordered pair, set when the two hits could form a layer
  // pair of one candidate. The bit is rewritten whenever either entry is,
  // and at most one entry is written per cycle.
  logic [PAIRS-1:0] pair_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_near <= '0;
    end else begin
      for (int high = 1; high < ENTRIES; high++) begin
        for (int low = 0; low < high; low++) begin
          case ({write[high], write[low]})
            2'b01:   pair_near[pair_index(high, low)] <= close_to_new[high];
            2'b10:   pair_near[pair_index(high, low)] <= close_to_new[low];
            default: pair_near[pair_index(high, low)] <= pair_near[pair_index(high, low)];
          endcase
        end
      end
    end
  end

  always_comb begin
    near = '0;
    for (int high = 1; high < ENTRIES; high++) begin
      for (int low = 0; low < high; low++) begin
        near[ENTRIES*high+low] = pair_near[pair_index(high, low)];
        near[ENTRIES*low+high] = pair_near[pair_index(high, low)];
      end
    end
  end

endmodule
