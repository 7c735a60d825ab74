// ============================================================================
// spc_station.sv
// Station partition of the segment classifier
// ============================================================================

module spc_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [31:0]  hit_data,

  input  logic         tpl_valid,
  input  logic         tpl_generation,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   tpl_row_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] tpl_row,

  input  logic         win_close,
  input  logic [11:0]  win_bx,

  output logic         seg_valid,
  output logic [79:0]  seg_data,

  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data
);

  localparam int SLOTS = 8;

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================

  logic reset_n;

  spc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  logic         cfg_ready;
  logic         cfg_enable;
  logic         cfg_require4;
  logic         cfg_second_enable;
  logic [3:0]   cfg_min_quality;
  logic [143:0] counters;

  spc_station_ring u_ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ring_in_frame     (ring_in_frame),
    .ring_in_data      (ring_in_data),
    .ring_out_frame    (ring_out_frame),
    .ring_out_data     (ring_out_data),
    .cfg_ready         (cfg_ready),
    .cfg_enable        (cfg_enable),
    .cfg_require4      (cfg_require4),
    .cfg_second_enable (cfg_second_enable),
    .cfg_min_quality   (cfg_min_quality),
    .counters          (counters)
  );

  // ==========================================================================
  // Hits and window close
  // ==========================================================================

  logic        close;
  logic        close_successor;
  logic        close_build;
  logic [11:0] window_bx;
  logic [5:0]  window_tag;
  logic [5:0]  free_count;
  logic [5:0]  flush_count;

  logic        insert_write;
  logic        insert_store;
  logic [1:0]  insert_layer;
  logic [6:0]  insert_cell;
  logic [4:0]  insert_fine;
  logic [5:0]  insert_match_tag;
  logic [5:0]  insert_tag;

  logic        event_accepted;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        event_late;
  logic        event_out_of_range;
  logic        event_discarded;

  spc_hit_input u_hit_input (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .hit_valid           (hit_valid),
    .hit_ready           (hit_ready),
    .hit_data            (hit_data),
    .win_close           (win_close),
    .win_bx              (win_bx),
    .cfg_ready           (cfg_ready),
    .cfg_enable          (cfg_enable),
    .free_count          (free_count),
    .close               (close),
    .close_successor     (close_successor),
    .close_build         (close_build),
    .window_bx           (window_bx),
    .window_tag          (window_tag),
    .insert_write        (insert_write),
    .insert_store        (insert_store),
    .insert_layer        (insert_layer),
    .insert_cell         (insert_cell),
    .insert_fine         (insert_fine),
    .insert_match_tag    (insert_match_tag),
    .insert_tag          (insert_tag),
    .event_accepted      (event_accepted),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_late          (event_late),
    .event_out_of_range  (event_out_of_range),
    .event_discarded     (event_discarded)
  );

  logic [39:0]   entry_in_window;
  logic [119:0]  window_layer;
  logic [79:0]   entry_layer;
  logic [279:0]  entry_cell;
  logic [239:0]  entry_tag;
  logic [199:0]  entry_fine;
  logic [1599:0] near;

  spc_hit_buffer u_hit_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .close            (close),
    .close_successor  (close_successor),
    .window_tag       (window_tag),
    .insert_write     (insert_write),
    .insert_store     (insert_store),
    .insert_layer     (insert_layer),
    .insert_cell      (insert_cell),
    .insert_fine      (insert_fine),
    .insert_match_tag (insert_match_tag),
    .insert_tag       (insert_tag),
    .free_count       (free_count),
    .flush_count      (flush_count),
    .entry_in_window  (entry_in_window),
    .window_layer     (window_layer),
    .entry_layer      (entry_layer),
    .entry_cell       (entry_cell),
    .entry_tag        (entry_tag),
    .entry_fine       (entry_fine),
    .near             (near)
  );

  // ==========================================================================
  // Candidate and slot assignment
  // ==========================================================================

  logic        candidate_valid;
  logic [70:0] candidate;

  spc_candidate_builder u_builder (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_require4    (cfg_require4),
    .close_build     (close_build),
    .window_bx       (window_bx),
    .window_tag      (window_tag[3:0]),
    .entry_in_window (entry_in_window),
    .window_layer    (window_layer),
    .entry_layer     (entry_layer),
    .entry_cell      (entry_cell),
    .entry_tag       (entry_tag),
    .entry_fine      (entry_fine),
    .near            (near),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_load;
  logic             event_candidate;
  logic             event_no_slot;

  spc_slot_dispatch #(
    .SLOTS (SLOTS)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (reset_n),
    .candidate_valid (candidate_valid),
    .slot_free       (slot_free),
    .slot_load       (slot_load),
    .assigned        (event_candidate),
    .lost            (event_no_slot)
  );

  // ==========================================================================
  // Templates and slots
  // ==========================================================================

  logic         row_valid;
  logic         row_generation;
  logic [207:0] pattern;
  logic [3:0]   quality_nonzero;
  logic [15:0]  order_select;
  logic [31:0]  order_key;
  logic [15:0]  group_slope;
  logic [15:0]  group_member;
  logic [31:0]  bin_group;
  logic [15:0]  bin_touched;

  spc_template_port u_template_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .tpl_valid       (tpl_valid),
    .tpl_generation  (tpl_generation),
    .tpl_row         (tpl_row),
    .row_valid       (row_valid),
    .row_generation  (row_generation),
    .pattern         (pattern),
    .quality_nonzero (quality_nonzero),
    .order_select    (order_select),
    .order_key       (order_key),
    .group_slope     (group_slope),
    .group_member    (group_member),
    .bin_group       (bin_group),
    .bin_touched     (bin_touched)
  );

  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_done_ok;
  logic [71:0]      fit_chain [SLOTS+1];
  logic [37:0]      pair_chain [SLOTS+1];

  // The chains run through the slots in slot order and end at the winner
  assign fit_chain[0]  = 72'd0;
  assign pair_chain[0] = 38'd0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    spc_slot u_slot (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .load            (slot_load[s]),
      .candidate       (candidate),
      .row_valid       (row_valid),
      .row_generation  (row_generation),
      .pattern         (pattern),
      .quality_nonzero (quality_nonzero),
      .order_select    (order_select),
      .order_key       (order_key),
      .group_slope     (group_slope),
      .group_member    (group_member),
      .bin_group       (bin_group),
      .bin_touched     (bin_touched),
      .free            (slot_free[s]),
      .done            (slot_done[s]),
      .done_ok         (slot_done_ok[s]),
      .fit_chain_in    (fit_chain[s]),
      .fit_chain_out   (fit_chain[s+1]),
      .pair_chain_in   (pair_chain[s]),
      .pair_chain_out  (pair_chain[s+1])
    );
  end

  // ==========================================================================
  // Winner, fit and output
  // ==========================================================================

  logic [43:0] fit;
  logic [39:0] fit_drift;
  logic        fit_first;
  logic        fit_second;
  logic        result_valid;
  logic [18:0] best;
  logic        best_ok;
  logic [18:0] second;
  logic        second_ok;

  spc_winner u_winner (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .slot_fit          (fit_chain[SLOTS]),
    .slot_pair         (pair_chain[SLOTS]),
    .cfg_min_quality   (cfg_min_quality),
    .cfg_second_enable (cfg_second_enable),
    .fit               (fit),
    .fit_drift         (fit_drift),
    .fit_first         (fit_first),
    .fit_second        (fit_second),
    .result_valid      (result_valid),
    .best              (best),
    .best_ok           (best_ok),
    .second            (second),
    .second_ok         (second_ok)
  );

  logic [11:0]       segment_bx;
  logic [3:0]        segment_present;
  logic [11:0]       segment_offset;
  logic [6:0]        segment_anchor;
  logic              segment_anchor_layer;
  logic signed [9:0] segment_t0;
  logic [12:0]       position_right;
  logic [12:0]       position_left;

  spc_segment_fit u_fit (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .fit            (fit),
    .fit_drift      (fit_drift),
    .fit_first      (fit_first),
    .fit_second     (fit_second),
    .bx             (segment_bx),
    .present        (segment_present),
    .offset         (segment_offset),
    .anchor         (segment_anchor),
    .anchor_layer   (segment_anchor_layer),
    .t0             (segment_t0),
    .position_right (position_right),
    .position_left  (position_left)
  );

  spc_segment_output u_output (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .best           (best),
    .best_ok        (best_ok),
    .second         (second),
    .second_ok      (second_ok),
    .bx             (segment_bx),
    .present        (segment_present),
    .offset         (segment_offset),
    .anchor         (segment_anchor),
    .anchor_layer   (segment_anchor_layer),
    .t0             (segment_t0),
    .position_right (position_right),
    .position_left  (position_left),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [5:0] increment [9];

  assign increment[0] = 6'(event_accepted);
  assign increment[1] = 6'(event_corrected);
  assign increment[2] = 6'(event_uncorrectable);
  assign increment[3] = 6'(event_late);
  assign increment[4] = 6'(event_out_of_range);
  assign increment[5] = 6'(event_discarded) + flush_count;
  assign increment[6] = 6'(event_candidate);
  assign increment[7] = 6'(event_no_slot) + 6'(|(slot_done & ~slot_done_ok));
  assign increment[8] = 6'(seg_valid);

  // Increments are registered first, which keeps the flush count and the
  // window checks out of the counter adders. Counts lag by one cycle, the
  // flushed entries by two (the hit buffer registers them before counting).
  for (genvar i = 0; i < 9; i++) begin : g_counter
    logic        counter_clk;
    logic [5:0]  step;
    logic [15:0] count;
    logic [16:0] sum;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        step <= 6'd0;
      end else begin
        step <= increment[i];
      end
    end

    assign sum = 17'(count) + 17'(step);

    spc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (step != 6'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge reset_n) begin
      if (!reset_n) begin
        count <= 16'd0;
      end else begin
        count <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign counters[16*i +: 16] = count;
  end

endmodule
