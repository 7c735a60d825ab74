// ============================================================================
// spc_hit_input.sv
// Hit port, SEC-DED correction, window tracking, classification
// ============================================================================

module spc_hit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Hit port
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,

  // Window close pins
  input  logic        win_close,
  input  logic [11:0] win_bx,

  input  logic        cfg_ready,
  input  logic        cfg_enable,
  input  logic [5:0]  free_count,

  // Window state
  output logic        close,
  output logic        close_successor,
  output logic        close_build,
  output logic [11:0] window_bx,
  output logic [5:0]  window_tag,

  // Buffer insertion
  output logic        insert_write,
  output logic        insert_store,
  output logic [1:0]  insert_layer,
  output logic [6:0]  insert_cell,
  output logic [4:0]  insert_fine,
  output logic [5:0]  insert_match_tag,
  output logic [5:0]  insert_tag,

  // Counter events
  output logic        event_accepted,
  output logic        event_corrected,
  output logic        event_uncorrectable,
  output logic        event_late,
  output logic        event_out_of_range,
  output logic        event_discarded
);

  localparam logic [11:0] LAST_BX = 12'd3563;

  function automatic logic [11:0] successor(input logic [11:0] bx);
    return (bx == LAST_BX) ? 12'd0 : (bx + 12'd1);
  endfunction

  // Carry-select subtraction split at bit 6, so that the close-to-insert
  // path holds two six-bit borrow chains side by side instead of one of 13
  function automatic logic signed [12:0] difference(input logic [11:0] minuend, input logic [11:0] subtrahend);
    logic [6:0] low;
    logic [6:0] high;
    logic [6:0] high_borrow;
    low         = {1'b0, minuend[5:0]} - {1'b0, subtrahend[5:0]};
    high        = {1'b0, minuend[11:6]} - {1'b0, subtrahend[11:6]};
    high_borrow = {1'b0, minuend[11:6]} + ~{1'b0, subtrahend[11:6]};
    return signed'({low[6] ? high_borrow : high, low[5:0]});
  endfunction

  // The checks below take distance = bx - base, where base is the crossing
  // of the last close. Working from the closed crossing rather than its
  // successor keeps the increment and the modulo correction off the path.
  // A close in the next cycle moves the base by one (step).
  function automatic logic between(input logic signed [12:0] distance, input logic signed [12:0] low, input logic signed [12:0] high);
    return (distance >= low) && (distance <= high);
  endfunction

  function automatic logic stored(input logic signed [12:0] distance);
    return between(distance, 1, 21) || between(distance, -3563, -3543);
  endfunction

  function automatic logic dropped_late(input logic signed [12:0] distance);
    return (distance >= 13'sd1783) || between(distance, -1781, 0);
  endfunction

  function automatic logic step_stored(input logic signed [12:0] distance);
    return between(distance, 2, 22) || between(distance, -3562, -3542);
  endfunction

  function automatic logic step_dropped_late(input logic signed [12:0] distance);
    return (distance >= 13'sd1784) || between(distance, -1780, 1) || (distance == -13'sd3563);
  endfunction

  // Local tag of bx from the tag of the base crossing. A stored hit lies
  // behind its base only across the orbit wrap, which is when the base is
  // in the upper half of the orbit and bx in the lower, and the wrap adds
  // 3564, or 44 modulo 64. Tags of hits that are not stored are never used.
  function automatic logic [5:0] local_tag(input logic [5:0] base_tag, input logic [5:0] bx, input logic [5:0] base,
                                           input logic wrap);
    return base_tag + (bx - base) + (wrap ? 6'd44 : 6'd0);
  endfunction

  // ==========================================================================
  // Window close register and crossing tracking
  // ==========================================================================

  logic [11:0] next_bx;
  logic [11:0] last_bx;
  logic [5:0]  next_tag;
  logic        seen;
  logic        track_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close     <= 1'b0;
      window_bx <= 12'd0;
    end else begin
      close     <= win_close;
      window_bx <= win_bx;
    end
  end

  spc_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // next_tag numbers the crossings locally, modulo 64, and is what the
  // buffer stores instead of bx. It steps once per close, so a stored tag
  // stays valid across the orbit wrap.
  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bx  <= 12'd0;
      last_bx  <= 12'd0;
      next_tag <= 6'd0;
      seen     <= 1'b0;
    end else begin
      next_bx  <= successor(window_bx);
      last_bx  <= window_bx;
      next_tag <= next_tag + 6'd1;
      seen     <= 1'b1;
    end
  end

  assign close_successor = seen && (window_bx == next_bx);
  assign window_tag      = next_tag;

  // The 15 windows after a flush, the first close included, may miss hits
  // that were discarded or flushed, so they build no candidate.
  logic [3:0] settle;

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (!close_successor) begin
      settle <= 4'd15;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign close_build = close && close_successor && (settle == 4'd0);

  logic        flush_now;
  logic [11:0] base_bx;
  logic [5:0]  base_tag;

  assign flush_now = close && !close_successor;
  assign base_bx   = close ? window_bx : last_bx;
  assign base_tag  = close ? next_tag : (next_tag - 6'd1);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic        transfer;
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_clk;

  assign transfer = hit_valid && hit_ready;

  spc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= 32'd0;
    end else begin
      port_data <= hit_data;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Every hit already taken is counted as needing an entry, so a hit that
  // is transferred always finds one when it reaches the buffer.
  logic       stage_a_valid;
  logic       stage_b_valid;
  logic [2:0] pending;

  assign pending = 3'(port_valid) + 3'(stage_a_valid) + 3'(stage_b_valid) + 3'(transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      hit_ready  <= 1'b0;
    end else begin
      port_valid <= transfer;
      hit_ready  <= (free_count > 6'(pending));
    end
  end

  // ==========================================================================
  // SEC-DED correction
  // ==========================================================================

  localparam int POSITION [26] = '{ 3,  5,  6,  7,  9, 10, 11, 12, 13, 14, 15, 17, 18,
                                   19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31};

  logic [4:0]  syndrome;
  logic        parity;
  logic [25:0] corrected;

  always_comb begin
    syndrome = port_data[30:26];
    for (int i = 0; i < 26; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (POSITION[i][j]) begin
          syndrome[j] = syndrome[j] ^ port_data[i];
        end
      end
    end
  end

  assign parity = ^port_data;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      corrected[i] = port_data[i] ^ (parity && (syndrome == 5'(POSITION[i])));
    end
  end

  // ==========================================================================
  // Stage A: corrected hit
  // ==========================================================================

  logic [25:0] stage_a_hit;
  logic        stage_a_single;
  logic        stage_a_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid  <= 1'b0;
      stage_a_hit    <= 26'd0;
      stage_a_single <= 1'b0;
      stage_a_double <= 1'b0;
    end else begin
      stage_a_valid  <= port_valid;
      stage_a_hit    <= corrected;
      stage_a_single <= parity;
      stage_a_double <= !parity && (syndrome != 5'd0);
    end
  end

  assign event_corrected = stage_a_valid && stage_a_single;

  // A successor close in the next cycle moves the window and the local tag
  // together, so the tag computed here stays right and only the range
  // checks shift by one crossing.
  logic signed [12:0] distance_a;
  logic               out_of_range_a;

  assign distance_a     = difference(stage_a_hit[16:5], base_bx);
  assign out_of_range_a = (stage_a_hit[16:5] > LAST_BX) || (stage_a_hit[23:17] > 7'd95);

  // ==========================================================================
  // Stage B: classification and insertion
  // ==========================================================================

  logic [25:0] stage_b_hit;
  logic        stage_b_double;
  logic        stage_b_out_of_range;
  logic        hold_store;
  logic        hold_late;
  logic        step_store;
  logic        step_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid        <= 1'b0;
      stage_b_hit          <= 26'd0;
      stage_b_double       <= 1'b0;
      stage_b_out_of_range <= 1'b0;
      insert_match_tag     <= 6'd0;
      hold_store           <= 1'b0;
      hold_late            <= 1'b0;
      step_store           <= 1'b0;
      step_late            <= 1'b0;
    end else begin
      stage_b_valid        <= stage_a_valid;
      stage_b_hit          <= stage_a_hit;
      stage_b_double       <= stage_a_double;
      stage_b_out_of_range <= out_of_range_a;
      insert_match_tag     <= local_tag(base_tag, stage_a_hit[10:5], base_bx[5:0],
                                                base_bx[11] && !stage_a_hit[16]);
      hold_store           <= stored(distance_a);
      hold_late            <= dropped_late(distance_a);
      step_store           <= step_stored(distance_a);
      step_late            <= step_dropped_late(distance_a);
    end
  end

  // After a close that breaks the sequence the hit is measured afresh
  logic signed [12:0] distance_b;
  logic               station_ready;
  logic               store;
  logic               late;

  assign distance_b    = difference(stage_b_hit[16:5], window_bx);
  assign station_ready = cfg_ready && (seen || close) && cfg_enable;

  always_comb begin
    if (flush_now) begin
      store = stored(distance_b);
      late  = dropped_late(distance_b);
    end else if (close) begin
      store = step_store;
      late  = step_late;
    end else begin
      store = hold_store;
      late  = hold_late;
    end
  end

  assign event_discarded     = stage_b_valid && !station_ready;
  assign event_uncorrectable = stage_b_valid && station_ready && stage_b_double;
  assign event_out_of_range  = stage_b_valid && station_ready && !stage_b_double
                            && (stage_b_out_of_range || (!store && !late));
  assign event_late          = stage_b_valid && station_ready && !stage_b_double
                            && !stage_b_out_of_range && late;
  assign event_accepted      = insert_store;

  // A hit in a flush cycle is written whatever its new distance, and the
  // distance only decides the valid flag of the entry. This keeps the 13-bit
  // subtraction out of the allocation and the pair bits.
  assign insert_write = stage_b_valid && station_ready && !stage_b_double && !stage_b_out_of_range
                     && (flush_now || (close ? step_store : hold_store));
  assign insert_store = stage_b_valid && station_ready && !stage_b_double
                     && !stage_b_out_of_range && store;
  assign insert_layer = stage_b_hit[25:24];
  assign insert_cell  = stage_b_hit[23:17];
  assign insert_fine  = stage_b_hit[4:0];
  assign insert_tag   = flush_now ? local_tag(next_tag, stage_b_hit[10:5], window_bx[5:0],
                                                          window_bx[11] && !stage_b_hit[16])
                                : insert_match_tag;

endmodule
