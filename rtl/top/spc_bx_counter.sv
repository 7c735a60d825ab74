// ============================================================================
// spc_bx_counter.sv
// Crossing count, window close and segment framing
// ============================================================================

module spc_bx_counter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bc0,
  input  logic [5:0]  link_delay,
  input  logic        configured,

  output logic        win_close,
  output logic [11:0] win_bx,
  output logic        segment_first,
  output logic        realign
);

  // ==========================================================================
  // Window position
  // ==========================================================================

  // window_crossing and window_half count the cycle (t - E - 33 - D) modulo
  // 7128, as crossing and half. win_close is loaded for crossing N when the
  // half is 0, which puts the load edge at E + 2N + 34 + D.
  localparam logic [11:0] LAST_CROSSING = 12'd3563;
  localparam logic [11:0] START_BASE    = 12'd3547;

  logic        bc0_sample;
  logic        aligned;
  logic [5:0]  delay_current;
  logic [11:0] window_crossing;
  logic        window_half;

  logic [11:0] start_crossing;
  logic        start_half;
  logic [11:0] current_crossing;
  logic        current_half;
  logic        delay_rising;
  logic        delay_falling;
  logic        settled;
  logic [11:0] following_crossing;

  // Position at the bc0 cycle, 7095 - D
  assign start_crossing = START_BASE - {7'd0, delay_current[5:1]};
  assign start_half     = !delay_current[0];

  assign current_crossing = bc0_sample ? start_crossing : window_crossing;
  assign current_half     = bc0_sample ? start_half : window_half;

  assign delay_rising  = delay_current < link_delay;
  assign delay_falling = delay_current > link_delay;
  assign settled       = !delay_rising && !delay_falling;

  assign following_crossing = (current_crossing == LAST_CROSSING) ? 12'd0 : current_crossing + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc0_sample <= 1'b0;
      aligned    <= 1'b0;
    end else begin
      bc0_sample <= bc0;
      aligned    <= aligned || bc0_sample;
    end
  end

  // A change of link_delay is taken one cycle at a time. Holding the count
  // for a cycle raises the delay by one and a double step lowers it, which
  // keeps the count equal to (t - E - 33 - delay_current).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_current   <= 6'd8;
      window_crossing <= 12'd0;
      window_half     <= 1'b0;
    end else if (delay_rising) begin
      delay_current   <= delay_current + 6'd1;
      window_crossing <= current_crossing;
      window_half     <= current_half;
    end else if (delay_falling) begin
      delay_current   <= delay_current - 6'd1;
      window_crossing <= following_crossing;
      window_half     <= current_half;
    end else begin
      window_crossing <= current_half ? following_crossing : current_crossing;
      window_half     <= !current_half;
    end
  end

  assign realign = aligned && bc0_sample && ((window_crossing != start_crossing) || (window_half != start_half));

  // ==========================================================================
  // Window close to the stations
  // ==========================================================================

  // With an odd link delay the count restarts at half 0 in the cycle after
  // bc0. A bc0 one cycle early then meets a close of the old count, and the
  // two closes would fall on consecutive edges, which the stations cannot
  // take. The old close is dropped, so that its crossing breaks the windows
  // as any realignment does.
  logic close_dropped;

  assign close_dropped = bc0 && !start_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_close <= 1'b0;
      win_bx    <= 12'd0;
    end else begin
      win_close <= (aligned || bc0_sample) && configured && settled && !current_half && !close_dropped;
      win_bx    <= current_crossing;
    end
  end

  // ==========================================================================
  // Segment framing
  // ==========================================================================

  // The stations return the best segment of a window 30 cycles after the
  // win_close load edge. segment_first is high in the cycle before the top
  // samples it.
  logic [28:0] window_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay <= 29'd0;
    end else begin
      window_delay <= {window_delay[27:0], win_close};
    end
  end

  assign segment_first = window_delay[28];

endmodule
