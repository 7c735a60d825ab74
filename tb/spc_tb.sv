// ============================================================================
// spc_tb.sv
// Self-checking top-level testbench of spc_top
// ============================================================================

`timescale 1ns/1ps

module spc_tb;

  import spc_model_pkg::*;

  // ==========================================================================
  // Clocks, resets and run control
  // ==========================================================================

  real    clk_period  = 12.475;
  real    ring_period = 100.0;
  string  test_name   = "workload";
  longint watchdog_ns = 1_000_000;

  logic clk        = 0;
  logic ring_clk   = 0;
  logic rst_n      = 1;
  logic ring_rst_n = 1;

  longint cycle      = 0;
  longint ring_cycle = 0;

  bit checks_on       = 0;
  bit ring_clk_held   = 0;
  bit ring_recovering = 0;
  bit ring_cut_frame  = 0;
  int errors          = 0;
  int fail_limit      = 30;

  always @(posedge ring_clk)
    ring_cycle++;

  // A run stops at 200 errors so that a broken design does not hold up the mutant runs
  function automatic void fail(string reason);
    errors++;
    if (errors <= fail_limit)
      $display("BENCH FAIL %s (at %0.3f ns, clk edge %0d)", reason, $realtime, cycle);
    if (errors >= 200) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0]        hit_valid = '0;
  logic [3:0][31:0]  hit_data  = '0;
  logic [3:0]        hit_ready;
  logic              bc0 = 0;
  logic [1:0]        seg_valid;
  logic [159:0]      seg_data;
  logic              ring_in_frame = 0;
  logic [7:0]        ring_in_data  = '0;

  // Pin drive from the sequencer
  // Combinational logic is not woken by a write from a class method in
  // the simulator, so the sequencer sets these and a module process drives
  // the pins.
  logic       ring_in_frame_next = 0;
  logic [7:0] ring_in_data_next  = '0;
  logic       rst_n_next         = 1;
  logic       ring_rst_n_next    = 1;
  logic       test_mode_next     = 0;
  logic       test_mode          = 0;
  logic       scan_en_next       = 0;
  logic       scan_en            = 0;
  event       pins_changed;

  always @(pins_changed) begin
    ring_in_frame = ring_in_frame_next;
    ring_in_data  = ring_in_data_next;
    rst_n         = rst_n_next;
    ring_rst_n    = ring_rst_n_next;
    test_mode     = test_mode_next;
    scan_en       = scan_en_next;
  end

  logic              ring_out_frame;
  logic [7:0]        ring_out_data;
  logic [19:0]       scan_out;

  spc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hit0_valid     (hit_valid[0]),
    .hit1_valid     (hit_valid[1]),
    .hit2_valid     (hit_valid[2]),
    .hit3_valid     (hit_valid[3]),
    .hit0_ready     (hit_ready[0]),
    .hit1_ready     (hit_ready[1]),
    .hit2_ready     (hit_ready[2]),
    .hit3_ready     (hit_ready[3]),
    .hit0_data      (hit_data[0]),
    .hit1_data      (hit_data[1]),
    .hit2_data      (hit_data[2]),
    .hit3_data      (hit_data[3]),
    .bc0            (bc0),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Interface assertions
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_hit_port
    hold_until_ready : assert property (@(posedge clk) disable iff (!checks_on)
        hit_valid[s] && !hit_ready[s] |=> hit_valid[s] && $stable(hit_data[s]))
      else fail($sformatf("hit%0d_valid or hit%0d_data changed before the transfer", s, s));

    ready_low_in_reset : assert property (@(posedge clk) disable iff (!checks_on)
        !rst_n |-> !hit_ready[s])
      else fail($sformatf("hit%0d_ready high while rst_n is asserted", s));
  end

  // Frames are exactly seven bytes long. In test mode the ring takes its bytes on clk, and the ring
  // run sends a six-byte frame on purpose.
  ring_in_not_longer : assert property (@(posedge ring_clk) disable iff (!checks_on || test_mode)
      ring_in_frame && $past(ring_in_frame, 1) && $past(ring_in_frame, 2) && $past(ring_in_frame, 3) &&
      $past(ring_in_frame, 4) && $past(ring_in_frame, 5) && $past(ring_in_frame, 6) |=> !ring_in_frame)
    else fail("ring_in_frame longer than seven bytes");

  ring_in_not_shorter : assert property (@(posedge ring_clk) disable iff (!checks_on || test_mode || ring_cut_frame)
      $fell(ring_in_frame) |-> $past(ring_in_frame, 2) && $past(ring_in_frame, 3) && $past(ring_in_frame, 4) &&
      $past(ring_in_frame, 5) && $past(ring_in_frame, 6) && $past(ring_in_frame, 7))
    else fail("ring_in_frame shorter than seven bytes");

  ring_out_not_longer : assert property (@(posedge ring_clk) disable iff (!checks_on || ring_recovering)
      ring_out_frame && $past(ring_out_frame, 1) && $past(ring_out_frame, 2) && $past(ring_out_frame, 3) &&
      $past(ring_out_frame, 4) && $past(ring_out_frame, 5) && $past(ring_out_frame, 6) |=> !ring_out_frame)
    else fail("ring_out_frame longer than seven bytes");

  ring_out_not_shorter : assert property (@(posedge ring_clk)
      disable iff (!checks_on || ring_recovering || ring_cut_frame)
      $fell(ring_out_frame) |-> $past(ring_out_frame, 2) && $past(ring_out_frame, 3) && $past(ring_out_frame, 4) &&
      $past(ring_out_frame, 5) && $past(ring_out_frame, 6) && $past(ring_out_frame, 7))
    else fail("ring_out_frame shorter than seven bytes");

  ring_quiet_in_reset : assert property (@(posedge ring_clk) disable iff (!checks_on)
      !ring_rst_n |-> !ring_out_frame)
    else fail("ring_out_frame high while ring_rst_n is asserted");

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  spc_station_model station[4];
  spc_sram_model    sram;

  // Edges from the window close (W_N) to the best segment at the station and
  // to ranks 1 and 2 at the top, and the latency from the last hit
  localparam int STATION_SEGMENT = 29;
  localparam int RANKED_SEGMENT  = STATION_SEGMENT + 5;
  localparam int LATENCY         = RANKED_SEGMENT + 4;

  // clk-domain copies as the design should hold them
  int     link_delay  = 8;
  bit     aligned     = 0;
  longint align_edge  = 0;
  longint bc0_edge    = -1;
  longint top_counter[5];

  // Active template set and the set change in progress
  typedef struct {
    longint start_edge;
    longint end_edge;
    int     old_set;
    int     new_set;
  } set_change_t;

  int          active_set     = NO_SET;
  set_change_t set_change     = '{start_edge: -1, end_edge: -1, old_set: NO_SET, new_set: NO_SET};
  logic [63:0] set_cache[16][64];
  bit          set_cached[16];

  // ==========================================================================
  // Expected segments
  // ==========================================================================

  typedef struct {
    bit          valid[4];
    logic [79:0] data[4];
    int          lost[4];
    int          station_segments[4];
    int          sent;
    int          mirrors;
    int          overflow;
  } outcome_t;

  typedef struct {
    int         crossing;
    longint     close_edge;
    candidate_t cand[4];
  } closed_t;

  closed_t  closed[$];
  closed_t  showing;
  outcome_t choices[$];
  bit       showing_valid = 0;
  int       worst_latency  = -1;
  int       ranked_total   = 0;
  int       first_candidate[4];
  int       last_candidate[4];

  function automatic void model_reset_clk();
    foreach (station[s]) begin
      station[s].reset();
    end
    foreach (top_counter[i])
      top_counter[i] = 0;
    aligned       = 0;
    active_set    = NO_SET;
    set_change    = '{start_edge: -1, end_edge: -1, old_set: NO_SET, new_set: NO_SET};
    closed.delete();
    showing_valid = 0;
  endfunction

  function automatic void get_set(int set, output logic [63:0] tpl[64]);
    if (!set_cached[set]) begin
      sram.template_set(set, set_cache[set]);
      set_cached[set] = 1;
    end
    tpl = set_cache[set];
  endfunction

  // Template sets that a crossing's sweep may have seen
  function automatic void sets_for(longint close_edge, ref int options[$]);
    options.delete();
    if (set_change.start_edge < 0 || close_edge + STATION_SEGMENT + 3 < set_change.start_edge) begin
      options.push_back(set_change.start_edge < 0 ? active_set : set_change.old_set);
      return;
    end
    if (set_change.end_edge >= 0 && close_edge > set_change.end_edge + 2) begin
      options.push_back(set_change.new_set);
      return;
    end
    options.push_back(set_change.old_set);
    options.push_back(set_change.new_set);
    if (set_change.old_set != NO_SET && set_change.new_set != NO_SET)
      options.push_back(NO_SET);
  endfunction

  function automatic void build_choices(closed_t entry);
    int       options[$];
    segment_t best[4][$];
    segment_t second[4][$];
    int       lost[4][$];
    int       pick[4];
    int       combos = 1;

    sets_for(entry.close_edge, options);
    choices.delete();
    for (int s = 0; s < 4; s++) begin
      foreach (options[o]) begin
        segment_t b = '{valid: 0, default: 0};
        segment_t m = '{valid: 0, default: 0};
        if (entry.cand[s].valid && options[o] != NO_SET) begin
          logic [63:0] tpl[64];
          get_set(options[o], tpl);
          spc_rules::classify(entry.cand[s], tpl, station[s].second_enable, station[s].min_quality, b, m);
        end
        best[s].push_back(b);
        second[s].push_back(m);
        lost[s].push_back(entry.cand[s].valid && options[o] == NO_SET);
        if (!entry.cand[s].valid)
          break;
      end
      combos *= best[s].size();
    end

    for (int combo = 0; combo < combos; combo++) begin
      int       rest = combo;
      segment_t b[4];
      segment_t m[4];
      bit [3:0] layers[4];
      segment_t ranked[4];
      outcome_t result;
      for (int s = 0; s < 4; s++) begin
        pick[s]   = rest % best[s].size();
        rest      = rest / best[s].size();
        b[s]      = best[s][pick[s]];
        m[s]      = second[s][pick[s]];
        layers[s] = entry.cand[s].present;
        result.lost[s] = lost[s][pick[s]];
        result.station_segments[s] = b[s].valid + m[s].valid;
      end
      spc_rules::rank_crossing(b, m, layers, ranked, result.sent, result.mirrors, result.overflow);
      for (int r = 0; r < 4; r++) begin
        result.valid[r] = ranked[r].valid;
        result.data[r]  = ranked[r].data;
      end
      choices.push_back(result);
    end
  endfunction

  function automatic string segment_text(bit valid, logic [79:0] data);
    if (!valid)
      return "none";
    return $sformatf("bx %0d st %0d sec %0d q %0d lat %h lay %b slope %0d votes %0d off %h anchor %0d pos %0d t0 %0d",
                     data[79:68], data[67:66], data[65], data[64:61], data[60:57], data[56:53],
                     data[52:49], data[48:42], data[41:30], data[29:23], data[22:10], $signed(data[9:0]));
  endfunction

  // Compare one output cycle against the outcomes still possible
  function automatic void check_ranks(int first_rank);
    outcome_t keep[$];
    foreach (choices[i]) begin
      bit same = 1;
      for (int k = 0; k < 2; k++) begin
        int r = first_rank + k;
        if (seg_valid[k] !== choices[i].valid[r])
          same = 0;
        else if (seg_valid[k] && seg_data[80*k +: 80] !== choices[i].data[r])
          same = 0;
      end
      if (same)
        keep.push_back(choices[i]);
    end
    if (keep.size() == 0) begin
      fail($sformatf("crossing %0d ranks %0d and %0d differ from the model", showing.crossing,
                     first_rank + 1, first_rank + 2));
      for (int k = 0; k < 2; k++) begin
        $display("    seen     rank %0d: %s", first_rank + k + 1, segment_text(seg_valid[k], seg_data[80*k +: 80]));
        $display("    expected rank %0d: %s", first_rank + k + 1,
                 segment_text(choices[0].valid[first_rank + k], choices[0].data[first_rank + k]));
      end
      keep.push_back(choices[0]);
    end
    choices = keep;
  endfunction

  function automatic void finish_crossing();
    outcome_t result = choices[0];
    for (int s = 0; s < 4; s++) begin
      if (result.lost[s])
        station[s].count(CNT_LOST);
      station[s].count(CNT_SEGMENTS, result.station_segments[s]);
    end
    top_counter[TOP_SEGMENTS] += result.sent;
    top_counter[TOP_MIRROR]   += result.mirrors;
    top_counter[TOP_OVERFLOW] += result.overflow;
    ranked_total              += result.sent;
  endfunction

  // Latency of every segment seen, from the last arrival edge of its crossing's window
  function automatic void measure_latency(longint at_edge);
    for (int k = 0; k < 2; k++) begin
      int     bx;
      int     newest;
      int     crossing;
      int     latency;
      if (seg_valid[k] !== 1'b1 || !aligned)
        continue;
      bx       = int'(seg_data[80*k+68 +: 12]);
      newest   = int'((at_edge - align_edge - 35 - link_delay) / 2);
      crossing = newest - (((newest - bx) % ORBIT) + ORBIT) % ORBIT;
      // Windows closed before the last realignment are left out, because their crossing
      // no longer counts from align_edge
      if (2 * crossing + 35 + link_delay < 2)
        continue;
      latency  = int'(at_edge - (align_edge + 2 * crossing + 32 + link_delay));
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > 40)
        fail($sformatf("segment of crossing %0d after %0d cycles, over the limit of 40", bx, latency));
    end
  endfunction

  // ==========================================================================
  // Hit stimulus state
  // ==========================================================================

  typedef struct {
    longint      due;
    logic [31:0] word;
    int          tag;
  } hit_entry_t;

  hit_entry_t hit_queue[4][$];
  bit         offering[4];
  bit         taken[4];
  logic       ready_seen[4];
  int         offer_tag[4];
  longint     stalls[4];
  longint     transfers[4];
  longint     tag_edge[int];

  string station_counter_name[9] = '{"accepted", "corrected", "uncorrectable", "late", "out_of_range",
                                     "discarded", "candidates", "lost", "segments"};
  string top_counter_name[5]     = '{"realign", "segments", "mirror", "overflow", "refused"};

  // Offset patterns shared by tracks and templates
  int pattern[8][4] = '{'{0, 0, 0, 0}, '{0, 1, 1, 2}, '{0, -1, -1, -2}, '{0, 0, 1, 1},
                        '{0, 0, -1, -1}, '{0, 1, 2, 3}, '{0, -1, -2, -3}, '{0, 1, 0, 1}};

  // ==========================================================================
  // clk domain model, stimulus and checks
  // ==========================================================================

  // hit_ready is taken from the preceding falling edge, so the transfer does not depend on
  // whether the netlist's flop models update before or after this process.
  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 4; s++)
      if (rst_n && hit_valid[s] && ready_seen[s]) begin
        station[s].transfer(cycle, hit_data[s]);
        taken[s] = 1;
        transfers[s]++;
        if (offer_tag[s] != 0)
          tag_edge[offer_tag[s]] = cycle;
      end
  end

  always @(negedge clk) begin
    longint next_edge;
    longint first_close;

    next_edge   = cycle + 1;
    // Windows close from the first edge after alignment whose parity fits,
    // so the first crossings closed belong to the previous orbit.
    first_close = align_edge + 2 + ((33 + link_delay) % 2);

    if (!rst_n) begin
      model_reset_clk();
    end else begin

      // Window close
      if (aligned && next_edge >= first_close && (next_edge - first_close) % 2 == 0) begin
        closed_t entry;
        bit      any;
        any              = 0;
        entry.crossing   = int'((next_edge - align_edge - 35 - link_delay) / 2);
        entry.close_edge = next_edge;
        for (int s = 0; s < 4; s++) begin
          entry.cand[s] = station[s].close_window(entry.crossing);
          if (entry.cand[s].valid) begin
            station[s].count(CNT_CANDIDATES);
            if (first_candidate[s] < 0)
              first_candidate[s] = entry.crossing;
            last_candidate[s] = entry.crossing;
            any = 1;
          end
        end
        if (any)
          closed.push_back(entry);
      end

      // Hit judgement
      for (int s = 0; s < 4; s++)
        station[s].judge(next_edge);
    end

    // Segment outputs
    if (showing_valid && next_edge == showing.close_edge + RANKED_SEGMENT + 1) begin
      check_ranks(2);
      finish_crossing();
      showing_valid = 0;
    end else if (closed.size() > 0 && next_edge == closed[0].close_edge + RANKED_SEGMENT) begin
      showing       = closed.pop_front();
      showing_valid = 1;
      build_choices(showing);
      check_ranks(0);
    end else if (checks_on && seg_valid !== 2'b00) begin
      fail($sformatf("unexpected segment %s", segment_text(seg_valid[0], seg_data[79:0])));
    end

    if (rst_n)
      measure_latency(next_edge);

    // Bunch-crossing zero
    bc0 = (next_edge == bc0_edge);
    if (bc0 && rst_n) begin
      if (!aligned) begin
        aligned    = 1;
        align_edge = next_edge;
      end else if ((next_edge - align_edge) % (2 * ORBIT) != 0) begin
        top_counter[TOP_REALIGN]++;
        align_edge = next_edge;
      end
    end

    // Hit ports
    for (int s = 0; s < 4; s++) begin
      if (offering[s] && taken[s])
        offering[s] = 0;
      taken[s] = 0;
      if (!offering[s] && hit_queue[s].size() > 0 && hit_queue[s][0].due <= next_edge) begin
        hit_entry_t entry;
        entry        = hit_queue[s].pop_front();
        offering[s]  = 1;
        hit_data[s]  = entry.word;
        offer_tag[s] = entry.tag;
      end
      hit_valid[s]  = offering[s];
      ready_seen[s] = hit_ready[s];
      if (offering[s] && rst_n && !hit_ready[s])
        stalls[s]++;
    end
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  typedef struct {
    logic [7:0] b[7];
    longint     start;
  } frame_t;

  frame_t     ring_returns[$];
  logic [7:0] collect[$];
  longint     collect_start = 0;
  int         ring_tag      = 1;

  // Before the first ring reset the ring holds whatever it powered up with
  bit ring_reset_seen = 0;

  always @(negedge ring_rst_n)
    ring_reset_seen = 1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n || !ring_reset_seen) begin
      collect.delete();
    end else if (ring_out_frame === 1'b1) begin
      if (collect.size() == 0)
        collect_start = ring_cycle + 1;
      collect.push_back(ring_out_data);
    end else if (collect.size() > 0) begin
      if (collect.size() == 7) begin
        frame_t f;
        foreach (f.b[i])
          f.b[i] = collect[i];
        f.start = collect_start;
        ring_returns.push_back(f);
      end else begin
        if (!ring_recovering && !ring_cut_frame)
          fail($sformatf("ring_out frame of %0d bytes", collect.size()));
      end
      collect.delete();
    end
  end

  // ==========================================================================
  // Ring access, template store and runs
  // ==========================================================================

  class spc_sequencer;

    // ------------------------------------------------------------------------
    // Hit stimulus
    // ------------------------------------------------------------------------

    function automatic void queue_hit(int s, longint due, logic [31:0] word, int tag = 0);
      int place = hit_queue[s].size();
      while (place > 0 && hit_queue[s][place-1].due > due)
        place--;
      hit_queue[s].insert(place, '{due: due, word: word, tag: tag});
    endfunction

    // Natural arrival edge of a hit of an absolute crossing
    function automatic longint arrival(int crossing, int fine);
      return align_edge + 2 * crossing + link_delay + 1 + (fine >> 4);
    endfunction

    function automatic void queue_track_hit(int s, int layer, int cell_number, int crossing, int drift,
                                            int tag = 0);
      int bx   = crossing + (drift >> 5);
      int fine = drift & 31;
      queue_hit(s, arrival(bx, fine), spc_rules::hit_word(layer, cell_number, bx % ORBIT, fine), tag);
    endfunction

    function automatic int current_crossing();
      return int'((cycle - align_edge) / 2);
    endfunction

    function automatic longint close_edge_of(int crossing);
      return align_edge + 2 * crossing + 35 + link_delay;
    endfunction

    // Track of four (or three) layers anchored on layer 0
    function automatic void queue_track(int s, int crossing, int cell_number, int shape,
                                        int base, int spread, bit [3:0] layers = 4'hF);
      for (int layer = 0; layer < 4; layer++) begin
        int drift = base + $urandom_range(spread);
        if (!layers[layer])
          continue;
        if (drift > 511)
          drift = 511;
        queue_track_hit(s, layer, cell_number + pattern[shape][layer], crossing, drift);
      end
    endfunction

    // A hit that must go at its due edge. Hits of the same station due in the six edges before
    // leave the queue, so that no backlog at the port delays it.
    function automatic void queue_exact_hit(int s, longint due, logic [31:0] word, int tag);
      for (int i = hit_queue[s].size() - 1; i >= 0; i--)
        if (hit_queue[s][i].due >= due - 6 && hit_queue[s][i].due <= due)
          hit_queue[s].delete(i);
      queue_hit(s, due, word, tag);
    endfunction

    function automatic void fill_entries(int s, int count, int bx);
      for (int i = 0; i < count; i++)
        queue_hit(s, cycle, spc_rules::hit_word(3, i, bx % ORBIT, i));
    endfunction

    function automatic bit hits_idle();
      for (int s = 0; s < 4; s++)
        if (hit_queue[s].size() > 0 || offering[s])
          return 0;
      return 1;
    endfunction

    task automatic ring_send(logic [7:0] bytes[7], output longint start);
      @(negedge ring_clk);
      start = ring_cycle + 1;
      for (int i = 0; i < 7; i++) begin
        ring_in_frame_next = 1; -> pins_changed;
        ring_in_data_next = bytes[i]; -> pins_changed;
        @(negedge ring_clk);
      end
      ring_in_frame_next = 0; -> pins_changed;
      ring_in_data_next = '0; -> pins_changed;
    endtask

    function automatic void make_frame(int hop, int address, int op, logic [31:0] data,
                                       output logic [7:0] bytes[7]);
      bytes[0] = 8'(hop);
      bytes[1] = 8'(address);
      bytes[2] = {2'b00, 4'(ring_tag), 2'(op)};
      bytes[3] = data[7:0];
      bytes[4] = data[15:8];
      bytes[5] = data[23:16];
      bytes[6] = data[31:24];
      ring_tag = ring_tag % 15 + 1;
    endfunction

    // Returned frame header and ring latency
    function automatic void check_return(logic [7:0] sent[7], longint start, frame_t back);
      if (back.b[0] != 8'(sent[0] - 5) || back.b[1] != sent[1] || back.b[2][5:0] != sent[2][5:0])
        fail($sformatf("ring frame returned as %h %h %h for %h %h %h", back.b[0], back.b[1], back.b[2],
                       sent[0], sent[1], sent[2]));
      if (back.start != start + 6)
        fail($sformatf("ring frame returned after %0d ring cycles, expected 6", back.start - start));
    endfunction

    task automatic ring_access(int hop, int address, int op, logic [31:0] data,
                               output logic [7:0] command, output logic [31:0] value, output bit returned);
      logic [7:0] bytes[7];
      longint     start;
      make_frame(hop, address, op, data, bytes);
      ring_returns.delete();
      ring_send(bytes, start);
      returned = 0;
      command  = '0;
      value    = '0;
      for (int i = 0; i < 40 && ring_returns.size() == 0; i++)
        @(negedge ring_clk);
      if (ring_returns.size() == 0)
        return;
      returned = 1;
      begin
        frame_t back = ring_returns.pop_front();
        check_return(bytes, start, back);
        command = back.b[2];
        value   = {back.b[6], back.b[5], back.b[4], back.b[3]};
      end
    endtask

    task automatic reg_read(int node, int address, output logic [31:0] value);
      logic [7:0] command;
      bit         returned;
      ring_access(node, address, 1, '0, command, value, returned);
      if (!returned)
        fail($sformatf("read of node %0d address %0d did not return", node, address));
      else if (!command[7] || command[6])
        fail($sformatf("read of node %0d address %0d returned command %h", node, address, command));
    endtask

    task automatic reg_write(int node, int address, logic [31:0] value);
      logic [7:0]  command;
      logic [31:0] back;
      bit          returned;
      ring_access(node, address, 2, value, command, back, returned);
      if (!returned)
        fail($sformatf("write of node %0d address %0d did not return", node, address));
      else if (!command[7] || command[6])
        fail($sformatf("write of node %0d address %0d returned command %h", node, address, command));
    endtask

    task automatic wait_not_busy(int node, output logic [31:0] status);
      for (int poll = 0; poll < 12; poll++) begin
        reg_read(node, 2, status);
        if (!status[0])
          return;
      end
      fail($sformatf("node %0d stays busy", node));
    endtask

    // A command frame refused while the node is busy is sent again
    task automatic command(int node, int address, logic [31:0] value, output logic [31:0] status);
      logic [7:0]  back_command;
      logic [31:0] back;
      bit          returned;
      status = '0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        ring_access(node, address, 2, value, back_command, back, returned);
        if (returned && back_command[7] && !back_command[6]) begin
          wait_not_busy(node, status);
          return;
        end
        repeat (4) @(negedge ring_clk);
      end
      fail($sformatf("command to node %0d address %0d never taken", node, address));
    endtask

    task automatic read_counter(int node, int number, output longint value);
      logic [31:0] status;
      logic [31:0] data;
      command(node, node == 0 ? 8 : 3, number, status);
      if (status[1])
        fail($sformatf("counter %0d of node %0d read with STATUS.error", number, node));
      reg_read(node, node == 0 ? 6 : 4, data);
      value = data[15:0];
    endtask

    // Two COUNTER frames back to back. The ring clock is raised to 400 MHz for this step so that
    // the second frame arrives before the handshake of the first can return.
    task automatic refused_while_busy(int node, int first_number, int second_number);
      logic [7:0]  first_frame[7];
      logic [7:0]  second_frame[7];
      logic [31:0] status;
      logic [31:0] value;
      longint      start;
      real         saved   = ring_period;
      int          address = (node == 0) ? 8 : 3;
      int          last    = (node == 0) ? 4 : 8;

      ring_period = 2.5;
      repeat (20) @(negedge ring_clk);
      make_frame(node, address, 2, first_number, first_frame);
      make_frame(node, address, 2, second_number, second_frame);
      ring_returns.delete();
      ring_send(first_frame, start);
      ring_send(second_frame, start);
      repeat (40) @(negedge ring_clk);
      if (ring_returns.size() != 2)
        fail($sformatf("%0d of two command frames to node %0d returned", ring_returns.size(), node));
      else begin
        if (!ring_returns[0].b[2][7] || ring_returns[0].b[2][6])
          fail($sformatf("first command frame to node %0d not taken", node));
        if (ring_returns[1].b[2][7] || !ring_returns[1].b[2][6])
          fail($sformatf("command frame to busy node %0d returned command %h", node, ring_returns[1].b[2]));
      end
      ring_period = saved;
      repeat (4) @(negedge ring_clk);

      wait_not_busy(node, status);
      if (status[1] != (first_number > last))
        fail($sformatf("node %0d STATUS.error is %0d after counter %0d and a refused frame for %0d",
                       node, status[1], first_number, second_number));
      if (first_number <= last) begin
        longint expected = (node == 0) ? top_counter[first_number] : station[node-1].counter[first_number];
        reg_read(node, (node == 0) ? 6 : 4, value);
        if (value[15:0] != expected)
          fail($sformatf("node %0d RDATA is %h after counter %0d and a refused frame", node, value,
                         first_number));
      end
    endtask

    // A CONFIG or CONTROL write and its copy leave STATUS.error and RDATA alone
    task automatic keeps_result(int node);
      logic [31:0] status;
      logic [31:0] result;
      logic [31:0] value;
      int          rdata = (node == 0) ? 6 : 4;

      reg_read(node, 2, status);
      reg_read(node, rdata, result);
      reg_read(node, 1, value);
      reg_write(node, 1, value);
      repeat (20) @(negedge ring_clk);
      reg_read(node, 2, value);
      if (value[1] != status[1])
        fail($sformatf("node %0d STATUS.error changed from %0d by a configuration write", node, status[1]));
      reg_read(node, rdata, value);
      if (value != result)
        fail($sformatf("node %0d RDATA changed from %h to %h by a configuration write", node, result, value));
    endtask

    // Timing tasks take no string or queue by value. The compiled coroutine frees such
    // arguments twice at -O1, which aborts the run.
    task automatic expect_counter(int node, int number, longint expected);
      longint value;
      read_counter(node, number, value);
      if (value != expected)
        fail($sformatf("%s counter of node %0d is %0d, expected %0d",
                       node == 0 ? top_counter_name[number] : station_counter_name[number], node, value, expected));
    endtask

    function automatic int counter_mask(int numbers[$]);
      int mask = 0;
      foreach (numbers[i])
        mask |= 1 << numbers[i];
      return mask;
    endfunction

    task automatic expect_station_counters(int s, int mask);
      for (int number = 0; number < 9; number++)
        if (mask[number])
          expect_counter(s + 1, number, station[s].counter[number]);
    endtask

    task automatic expect_top_counters(int mask);
      for (int number = 0; number < 5; number++)
        if (mask[number])
          expect_counter(0, number, top_counter[number]);
    endtask

    // ========================================================================
    // Template store access
    // ========================================================================

    function automatic logic [31:0] sram_address(int sram_index, int set, int row);
      return {21'd0, 3'(sram_index), 4'(set), 4'(row)};
    endfunction

    // SRAM_WRITE frames go out without waiting for their return. A refused frame restarts the
    // load from its own word, because SRAM_ADDR advances only on a command that was taken.
    // A count below 128 writes the first rows only and leaves the others as they are.
    task automatic load_set(int set, logic [63:0] tpl[64], int count = 128);
      int first = 0;
      int gap   = 5;
      while (first < count) begin
        logic [7:0] bytes[7];
        longint     start[$];
        logic [7:0] sent[$][7];
        int         refused_at = -1;
        reg_write(0, 3, sram_address(first % 8, set, first / 8));
        ring_returns.delete();
        for (int word = first; word < count; word++) begin
          longint at;
          make_frame(0, 4, 2, spc_sram_model::row_word(tpl, word / 8, word % 8), bytes);
          ring_send(bytes, at);
          start.push_back(at);
          sent.push_back(bytes);
          repeat (gap - 1) @(negedge ring_clk);
        end
        for (int i = 0; i < 40 && ring_returns.size() < count - first; i++)
          @(negedge ring_clk);
        if (ring_returns.size() != count - first) begin
          fail($sformatf("template load of set %0d lost frames", set));
          return;
        end
        for (int word = first; word < count; word++) begin
          frame_t back = ring_returns.pop_front();
          check_return(sent[word - first], start[word - first], back);
          if (refused_at < 0 && (!back.b[2][7] || back.b[2][6]))
            refused_at = word;
        end
        if (refused_at < 0)
          break;
        first = refused_at;
        gap++;
      end
      for (int word = 0; word < count; word++)
        sram.write(word % 8, set * 16 + word / 8, spc_sram_model::row_word(tpl, word / 8, word % 8));
      set_cached[set] = 0;
      begin
        logic [31:0] status;
        reg_read(0, 2, status);
        if (status[1])
          fail($sformatf("template load of set %0d ended with STATUS.error", set));
      end
    endtask

    task automatic select_set(int set, bit deselect = 0);
      logic [31:0] status;
      int          target = deselect ? NO_SET : set;
      set_change = '{start_edge: cycle, end_edge: -1, old_set: active_set, new_set: target};
      command(0, 7, {27'd0, deselect, 4'(set)}, status);
      set_change.end_edge = cycle;
      active_set = target;
      if (status[1])
        fail($sformatf("set select %0d ended with STATUS.error", set));
    endtask

    // Offset patterns with random bins, sparse care masks and mirror pairs
    function automatic void random_set(output logic [63:0] tpl[64]);
      for (int t = 0; t < 64; t++) begin
        int offset[4];
        int bin[4];
        int care[4];
        int shape   = t % 8;
        int lat     = $urandom_range(15);
        int quality = $urandom_range(15, 1);
        for (int layer = 0; layer < 4; layer++) begin
          offset[layer] = pattern[shape][layer];
          bin[layer]    = $urandom_range(31);
          care[layer]   = ($urandom_range(3) == 0) ? 5'b10000 : 5'b00000;
        end
        if (t % 16 == 8)
          lat = int'(~tpl[t-8][55:52]) & 15;
        if (t % 29 == 5)
          quality = 0;
        tpl[t] = spc_rules::make_template(offset, bin, care, lat, $urandom_range(15), quality);
      end
    endfunction

    // Drift bins of the near-miss candidates. Both these and their complement hold a bin below 2,
    // so with require4 set only the window of the track's own crossing has all four layers.
    int near_bins[4] = '{1, 30, 22, 11};

    // Rows 0 to 9 hold, at every template position, one template for each pair of cared bits
    // (layer L bit b, layer L + 2 bit b). Each misses the near_bins candidate in the first bit
    // alone and its complement in the second alone, so no template of these rows ever votes.
    // Row 10 holds the votes that are seen: both exact candidates, a match-all mirror and a
    // second bin for the complement only.
    function automatic void near_miss_set(output logic [63:0] tpl[64]);
      int zero[4]       = '{0, 0, 0, 0};
      int full[4]       = '{31, 31, 31, 31};
      int complement[4];

      foreach (complement[layer])
        complement[layer] = 31 - near_bins[layer];

      for (int row = 0; row < 10; row++)
        for (int k = 0; k < 4; k++) begin
          int bin[4]  = near_bins;
          int care[4] = zero;
          int layer   = row / 5;
          int bit_pos = row % 5;
          care[layer]     = 1 << bit_pos;
          care[layer + 2] = 1 << bit_pos;
          bin[layer]     ^= 1 << bit_pos;
          tpl[4 * row + k] = spc_rules::make_template(zero, bin, care, 0, 5, 15);
        end

      tpl[40] = spc_rules::make_template(zero, near_bins, full, 4'b0011, 5, 6);
      tpl[41] = spc_rules::make_template(zero, complement, full, 4'b0011, 5, 6);
      tpl[42] = spc_rules::make_template(zero, zero, zero, 4'b1100, 9, 4);
      tpl[43] = spc_rules::make_template(zero, complement, full, 4'b1000, 11, 4);

      // Other offsets, and empty templates that would match everything
      for (int t = 44; t < 56; t++)
        tpl[t] = spc_rules::make_template(pattern[1 + t % 7], zero, zero, t % 16, t % 16, 1 + t % 15);
      for (int t = 56; t < 64; t++)
        tpl[t] = spc_rules::make_template(zero, zero, zero, t % 16, t % 16, 0);
    endfunction

    // Bins that tie on votes, quality and laterality, so that the lower slope decides. Rows 0
    // to 2 hold six cases, each two templates at row positions j < i whose slopes differ in
    // bit slope_bit alone, the higher slope at j. Equal template keys keep the row order, so
    // each case ties the row entries j and i, and the three rows pair all four positions.
    // Case c matches only a layer-0 bin of 2c. Every other template is empty and of slope 15,
    // which no case uses, so a case's bins appear in no other row and the tie decides the
    // order of best and second.
    function automatic void tie_set(int slope_bit, output logic [63:0] tpl[64]);
      int zero[4]     = '{0, 0, 0, 0};
      int care[4]     = '{31, 0, 0, 0};
      int places[6][2] = '{'{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 3}, '{1, 2}};
      int lower[$];

      for (int slope = 0; slope < 15; slope++)
        if (!slope[slope_bit] && slope != 15 - (1 << slope_bit))
          lower.push_back(slope);

      for (int t = 0; t < 64; t++)
        tpl[t] = spc_rules::make_template(zero, zero, zero, 0, 15, 0);
      for (int c = 0; c < 6; c++) begin
        int bin[4] = '{2 * c, 0, 0, 0};
        int row    = c / 2;
        tpl[4 * row + places[c][0]] = spc_rules::make_template(zero, bin, care, 5, lower[c] | (1 << slope_bit), 9);
        tpl[4 * row + places[c][1]] = spc_rules::make_template(zero, bin, care, 5, lower[c], 9);
      end
    endfunction

    // ========================================================================
    // Run steps
    // ========================================================================

    task automatic wait_edges(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_configured();
      logic [31:0] status;
      for (int node = 0; node < 5; node++) begin
        int poll = 0;
        do begin
          reg_read(node, 2, status);
          poll++;
        end while (!status[3] && poll < 20);
        if (!status[3])
          fail($sformatf("node %0d never reports STATUS.configured", node));
      end
      for (int s = 0; s < 4; s++)
        station[s].configured = 1;
    endtask

    task automatic send_bc0();
      bc0_edge = cycle + 4;
      wait_edges(6);
    endtask

    task automatic set_link_delay(int value);
      reg_write(0, 1, value);
      repeat (20) @(negedge ring_clk);
      link_delay = value;
    endtask

    task automatic set_config(int s, logic [7:0] value);
      reg_write(s + 1, 1, value);
      repeat (20) @(negedge ring_clk);
      station[s].set_config(value);
    endtask

    task automatic set_all_configs(logic [7:0] value);
      for (int s = 0; s < 4; s++)
        reg_write(s + 1, 1, value);
      repeat (20) @(negedge ring_clk);
      for (int s = 0; s < 4; s++)
        station[s].set_config(value);
    endtask

    task automatic wait_drained();
      int guard = 0;
      while ((!hits_idle() || closed.size() > 0 || showing_valid) && guard < 20000) begin
        wait_edges(1);
        guard++;
      end
      if (!hits_idle())
        fail($sformatf("hits still waiting: %0d %0d %0d %0d queued, first due %0d, hit_ready %b",
                       hit_queue[0].size(), hit_queue[1].size(), hit_queue[2].size(), hit_queue[3].size(),
                       hit_queue[0].size() > 0 ? hit_queue[0][0].due : 0,
                       hit_ready));
      wait_edges(80);
    endtask

    // Power-up: both resets together, configuration copy, alignment
    task automatic power_up(int delay = 8, int reset_ns = 500);
      // An asynchronous reset acts on its falling edge in simulation. Both
      // resets start high for four ring cycles, so the reset synchronizers'
      // outputs rise before they fall again.
      rst_n_next = 1; -> pins_changed;
      ring_rst_n_next = 1; -> pins_changed;
      repeat (4) @(negedge ring_clk);
      rst_n_next = 0; -> pins_changed;
      ring_rst_n_next = 0; -> pins_changed;
      #(reset_ns);
      rst_n_next = 1; -> pins_changed;
      #7.1;
      ring_rst_n_next = 1; -> pins_changed;
      repeat (4) @(negedge ring_clk);
      checks_on = 1;
      wait_configured();
      if (delay != 8)
        set_link_delay(delay);
      send_bc0();
    endtask

    // Steady traffic: a track every three crossings in every station
    task automatic traffic(int first_crossing, int crossings, bit [3:0] stations = 4'hF,
                           int spread = 127, int base_range = 192);
      for (int crossing = first_crossing; crossing < first_crossing + crossings; crossing++)
        for (int s = 0; s < 4; s++) begin
          if (!stations[s] || (crossing + s) % 3 != 0)
            continue;
          queue_track(s, crossing, $urandom_range(91, 4), $urandom_range(7), $urandom_range(base_range),
                      spread, ($urandom_range(5) == 0) ? 4'b1011 : 4'hF);
        end
    endtask

    task automatic standard_start(int delay = 8, int set = 3);
      logic [63:0] tpl[64];
      power_up(delay);
      random_set(tpl);
      load_set(set, tpl);
      select_set(set);
    endtask

    task automatic print_latency();
      if (worst_latency >= 0)
        $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // ========================================================================
    // Buffer placement
    // ========================================================================

    // The buffer writes a hit into its lowest free entry, which the rounds below use to put
    // hits into chosen entries. Every station gets the same hits, so each buffer sees the same
    // entries and pairs. A track here is an anchor and two upper layers in one cell, so its
    // candidate needs both proximity bits of the anchor.
    int track_layers[4][3] = '{'{0, 1, 2}, '{0, 1, 3}, '{0, 2, 3}, '{1, 2, 3}};

    // Decisive pairs, [0] higher entry written last, [1] lower entry written last
    bit     pair_tested[2][40][40];
    longint planned_edge[int];
    longint last_hit_edge[int];
    int     placement_tag = 1000;

    // Oldest open window for a hit transferred at edge t
    function automatic int open_crossing(longint t);
      return int'((t - align_edge - 33 - link_delay) / 2) + 1;
    endfunction

    // Stored, and in the window of this crossing
    function automatic bit joins(longint t, int crossing);
      return crossing >= open_crossing(t) && crossing <= open_crossing(t) + 20 &&
             t <= close_edge_of(crossing) - 3;
    endfunction

    function automatic int first_close_after(longint from_edge);
      int crossing = open_crossing(from_edge - 3);
      while (close_edge_of(crossing) < from_edge)
        crossing++;
      return crossing;
    endfunction

    // A hit marked on_time goes into a buffer that has not freed anything since it was
    // empty and holds fewer than 40 hits, so hit_ready must be high at its due edge
    function automatic void place_hit(longint due, int layer, int cell_number, int crossing, int fine,
                                      bit on_time = 1);
      placement_tag++;
      for (int s = 0; s < 4; s++) begin
        if (on_time)
          planned_edge[placement_tag * 4 + s] = due;
        queue_hit(s, due, spc_rules::hit_word(layer, cell_number, crossing % ORBIT, fine),
                  placement_tag * 4 + s);
      end
    endfunction

    function automatic void check_placed();
      foreach (planned_edge[tag])
        if (!tag_edge.exists(tag) || tag_edge[tag] != planned_edge[tag])
          fail($sformatf("hit due at edge %0d not taken then, hit_ready low with room in the buffer",
                         planned_edge[tag]));
      planned_edge.delete();
    endfunction

    // Filler cells near no anchor
    function automatic void far_cells(int anchors[$], ref int cells[$]);
      cells.delete();
      for (int c = 0; c < 96; c++) begin
        bit near = 0;
        foreach (anchors[i])
          if (c >= anchors[i] - 4 && c <= anchors[i] + 3)
            near = 1;
        if (!near)
          cells.push_back(c);
      end
    endfunction

    function automatic void place_filler(longint due, int crossing, int cells[$], bit on_time = 1);
      place_hit(due, $urandom_range(3, 2), cells[$urandom_range(cells.size() - 1)], crossing,
                $urandom_range(31), on_time);
    endfunction

    task automatic wait_until(longint until_edge);
      while (cycle < until_edge)
        wait_edges(1);
    endtask

    // Partners of an anchor, untested pairs first
    function automatic int pick_partners(int anchor, int direction, int crossing, longint start,
                                         int low, int high, int owner[40], output int pick[2]);
      int order[$];
      int score[2] = '{-1, -1};
      pick = '{-1, -1};
      for (int p = low; p <= high; p++)
        order.push_back(p);
      order.shuffle();
      foreach (order[n]) begin
        int x = order[n];
        int s;
        if (x == anchor || owner[x] >= 0 || !joins(start + x, crossing))
          continue;
        s = !pair_tested[direction][(x > anchor) ? x : anchor][(x > anchor) ? anchor : x];
        if (s > score[0]) begin
          pick[1]  = pick[0];
          score[1] = score[0];
          pick[0]  = x;
          score[0] = s;
        end else if (s > score[1]) begin
          pick[1]  = x;
          score[1] = s;
        end
      end
      return (pick[1] < 0) ? -1 : score[0] + score[1];
    endfunction

    // -------------------------------------------------------------- ascending
    // All hits go out back to back into an empty buffer, so the higher entry of each pair is
    // written last. Track i lies 9 cells above track i - 1 and in crossing fill + i, whose
    // window holds no lower track, so that window's candidate is track i.
    task automatic ascending_round(int tracks);
      longint start = cycle + 4;
      int     fill  = first_close_after(start + 41);
      int     base  = $urandom_range(92 - 9 * (tracks - 1), 4);
      int     owner[40];
      int     kind[16];
      int     anchors[$];
      int     cells[$];

      if (fill > open_crossing(start) + 20) begin
        fail("ascending round: filler crossing out of reach");
        return;
      end
      foreach (owner[p])
        owner[p] = -1;

      for (int i = 0; i < tracks; i++) begin
        int best_score = -1;
        int best[3];
        int order[$];
        for (int p = 0; p < 40; p++)
          order.push_back(p);
        order.shuffle();
        foreach (order[n]) begin
          int a = order[n];
          int pick[2];
          int score;
          if (owner[a] >= 0 || !joins(start + a, fill + i))
            continue;
          score = pick_partners(a, 0, fill + i, start, 0, 39, owner, pick);
          if (score > best_score) begin
            best_score = score;
            best       = '{a, pick[0], pick[1]};
          end
        end
        if (best_score < 0) begin
          fail($sformatf("ascending round: no room for track %0d", i));
          return;
        end
        // A layer 1 anchor would lose to any later layer 0 anchor, so only the last may have one
        kind[i] = $urandom_range((i == tracks - 1) ? 3 : 2);
        for (int role = 0; role < 3; role++)
          owner[best[role]] = 3 * i + role;
        for (int role = 1; role < 3; role++)
          pair_tested[0][(best[role] > best[0]) ? best[role] : best[0]]
                        [(best[role] > best[0]) ? best[0] : best[role]] = 1;
        anchors.push_back(base + 9 * i);
      end

      far_cells(anchors, cells);
      for (int p = 0; p < 40; p++) begin
        int i = owner[p] / 3;
        if (owner[p] < 0)
          place_filler(start + p, fill, cells);
        else
          place_hit(start + p, track_layers[kind[i]][owner[p] % 3], anchors[i], fill + i, $urandom_range(31));
      end
      wait_until(close_edge_of(fill + tracks - 1) + 6);
      check_placed();
    endtask

    // ----------------------------------------------------------------- refill
    // Partners go into entries above their anchors and early fillers into the rest. Once the
    // early window closes, anchors and new fillers take the freed entries in rising order,
    // so the lower entry of each pair is written last.
    task automatic refill_round(int tracks, int size);
      longint start        = cycle + 4;
      int     early        = first_close_after(start + size + 1);
      longint refill;
      int     base         = $urandom_range(92 - 9 * (tracks - 1), 4);
      int     owner[40];
      int     kind[16];
      int     crossing[16];
      int     anchors[$];
      int     cells[$];
      int     last_anchor  = -1;
      int     hold;
      int     written      = 0;

      if (early < open_crossing(start + size - 1))
        early = open_crossing(start + size - 1);
      if (early > open_crossing(start) + 20) begin
        fail("refill round: early crossing out of reach");
        return;
      end
      // A full buffer holds hit_ready low until the freed entries are counted
      refill = close_edge_of(early) + 1 + ((size > 36) ? 4 : 0);
      foreach (owner[p])
        owner[p] = -1;

      for (int i = 0; i < tracks; i++) begin
        int best_score = -1;
        int best[3];
        int best_crossing;
        for (int a = last_anchor + 1; a < size; a++) begin
          int pick[2];
          int score;
          int below = 0;
          int at;
          if (owner[a] >= 0)
            continue;
          for (int p = 0; p < a; p++)
            below += (owner[p] < 0 || owner[p] % 3 == 0);
          at = (i == 0) ? early + 1 : crossing[i-1] + 1;
          while (close_edge_of(at) - 3 < refill + below + 1)
            at++;
          score = pick_partners(a, 1, at, start, a + 1, size - 1, owner, pick);
          if (score > best_score) begin
            best_score    = score;
            best          = '{a, pick[0], pick[1]};
            best_crossing = at;
          end
        end
        if (best_score < 0)
          break;
        kind[i]     = $urandom_range((i == tracks - 1) ? 3 : 2);
        crossing[i] = best_crossing;
        last_anchor = best[0];
        for (int role = 0; role < 3; role++)
          owner[best[role]] = 3 * i + role;
        for (int role = 1; role < 3; role++)
          pair_tested[1][best[role]][best[0]] = 1;
        anchors.push_back(base + 9 * anchors.size());
      end
      if (anchors.size() == 0) begin
        fail("refill round: no track placed");
        return;
      end

      // Partners and early fillers
      far_cells(anchors, cells);
      for (int p = 0; p < size; p++) begin
        int i = owner[p] / 3;
        if (owner[p] < 0 || owner[p] % 3 == 0)
          place_filler(start + p, early, cells);
        else
          place_hit(start + p, track_layers[kind[i]][owner[p] % 3], anchors[i], crossing[i], $urandom_range(31));
      end

      // Anchors and new fillers
      for (int p = 0; p <= last_anchor; p++)
        written += (owner[p] < 0 || owner[p] % 3 == 0);
      hold = first_close_after(refill + written + 2);
      written = 0;
      for (int p = 0; p <= last_anchor; p++) begin
        int     i   = owner[p] / 3;
        longint due = close_edge_of(early) + 1 + written;
        if (owner[p] >= 0 && owner[p] % 3 != 0)
          continue;
        if (owner[p] < 0)
          place_filler(due, hold, cells, 0);
        else
          place_hit(due, track_layers[kind[i]][0], anchors[i], crossing[i], $urandom_range(31), 0);
        written++;
      end
      wait_until(close_edge_of(crossing[anchors.size() - 1] > hold ? crossing[anchors.size() - 1] : hold) + 6);
      check_placed();
    endtask

    // ------------------------------------------------------------------ entry
    // Entry k takes an anchor, followed by its upper layer, a duplicate of each, and a second
    // upper layer. The earlier duplicate comes first in one pair and second in the other,
    // and the fine times differ in bits 3 and 4. A probe sent at the close edge must not
    // land in these entries before the builder has taken their fields.
    task automatic entry_round(int k, int pass);
      longint start   = cycle + 4;
      int     role[40];
      int     fine[5];
      int     layer[5];
      // Anchor cells in all six groups of 16
      int     group   = (k + 4 * pass) % 6;
      int     anchor  = 16 * group + (7 * k + 5 * pass) % 12 + 2;
      int     anchors[$];
      int     cells[$];
      int     size    = 0;
      int     crossing;

      foreach (role[p])
        role[p] = -1;
      if (k <= 34) begin
        for (int r = 0; r < 5; r++)
          role[k + r] = r;
      end else begin
        int places[$];
        for (int p = k + 1; p <= 38; p++)
          places.push_back(p);
        for (int p = k - 1; p >= 0; p--)
          places.push_back(p);
        role[k]         = 0;
        role[places[0]] = 1;
        role[places[1]] = 4;
      end
      foreach (role[p])
        if (role[p] >= 0)
          size = p + 1;
      layer = '{0, 1, 0, 1, 2 + k % 2};
      if (pass == 0)
        fine = '{3, 26, 10, 7, $urandom_range(31)};
      else
        fine = '{24, 4, 17, 13, $urandom_range(31)};

      crossing = first_close_after(start + size + 2);
      if (crossing < open_crossing(start + size - 1))
        crossing = open_crossing(start + size - 1);
      if (crossing > open_crossing(start) + 20) begin
        fail("entry round: crossing out of reach");
        return;
      end
      anchors.push_back(anchor);
      far_cells(anchors, cells);
      for (int p = 0; p < size; p++)
        if (role[p] < 0)
          place_filler(start + p, crossing, cells);
        else
          place_hit(start + p, layer[role[p]], anchor, crossing, fine[role[p]]);
      place_hit(close_edge_of(crossing), 3, cells[$urandom_range(cells.size() - 1)], crossing + 2,
                $urandom_range(31));
      wait_until(close_edge_of(crossing + 2) + 6);
      check_placed();
    endtask

    task automatic entry_sweep();
      wait_drained();
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < 39; k++)
          entry_round(k, pass);
    endtask

    // --------------------------------------------------------------- capacity
    // Forty hits back to back fill the buffer. The fortieth completes track A at the last
    // edge of its window. The forty-first completes track B and must wait for that close.
    task automatic capacity_check();
      int     anchors[$];
      int     cells[$];
      int     full;
      int     later;
      longint start;

      wait_drained();
      full  = open_crossing(cycle + 8) + 20;
      start = close_edge_of(full) - 42;
      later = full + 5;
      anchors = '{20 + $urandom_range(9), 60 + $urandom_range(9)};
      far_cells(anchors, cells);
      for (int p = 0; p < 40; p++) begin
        case (p)
          0, 1, 39 : place_hit(start + p, (p == 39) ? 2 : p, anchors[0], full, $urandom_range(31));
          30, 31   : place_hit(start + p, p - 30, anchors[1], later, $urandom_range(31));
          default  : place_filler(start + p, full, cells);
        endcase
      end
      place_hit(start + 40, 2, anchors[1], later, $urandom_range(31), 0);
      wait_until(close_edge_of(later) + 6);
      check_placed();
      if (!joins(start + 39, full) || joins(start + 40, full))
        fail("capacity check: fortieth hit not at the last edge of its window");
      for (int s = 0; s < 4; s++)
        if (!tag_edge.exists(placement_tag * 4 + s) || tag_edge[placement_tag * 4 + s] < close_edge_of(full))
          fail($sformatf("hit taken into the full buffer of station %0d", s));
    endtask

    function automatic int untested(int direction, output int top);
      int count = 0;
      top = 0;
      for (int high = 1; high < 40; high++)
        for (int low = 0; low < high; low++)
          if (!pair_tested[direction][high][low]) begin
            count++;
            top = high;
          end
      return count;
    endfunction

    // Both write orders of every pair, within a round limit
    task automatic pair_sweep();
      int top;
      int rounds = 0;
      wait_drained();
      while (untested(0, top) > 0 && rounds < 80) begin
        ascending_round(9);
        rounds++;
      end
      note($sformatf("ascending rounds %0d, pairs untested %0d", rounds, untested(0, top)));
      rounds = 0;
      while (untested(1, top) > 0 && rounds < 80) begin
        int pairs[$];
        int high;
        for (int h = 1; h < 40; h++)
          for (int l = 0; l < h; l++)
            if (!pair_tested[1][h][l])
              pairs.push_back(h);
        high = pairs[$urandom_range(pairs.size() - 1)];
        refill_round(9, (high < 12) ? 12 : high + 1);
        rounds++;
      end
      note($sformatf("refill rounds %0d, pairs untested %0d", rounds, untested(1, top)));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // ---------------------------------------------------------------- workload
    task automatic run_workload();
      longint count_before[4];
      longint count_after[4];
      real    lowest = 1.0e9;
      int     first;

      standard_start();
      for (int s = 0; s < 4; s++)
        read_counter(s + 1, CNT_CANDIDATES, count_before[s]);
      foreach (first_candidate[s]) begin
        first_candidate[s]           = -1;
      end

      first = current_crossing() + 4;
      traffic(first, 100);
      wait_drained();

      for (int s = 0; s < 4; s++) begin
        real per_crossing;
        int  span = last_candidate[s] - first_candidate[s] + 1;
        read_counter(s + 1, CNT_CANDIDATES, count_after[s]);
        if (first_candidate[s] < 0 || span < 64) begin
          fail($sformatf("station %0d had candidates in only %0d crossings", s, span));
          continue;
        end
        per_crossing = real'(count_after[s] - count_before[s]) / real'(span);
        note($sformatf("station %0d: %0d candidates over %0d crossings", s, count_after[s] - count_before[s], span));
        if (per_crossing < lowest)
          lowest = per_crossing;
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LOST, CNT_SEGMENTS, CNT_LATE}));
      end
      expect_top_counters(counter_mask('{TOP_SEGMENTS, TOP_MIRROR, TOP_OVERFLOW, TOP_REALIGN}));
      $display("FIGURE candidates_per_bx %0.3f", lowest);
      note($sformatf("ranked segments sent %0d", ranked_total));
    endtask

    // ----------------------------------------------------------------- latency
    task automatic run_latency();
      logic [63:0] tpl[64];
      int          crossing;
      int          checked = 0;

      power_up(0);
      for (int s = 0; s < 4; s++)
        set_config(s, 8'h07);
      random_set(tpl);
      for (int t = 0; t < 4; t++) begin
        int offset[4] = '{0, 0, 0, 0};
        int zero[4]   = '{0, 0, 0, 0};
        tpl[t] = spc_rules::make_template(offset, zero, zero, t, 2 + t, 5 + t);
      end
      load_set(5, tpl);
      select_set(5);

      // Isolated tracks whose layer-3 hit arrives in the last cycle of the window
      crossing = current_crossing() + 4;
      for (int round = 0; round < 4; round++) begin
        for (int s = 0; s < 4; s++) begin
          int cell_number = 10 + 20 * s + round;
          queue_track_hit(s, 0, cell_number, crossing, $urandom_range(100));
          queue_track_hit(s, 1, cell_number, crossing, $urandom_range(200, 100));
          queue_track_hit(s, 2, cell_number, crossing, $urandom_range(300, 200));
          queue_track_hit(s, 3, cell_number, crossing, $urandom_range(511, 496), 100 + 4 * round + s);
        end
        crossing += 24;
      end
      wait_drained();

      crossing -= 4 * 24;
      for (int round = 0; round < 4; round++, crossing += 24)
        for (int s = 0; s < 4; s++) begin
          int tag = 100 + 4 * round + s;
          if (!tag_edge.exists(tag))
            fail($sformatf("last hit of crossing %0d never transferred", crossing));
          else if (tag_edge[tag] != close_edge_of(crossing) - 3)
            fail($sformatf("last hit of crossing %0d transferred at edge %0d, wanted %0d", crossing,
                           tag_edge[tag], close_edge_of(crossing) - 3));
          else
            checked++;
        end
      // Last layer from six edges before the close to one before. It joins the window up to
      // the third edge and is late after that. Tracks are 17 crossings apart, one per window.
      crossing = current_crossing() + 4;
      for (int lead = 6; lead >= 1; lead--, crossing += 17)
        for (int s = 0; s < 4; s++) begin
          int cell_number = 10 + 20 * s + lead;
          queue_track_hit(s, 0, cell_number, crossing, $urandom_range(31));
          queue_track_hit(s, 1, cell_number, crossing, $urandom_range(31));
          queue_track_hit(s, 2, cell_number, crossing, $urandom_range(31));
          queue_hit(s, close_edge_of(crossing) - lead,
                    spc_rules::hit_word(3, cell_number, crossing % ORBIT, $urandom_range(31)), 200 + 4 * lead + s);
        end
      wait_drained();
      crossing -= 6 * 17;
      for (int lead = 6; lead >= 1; lead--, crossing += 17)
        for (int s = 0; s < 4; s++) begin
          int tag = 200 + 4 * lead + s;
          if (!tag_edge.exists(tag) || tag_edge[tag] != close_edge_of(crossing) - lead)
            fail($sformatf("hit %0d edges before the close of crossing %0d not transferred on time", lead,
                           crossing));
        end
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_OUT_OF_RANGE, CNT_CANDIDATES,
                                                  CNT_SEGMENTS}));

      if (worst_latency != LATENCY)
        fail($sformatf("latency %0d cycles, the manual gives %0d", worst_latency, LATENCY));
      note($sformatf("%0d last-cycle hits placed", checked));

      // Three-layer anchors with require4 set, their last hit written into every entry, then
      // disabled stations, which discard every hit and build no candidate
      for (int entry = 0; entry < 39; entry++)
        last_entry_round(entry, 0);
      last_entry_round(0, 1);
      last_entry_round(38, 1);
      foreach (last_hit_edge[tag])
        if (!tag_edge.exists(tag) || tag_edge[tag] != last_hit_edge[tag])
          fail($sformatf("last hit of a window not transferred at edge %0d", last_hit_edge[tag]));
      set_all_configs(8'h06);
      traffic(current_crossing() + 4, 24);
      wait_drained();
      for (int s = 0; s < 4; s++) begin
        if (station[s].counter[CNT_DISCARDED] == 0)
          fail($sformatf("model: no hit of station %0d discarded while disabled", s));
        expect_station_counters(s, counter_mask('{CNT_DISCARDED, CNT_CANDIDATES}));
      end
      set_all_configs(8'h07);
      traffic(current_crossing() + 4, 16);
      wait_drained();
    endtask

    // Windows N and N + 1 each hold two layer-0 anchors, each with one more layer, that share
    // the window's last hit (layer 3 in one window, layer 1 in the other), so neither anchor
    // has four layers. The last hit of N arrives at the last edge of its window, which loads
    // its layer bits in the write cycle, and goes into the given entry, and that of N + 1 into
    // the next. Far layer-3 hits fill the entries below. Below entry 8, two hits of an early
    // crossing hold both entries until their window closes, so the anchors go above them.
    task automatic last_entry_round(int entry, bit swap);
      int     partner_low[2]  = '{2, 3};
      int     partner_high[2] = '{1, 2};
      int     last_layer[2]   = '{3, 1};
      bit     hold            = entry < 8;
      int     fillers         = hold ? entry : entry - 8;
      int     count           = hold ? entry + 10 : entry;
      longint start           = cycle + 2;
      int     early;
      int     crossing;
      logic [31:0] words[$];

      // One edge later moves the closes, which keeps the highest entries in reach
      if (first_close_after(start + count + 3) > open_crossing(start) + 19)
        start++;
      early    = open_crossing(start + fillers + 4) + 1;
      crossing = first_close_after(start + count + 3);
      if (hold && crossing < early + 5)
        crossing = early + 5;
      if (crossing > open_crossing(start) + 19) begin
        fail("last-entry round: crossing out of reach");
        return;
      end
      for (int i = 0; i < fillers; i++)
        words.push_back(spc_rules::hit_word(3, i, (crossing + 1) % ORBIT, i));
      if (hold)
        for (int i = 0; i < 2; i++)
          words.push_back(spc_rules::hit_word(3, 90 + i, early % ORBIT, 7));
      for (int w = 0; w < 2; w++) begin
        int kind   = w ^ swap;
        int anchor = 50 + 20 * w;
        int bx     = (crossing + w) % ORBIT;
        words.push_back(spc_rules::hit_word(0, anchor, bx, $urandom_range(31)));
        words.push_back(spc_rules::hit_word(partner_low[kind], anchor - 3, bx, $urandom_range(31)));
        words.push_back(spc_rules::hit_word(0, anchor + 4, bx, $urandom_range(31)));
        words.push_back(spc_rules::hit_word(partner_high[kind], anchor + 5, bx, $urandom_range(31)));
      end

      for (int s = 0; s < 4; s++) begin
        foreach (words[i])
          queue_hit(s, start + i, words[i]);
        for (int w = 0; w < 2; w++) begin
          int     tag = 400 + 400 * swap + 8 * entry + 4 * w + s;
          longint due = close_edge_of(crossing + w) - 3;
          queue_hit(s, due, spc_rules::hit_word(last_layer[w ^ swap], 52 + 20 * w, (crossing + w) % ORBIT,
                                                $urandom_range(31)), tag);
          last_hit_edge[tag] = due;
        end
      end
      wait_until(close_edge_of(crossing + 1) + 4);
    endtask

    // -------------------------------------------------------------------- wrap
    // The link delay is odd, so every close falls on an even edge after bc0. A bc0 one edge
    // ahead of the first orbit then leaves the last close of the old count (crossing 3,541)
    // on the edge before it and the first of the new one (3,543) two edges after it. No close
    // is due in between, so crossing 3,542 is skipped and every station flushes its buffer.
    task automatic run_wrap();
      longint orbit_edge;
      longint wrap_edge;
      longint late_before[3];
      longint range_before[3];
      int     wrap_bx[3]     = '{0, 1, 3563};
      int     wrap_offset[3] = '{0, 2, -2};
      int     first;

      standard_start(9);

      // Early bc0, with traffic from 36 crossings before it to 40 after
      orbit_edge = align_edge + 2 * ORBIT;
      wait_until(orbit_edge - 80);
      bc0_edge = orbit_edge - 1;
      first    = current_crossing() + 4;
      traffic(first, ORBIT + 40 - first);
      foreach (stalls[s])
        stalls[s] = 0;
      wait_drained();
      if (top_counter[TOP_REALIGN] != 1)
        fail($sformatf("model: %0d realigns for a bc0 one edge early", top_counter[TOP_REALIGN]));
      for (int s = 0; s < 4; s++) begin
        if (station[s].counter[CNT_DISCARDED] == 0)
          fail($sformatf("model: station %0d flushed nothing at the realignment", s));
        if (stalls[s] != 0)
          fail($sformatf("hit%0d_ready low for %0d cycles", s, stalls[s]));
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_OUT_OF_RANGE, CNT_DISCARDED,
                                                  CNT_CANDIDATES, CNT_LOST, CNT_SEGMENTS}));
      end
      expect_top_counters(counter_mask('{TOP_REALIGN, TOP_SEGMENTS, TOP_MIRROR, TOP_OVERFLOW}));

      // Run up to crossing 3,530 of the new orbit
      while (current_crossing() < 3530)
        wait_edges(16);
      bc0_edge = align_edge + 2 * ORBIT;
      first = current_crossing() + 4;
      traffic(first, 3564 + 40 - first);

      // Late and wrapped hits across the boundary
      for (int s = 0; s < 4; s++) begin
        queue_track_hit(s, 2, 50, 3560, 500);
        queue_track_hit(s, 0, 60, 3563, 20);
        queue_hit(s, arrival(3570, 0), spc_rules::hit_word(1, 70, 3545, 0));
      end

      // Late hits at the wrap, each with d = 3,563: bx 0 at the close of crossing 3,563, bx 1
      // two edges after it and bx 3,563 two edges before, in stations 0, 1 and 2. The counts
      // from here also hold the late hit of bx 3,545 above.
      wrap_edge = close_edge_of(3563);
      for (int s = 0; s < 3; s++) begin
        late_before[s]  = station[s].counter[CNT_LATE];
        range_before[s] = station[s].counter[CNT_OUT_OF_RANGE];
        queue_exact_hit(s, wrap_edge + wrap_offset[s], spc_rules::hit_word(3, 90, wrap_bx[s], 9), 920 + s);
      end
      wait_drained();
      for (int s = 0; s < 3; s++) begin
        longint late_now;
        longint range_now;
        if (!tag_edge.exists(920 + s) || tag_edge[920 + s] != wrap_edge + wrap_offset[s])
          fail($sformatf("hit of bx %0d in station %0d not transferred at edge %0d", wrap_bx[s], s,
                         wrap_edge + wrap_offset[s]));
        read_counter(s + 1, CNT_LATE, late_now);
        read_counter(s + 1, CNT_OUT_OF_RANGE, range_now);
        if (late_now != station[s].counter[CNT_LATE] || range_now != station[s].counter[CNT_OUT_OF_RANGE])
          fail($sformatf("station %0d, bx %0d at W_3563 + %0d: late +%0d out_of_range +%0d, expected +%0d +%0d",
                         s, wrap_bx[s], wrap_offset[s], late_now - late_before[s], range_now - range_before[s],
                         station[s].counter[CNT_LATE] - late_before[s],
                         station[s].counter[CNT_OUT_OF_RANGE] - range_before[s]));
      end
      if (top_counter[TOP_REALIGN] != 1)
        fail("bc0 one orbit after the realignment was counted as a realign");
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_CANDIDATES,
                                                  CNT_SEGMENTS, CNT_OUT_OF_RANGE}));
      expect_top_counters(counter_mask('{TOP_REALIGN, TOP_SEGMENTS}));

      late_bc0_orbit();
    endtask

    // A bc0 one edge after the orbit, on the same odd link delay. rst_n alone comes first and
    // gives a fresh alignment, because one edge late after the early bc0 would fall a whole
    // number of orbits after the first one. The close of crossing 3,542 stays on the edge before
    // bc0 and that of 3,543 comes two edges after it, so the crossing sequence holds: nothing is
    // flushed, and the windows after bc0 build their candidates from hits stored on both sides.
    task automatic late_bc0_orbit();
      longint late_edge;
      int     first;

      // rst_n alone and a new first bc0
      #3.1;
      rst_n_next = 0; -> pins_changed;
      #(500);
      @(posedge clk);
      #2.0;
      rst_n_next = 1; -> pins_changed;
      wait_configured();
      select_set(3);
      send_bc0();

      // Late bc0, with traffic in stations 0 and 1 from 36 crossings before it to 40 after
      wait_until(align_edge + 2 * ORBIT - 80);
      late_edge = align_edge + 2 * ORBIT + 1;
      bc0_edge  = late_edge;
      first     = current_crossing() + 4;
      traffic(first, ORBIT + 40 - first, 4'b0011);

      // Tracks in stations 2 and 3, anchored on layer 0 in cells far apart: crossing 3,542 in
      // cell 10, 3,543 in cell 25 with its layer-3 hit on the last edge that joins the late
      // close, 3,546 in cell 40 with two layers after bc0, and 3,550 in cell 55 stored wholly
      // before it. A layer-3 hit of 3,543 on the bc0 edge is late.
      for (int s = 2; s < 4; s++) begin
        for (int layer = 0; layer < 4; layer++) begin
          queue_hit(s, late_edge - 24 + layer, spc_rules::hit_word(layer, 10, 3542, $urandom_range(31)));
          queue_hit(s, late_edge - 16 + layer, spc_rules::hit_word(layer, 55, 3550 + layer, $urandom_range(31)));
          queue_hit(s, late_edge + ((layer < 2) ? layer - 10 : layer + 1),
                    spc_rules::hit_word(layer, 40, 3546 + layer, $urandom_range(31)));
        end
        for (int layer = 0; layer < 3; layer++)
          queue_hit(s, late_edge - 20 + layer, spc_rules::hit_word(layer, 25, 3543, $urandom_range(31)));
        queue_hit(s, late_edge - 1, spc_rules::hit_word(3, 25, 3543, $urandom_range(31)), 900 + s);
        queue_hit(s, late_edge, spc_rules::hit_word(3, 26, 3543, $urandom_range(31)), 910 + s);
      end
      foreach (stalls[s])
        stalls[s] = 0;
      wait_drained();

      if (top_counter[TOP_REALIGN] != 1)
        fail($sformatf("model: %0d realigns for a bc0 one edge late", top_counter[TOP_REALIGN]));
      for (int s = 0; s < 4; s++) begin
        if (station[s].counter[CNT_DISCARDED] != 0)
          fail($sformatf("model: station %0d flushed %0d hits at a bc0 one edge late", s,
                         station[s].counter[CNT_DISCARDED]));
        if (stalls[s] != 0)
          fail($sformatf("hit%0d_ready low for %0d cycles", s, stalls[s]));
      end

      // A candidate in each window from 3,533 to 3,551, and one late hit
      for (int s = 2; s < 4; s++) begin
        if (!tag_edge.exists(900 + s) || tag_edge[900 + s] != late_edge - 1)
          fail($sformatf("last hit of crossing 3543 in station %0d not transferred on the edge before bc0", s));
        if (!tag_edge.exists(910 + s) || tag_edge[910 + s] != late_edge)
          fail($sformatf("late hit of crossing 3543 in station %0d not transferred on the bc0 edge", s));
        if (station[s].counter[CNT_LATE] != 1)
          fail($sformatf("model: station %0d counted %0d late hits at a bc0 one edge late, wanted 1", s,
                         station[s].counter[CNT_LATE]));
        if (station[s].counter[CNT_CANDIDATES] != 19)
          fail($sformatf("model: station %0d built %0d candidates around a bc0 one edge late, wanted 19", s,
                         station[s].counter[CNT_CANDIDATES]));
      end

      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_OUT_OF_RANGE, CNT_DISCARDED,
                                                  CNT_CANDIDATES, CNT_LOST, CNT_SEGMENTS}));
      expect_top_counters(counter_mask('{TOP_REALIGN, TOP_SEGMENTS, TOP_MIRROR, TOP_OVERFLOW}));
    endtask

    // -------------------------------------------------------------------- bins
    task automatic run_bins();
      logic [63:0] tpl[64];
      int          crossing;

      power_up(63);
      for (int s = 0; s < 4; s++)
        set_config(s, 8'h07);
      random_set(tpl);
      for (int t = 0; t < 8; t++) begin
        int offset[4] = '{0, 0, 0, 0};
        int bin[4]    = '{0, 8, 16, 31};
        int care[4]   = '{31, 0, 0, 31};
        if (t >= 4)
          bin = '{1, 8, 16, 30};
        tpl[t] = spc_rules::make_template(offset, bin, care, t, t, 15 - t);
      end
      load_set(2, tpl);
      select_set(2);

      crossing = current_crossing() + 4;
      for (int round = 0; round < 6; round++, crossing += 20)
        for (int s = 0; s < 4; s++) begin
          int cell_number = 30 + 10 * s;
          queue_track_hit(s, 0, cell_number, crossing, $urandom_range(15));
          queue_track_hit(s, 1, cell_number, crossing, $urandom_range(300, 100));
          queue_track_hit(s, 2, cell_number, crossing, $urandom_range(400, 200));
          queue_track_hit(s, 3, cell_number, crossing, $urandom_range(511, 496));
        end
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES, CNT_SEGMENTS}));
      if (ranked_total < 24)
        fail($sformatf("only %0d segments in the bin run", ranked_total));

      // Near-miss templates and mirror pairs. Candidates of the bins in near_bins and of their
      // complement visit every slot, and each station runs its own second-segment setting.
      // Successive tracks are five cells apart so that no window mixes two of them.
      near_miss_set(tpl);
      load_set(9, tpl);
      select_set(9);
      set_config(0, 8'h07);
      set_config(1, 8'h57);
      set_config(2, 8'h07);
      set_config(3, 8'h03);
      crossing = current_crossing() + 4;
      for (int round = 0; round < 16; round++, crossing += 20)
        for (int s = 0; s < 4; s++)
          for (int layer = 0; layer < 4; layer++) begin
            int bin = (round < 8) ? near_bins[layer] : 31 - near_bins[layer];
            queue_track_hit(s, layer, 20 + 10 * s + 5 * (round % 2), crossing, 16 * bin + $urandom_range(15));
          end
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES, CNT_SEGMENTS}));
      expect_top_counters(counter_mask('{TOP_SEGMENTS, TOP_MIRROR, TOP_OVERFLOW}));
      if (top_counter[TOP_MIRROR] < 16)
        fail($sformatf("only %0d mirrors in the bin run", top_counter[TOP_MIRROR]));

      // Slope ties in every slot, for each slope bit and each pair of row positions. Set 10 is
      // loaded whole once, and then deselected while rows 0 to 2 are rewritten.
      set_all_configs(8'h07);
      for (int slope_bit = 0; slope_bit < 4; slope_bit++) begin
        tie_set(slope_bit, tpl);
        if (slope_bit > 0)
          select_set(0, 1);
        load_set(10, tpl, (slope_bit == 0) ? 128 : 24);
        select_set(10);
        tie_tracks();
      end
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_CANDIDATES, CNT_LOST, CNT_SEGMENTS}));
      expect_top_counters(counter_mask('{TOP_SEGMENTS, TOP_MIRROR, TOP_OVERFLOW}));
    endtask

    // Each track gives a candidate in 15 windows: layers 0 to 2 lie in crossing C and layer 3
    // in C + 1, and require4 is set. The window of crossing C - k sees layer 0 in bin 2k, so
    // the tie_set cases run in successive slots. Fifteen candidates a track move every case
    // one slot back, and eight tracks take it through all eight slots. Stations 0 and 1 share
    // their crossings and 2 and 3 follow 17 crossings later, so that all four segments of a
    // crossing reach the outputs.
    task automatic tie_tracks();
      int crossing = current_crossing() + 4;
      for (int round = 0; round < 8; round++, crossing += 34)
        for (int s = 0; s < 4; s++) begin
          int bx          = crossing + 17 * (s / 2);
          int cell_number = 10 + 9 * round + 3 * s;
          for (int layer = 0; layer < 3; layer++)
            queue_hit(s, arrival(bx, 0), spc_rules::hit_word(layer, cell_number, bx % ORBIT,
                                                             (layer == 0) ? $urandom_range(15) : $urandom_range(31)));
          queue_hit(s, arrival(bx + 1, 0), spc_rules::hit_word(3, cell_number, (bx + 1) % ORBIT, $urandom_range(31)));
        end
      wait_drained();
    endtask

    // ------------------------------------------------------------------- burst
    task automatic run_burst();
      int first;
      standard_start();
      first = current_crossing() + 4;

      // Every station gets two on-time hits in every crossing. Stations 1 to 3 take random layers
      // and cells spread over ten, so that stored pairs are both near and far, offsets reach -4
      // and upper layers often arrive first.
      for (int crossing = first; crossing < first + 250; crossing++)
        for (int s = 0; s < 4; s++) begin
          int center = 20 + (crossing / 16 + 13 * s) % 60;
          for (int half = 0; half < 2; half++) begin
            int layer       = (s == 0) ? (2 * crossing + half) % 4 : $urandom_range(3);
            int cell_number = center + $urandom_range((s == 0) ? 3 : 9);
            queue_hit(s, arrival(crossing, 16 * half),
                      spc_rules::hit_word(layer, cell_number, crossing % ORBIT, 16 * half + $urandom_range(15)));
          end
        end
      wait_drained();
      for (int s = 0; s < 4; s++) begin
        if (stalls[s] != 0)
          fail($sformatf("hit%0d_ready low for %0d cycles in the burst", s, stalls[s]));
        note($sformatf("station %0d took %0d hits", s, transfers[s]));
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_CANDIDATES, CNT_LOST,
                                                  CNT_SEGMENTS}));
      end
      expect_top_counters(counter_mask('{TOP_SEGMENTS, TOP_MIRROR, TOP_OVERFLOW}));
    endtask

    // ------------------------------------------------------------------ secded
    task automatic run_secded();
      int crossing;
      standard_start();
      crossing = current_crossing() + 4;

      // One flipped bit per track hit, then two flipped bits
      for (int position = 0; position < 40; position++) begin
        int s           = position % 4;
        int cell_number = $urandom_range(80, 8);
        int layer_error = $urandom_range(3);
        for (int layer = 0; layer < 4; layer++) begin
          int drift = $urandom_range(300) + 40 * layer;
          int bx    = crossing + (drift >> 5);
          logic [31:0] word = spc_rules::hit_word(layer, cell_number + pattern[1][layer], bx % ORBIT, drift & 31);
          if (layer == layer_error) begin
            if (position < 32)
              word[position] = ~word[position];
            else
              word ^= (32'h1 << (position - 32)) | (32'h1 << (position - 20));
          end
          queue_hit(s, arrival(bx, drift & 31), word);
        end
        crossing += 5;
      end
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_CORRECTED, CNT_UNCORRECTABLE, CNT_ACCEPTED,
                                                  CNT_CANDIDATES, CNT_SEGMENTS}));
    endtask

    // --------------------------------------------------------------- setchange
    task automatic run_setchange();
      logic [63:0] tpl[64];
      int          first;

      power_up();
      random_set(tpl);
      load_set(1, tpl);
      random_set(tpl);
      load_set(2, tpl);
      select_set(1);

      first = current_crossing() + 4;
      traffic(first, 320);
      wait_edges(120);
      select_set(2);
      note($sformatf("set 2 applied between edges %0d and %0d", set_change.start_edge, set_change.end_edge));
      wait_edges(120);
      select_set(0, 1);
      note($sformatf("deselect applied between edges %0d and %0d", set_change.start_edge, set_change.end_edge));
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES}));
    endtask

    // -------------------------------------------------------------------- ring
    task automatic run_ring();
      logic [31:0] value;
      logic [31:0] status;
      logic [7:0]  back_command;
      bit          returned;
      logic [63:0] tpl[64];

      power_up();

      // Identity and read-write registers
      reg_read(0, 0, value);
      if (value != 32'h53504354)
        fail($sformatf("top ID %h", value));
      for (int s = 0; s < 4; s++) begin
        reg_read(s + 1, 0, value);
        if (value != 32'h53504353)
          fail($sformatf("station %0d ID %h", s, value));
        reg_read(s + 1, 1, value);
        if (value[7:0] != 8'h05)
          fail($sformatf("station %0d CONFIG reset value %h", s, value));
        reg_write(s + 1, 1, 8'h30 + s);
        reg_read(s + 1, 1, value);
        if (value[7:0] != 8'h30 + s)
          fail($sformatf("station %0d CONFIG read back %h", s, value));
        reg_write(s + 1, 1, 8'h05);
        reg_read(s + 1, 9, value);
        if (value != 0)
          fail($sformatf("station %0d unused address reads %h", s, value));
        reg_write(s + 1, 0, 32'h12345678);
        reg_read(s + 1, 0, value);
        if (value != 32'h53504353)
          fail($sformatf("station %0d ID changed by a write to %h", s, value));
      end
      reg_read(0, 1, value);
      if (value[5:0] != 6'd8)
        fail($sformatf("CONTROL reset value %h", value));
      reg_write(0, 1, 21);
      reg_read(0, 1, value);
      if (value[5:0] != 6'd21)
        fail($sformatf("CONTROL read back %h", value));
      reg_write(0, 1, 8);
      reg_write(0, 0, 32'h0);
      reg_read(0, 0, value);
      if (value != 32'h53504354)
        fail("top ID changed by a write");
      reg_read(0, 12, value);
      if (value != 0)
        fail($sformatf("top unused address reads %h", value));

      // Write frames cut short at the top and every station
      cut_frame(0, 1, 8, 37);
      for (int s = 0; s < 4; s++)
        cut_frame(s + 1, 1, 8'h05, 8'hB4 + s);

      // Frames past the last node come back untouched
      ring_access(7, 1, 1, 32'hCAFE0001, back_command, value, returned);
      if (!returned || back_command[7:6] != 2'b00 || value != 32'hCAFE0001)
        fail("frame with hop 7 was changed by a node");

      // SRAM words through port 0, with SRAM_ADDR advancing
      reg_write(0, 3, sram_address(6, 9, 3));
      reg_read(0, 3, value);
      if (value[10:0] != sram_address(6, 9, 3))
        fail($sformatf("SRAM_ADDR read back %h", value));
      for (int i = 0; i < 4; i++)
        command(0, 4, 32'hA5000000 + i, status);
      reg_read(0, 3, value);
      if (value[10:0] != sram_address(2, 9, 4))
        fail($sformatf("SRAM_ADDR after four writes is %h", value));
      reg_write(0, 3, sram_address(6, 9, 3));
      for (int i = 0; i < 4; i++) begin
        command(0, 5, 0, status);
        reg_read(0, 6, value);
        if (value != 32'hA5000000 + i)
          fail($sformatf("SRAM word %0d read back %h", i, value));
      end
      sram.write(6, 9 * 16 + 3, 32'hA5000000);
      sram.write(7, 9 * 16 + 3, 32'hA5000001);
      sram.write(0, 9 * 16 + 4, 32'hA5000002);
      sram.write(1, 9 * 16 + 4, 32'hA5000003);

      // Writes into the active set are refused
      random_set(tpl);
      load_set(4, tpl);
      select_set(4);
      reg_write(0, 3, sram_address(3, 4, 7));
      command(0, 4, 32'hDEADBEEF, status);
      if (!status[1])
        fail("write into the active set did not set STATUS.error");
      top_counter[TOP_REFUSED]++;
      expect_top_counters(counter_mask('{TOP_REFUSED}));
      reg_write(0, 3, sram_address(3, 4, 7));
      command(0, 5, 0, status);
      if (status[1])
        fail("STATUS.error not cleared by a read that succeeds");
      reg_read(0, 6, value);
      if (value != spc_sram_model::row_word(tpl, 7, 3))
        fail($sformatf("active set word changed to %h", value));

      // Unused counter numbers
      command(0, 8, 13, status);
      if (!status[1])
        fail("unused top counter number did not set STATUS.error");
      command(2, 3, 11, status);
      if (!status[1])
        fail("unused station counter number did not set STATUS.error");
      command(2, 3, CNT_ACCEPTED, status);
      if (status[1])
        fail("STATUS.error not cleared by a counter read");

      // Command frames while busy at every node, the first with a used counter number and then
      // with an unused one, so that a refused frame that took effect shows in STATUS.error
      for (int node = 0; node < 5; node++) begin
        int used   = (node == 0) ? TOP_REFUSED : CNT_ACCEPTED;
        int unused = (node == 0) ? 13 : 14;
        refused_while_busy(node, used, unused);
        refused_while_busy(node, unused, used);
        keeps_result(node);
      end
    endtask

    // Six frames to one register, one idle cycle apart: a read, a write whose ring_in_frame falls
    // in place of its seventh byte, a read, a whole write, a read and a write of the old value.
    // The short frame is no frame: the register keeps its value, and each node forwards its six
    // bytes as they come, so they return with the hop lowered by five and nothing appended.
    task automatic cut_frame(int node, int address, logic [31:0] kept, logic [31:0] value);
      logic [7:0]  frames[6][7];
      int          length[6] = '{7, 6, 7, 7, 7, 7};
      bit          in_frame[$];
      logic [7:0]  in_data[$];
      logic [7:0]  back[$];
      int          high_at[$];
      int          expected_at[$];
      int          first;

      make_frame(node, address, 1, 0, frames[0]);
      make_frame(node, address, 2, value, frames[1]);
      make_frame(node, address, 1, 0, frames[2]);
      make_frame(node, address, 2, value, frames[3]);
      make_frame(node, address, 1, 0, frames[4]);
      make_frame(node, address, 2, kept, frames[5]);
      foreach (frames[f]) begin
        for (int i = 0; i < length[f]; i++) begin
          expected_at.push_back(in_frame.size() + 6);
          in_frame.push_back(1);
          in_data.push_back(frames[f][i]);
        end
        in_frame.push_back(0);
        in_data.push_back(8'h00);
      end

      // Bytes in and out
      ring_cut_frame = 1;
      for (int n = 0; n < in_frame.size() + 8; n++) begin
        @(negedge ring_clk);
        if (ring_out_frame === 1'b1) begin
          back.push_back(ring_out_data);
          high_at.push_back(n);
        end
        ring_in_frame_next = (n < in_frame.size()) ? in_frame[n] : 1'b0; -> pins_changed;
        ring_in_data_next = (n < in_data.size()) ? in_data[n] : 8'h00; -> pins_changed;
      end
      ring_cut_frame = 0;

      if (high_at != expected_at) begin
        fail($sformatf("node %0d: frames around a six-byte write came back as%s", node, byte_text(back)));
        return;
      end

      // Each returned frame
      first = 0;
      foreach (frames[f]) begin
        logic [31:0] data;
        data = {back[first + 6], back[first + 5], back[first + 4], back[first + 3]};
        if (back[first] != 8'(frames[f][0] - 5) || back[first + 1] != frames[f][1] ||
            back[first + 2][5:0] != frames[f][2][5:0] || (f != 1 && back[first + 2][7:6] != 2'b10))
          fail($sformatf("node %0d: frame %0d around a six-byte write returned as%s", node, f,
                         byte_text(back[first:first + length[f] - 1])));
        else if (f == 1 && data[23:0] != {frames[f][5], frames[f][4], frames[f][3]})
          fail($sformatf("node %0d: six-byte write forwarded as%s", node, byte_text(back[first:first + 5])));
        else if (f == 2 && data != kept)
          fail($sformatf("node %0d address %0d changed from %h to %h by a six-byte write frame", node,
                         address, kept, data));
        else if ((f == 0 && data != kept) || (f == 4 && data != value))
          fail($sformatf("node %0d address %0d reads %h in frame %0d", node, address, data, f));
        first += length[f];
      end
    endtask

    // One frame with the ring on clk, and the bytes that return within 24 cycles
    task automatic clk_frame(logic [7:0] bytes[7], ref logic [7:0] back[$], output int seen_at);
      seen_at = -1;
      back.delete();
      for (int n = 0; n < 24; n++) begin
        @(negedge clk);
        if (ring_out_frame === 1'b1) begin
          if (seen_at < 0)
            seen_at = n;
          back.push_back(ring_out_data);
        end
        ring_in_frame_next = (n < 7); -> pins_changed;
        ring_in_data_next = (n < 7) ? bytes[n] : 8'h00; -> pins_changed;
      end
    endtask

    // Station 0 ID read with the ring on clk
    task automatic test_mode_frame();
      logic [7:0] bytes[7];
      logic [7:0] back[$];
      int         seen_at;

      ring_recovering = 1;
      make_frame(1, 0, 1, 0, bytes);
      clk_frame(bytes, back, seen_at);
      ring_recovering = 0;

      if (back.size() != 7)
        fail($sformatf("test-mode frame returned with %0d bytes", back.size()));
      else begin
        if (seen_at != 6)
          fail($sformatf("test-mode frame returned after %0d clk cycles, expected 6", seen_at));
        if (back[0] != 8'(bytes[0] - 5) || back[1] != bytes[1] || back[2] != {2'b10, bytes[2][5:0]})
          fail($sformatf("test-mode frame returned as %h %h %h", back[0], back[1], back[2]));
        if ({back[6], back[5], back[4], back[3]} != 32'h53504353)
          fail($sformatf("test-mode read of station 0 ID returned %h", {back[6], back[5], back[4], back[3]}));
      end
    endtask

    // SRAM_ADDR and SRAM_WRITE with the ring on clk. The command is taken, and the chip
    // selects are held off, so the word must keep its value.
    task automatic test_mode_sram_write(int sram_index, int set, int row, logic [31:0] word);
      logic [7:0] bytes[7];
      logic [7:0] back[$];
      int         seen_at;
      bit         taken = 0;

      ring_recovering = 1;
      make_frame(0, 3, 2, sram_address(sram_index, set, row), bytes);
      clk_frame(bytes, back, seen_at);
      if (back.size() != 7 || !back[2][7])
        fail("SRAM_ADDR write in test mode not done");
      for (int attempt = 0; attempt < 8 && !taken; attempt++) begin
        make_frame(0, 4, 2, word, bytes);
        clk_frame(bytes, back, seen_at);
        taken = (back.size() == 7) && back[2][7] && !back[2][6];
        wait_edges(20);
      end
      ring_recovering = 0;
      if (!taken)
        fail("SRAM_WRITE in test mode never taken");
    endtask

    // SRAM_WRITE with scan_en alone. scan_en opens every clock gate, which would reload the
    // ring registers with later SRAM_ADDR values, so ring_clk is stopped just after the edge
    // that launches the command (the eighth after the frame starts) and scan_en rises then.
    // The clk end executes the command under scan_en. A netlist shifts its chains instead,
    // so the SRAM pins hold scan data when scan_en falls. Both resets and test_mode are
    // raised first, which keeps the selects off until the pins are cleared and the command
    // from running again.
    localparam int LAUNCH_EDGE = 8;

    task automatic scan_en_sram_write(int sram_index, int set, int row, logic [31:0] word);
      logic [7:0] bytes[7];
      longint     start;

      reg_write(0, 3, sram_address(sram_index, set, row));
      checks_on       = 0;
      ring_recovering = 1;
      make_frame(0, 4, 2, word, bytes);
      ring_send(bytes, start);
      do begin
        @(posedge ring_clk);
        #1.0;
      end while (ring_cycle < start + LAUNCH_EDGE);
      ring_clk_held = 1;
      scan_en_next = 1; -> pins_changed;
      wait_edges(40);

      // Leave through test mode and both resets
      rst_n_next = 0; -> pins_changed;
      ring_rst_n_next = 0; -> pins_changed;
      test_mode_next = 1; -> pins_changed;
      wait_edges(2);
      scan_en_next = 0; -> pins_changed;
      wait_edges(10);
      test_mode_next = 0; -> pins_changed;
      ring_clk_held = 0;
      #(500);
      rst_n_next = 1; -> pins_changed;
      #7.1;
      ring_rst_n_next = 1; -> pins_changed;
      repeat (4) @(negedge ring_clk);
      ring_returns.delete();
      ring_recovering = 0;
      checks_on       = 1;
      wait_configured();
    endtask

    task automatic expect_sram_word(int sram_index, int set, int row, logic [31:0] expected);
      logic [31:0] status;
      logic [31:0] value;
      reg_write(0, 3, sram_address(sram_index, set, row));
      command(0, 5, 0, status);
      reg_read(0, 6, value);
      if (value != expected)
        fail($sformatf("SRAM %0d word %0d is %h, expected %h", sram_index, 16 * set + row, value, expected));
    endtask

    // --------------------------------------------------------------- reset_clk
    task automatic run_reset_clk();
      logic [31:0] value;
      logic [31:0] status;
      logic [7:0]  back_command;
      bit          returned;
      int          first;

      standard_start();
      for (int s = 0; s < 4; s++)
        set_config(s, 8'h17);
      first = current_crossing() + 4;
      traffic(first, 150);
      wait_edges(200);

      // rst_n alone in mid-traffic
      note("rst_n asserted");
      #3.1;
      rst_n_next = 0; -> pins_changed;
      for (int s = 0; s < 4; s++)
        hit_queue[s].delete();
      reg_read(1, 1, value);
      if (value[7:0] != 8'h17)
        fail($sformatf("CONFIG lost in rst_n: %h", value));
      ring_access(2, 3, 2, CNT_ACCEPTED, back_command, value, returned);
      if (!returned || !back_command[6] || back_command[7])
        fail($sformatf("command frame during rst_n returned %h", back_command));
      reg_read(0, 2, status);
      if (status[3])
        fail("top STATUS.configured stays set during rst_n");
      wait_edges(3);

      // Hits offered in the first cycle after the release
      @(posedge clk);
      #2.0;
      rst_n_next = 1; -> pins_changed;
      for (int s = 0; s < 4; s++)
        queue_hit(s, cycle + 1, spc_rules::hit_word(0, 40, 100, 3));
      wait_edges(40);
      for (int s = 0; s < 4; s++)
        if (offering[s])
          fail($sformatf("hit%0d_ready stays low after rst_n", s));

      wait_configured();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_DISCARDED, CNT_ACCEPTED}));

      // Same templates after the reselect, since the SRAMs keep their contents
      select_set(3);
      send_bc0();
      first = current_crossing() + 4;
      traffic(first, 80);
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES, CNT_SEGMENTS,
                                                  CNT_DISCARDED}));
      expect_top_counters(counter_mask('{TOP_SEGMENTS}));

      // Known words in SRAMs 4 and 5, which the test-mode and scan_en writes below must keep
      reg_write(0, 3, sram_address(4, 13, 5));
      command(0, 4, 32'h7E570004, status);
      command(0, 4, 32'h7E570005, status);

      // Test mode, with scan_en held low. Every reset synchronizer passes rst_n straight
      // through, so hit_ready falls with the pin and the empty buffers take hits from the
      // first edge after the release.
      wait_edges(10);
      test_mode_next = 1; -> pins_changed;
      wait_edges(10);
      #3.1;
      rst_n_next = 0; -> pins_changed;
      #1.0;
      if (hit_ready !== 4'b0000)
        fail($sformatf("hit_ready is %b just after rst_n in test mode", hit_ready));
      #(400);
      @(posedge clk);
      #2.0;
      rst_n_next = 1; -> pins_changed;
      @(negedge clk);
      @(negedge clk);
      if (hit_ready !== 4'b1111)
        fail($sformatf("hit_ready is %b after the first edge out of rst_n in test mode", hit_ready));
      wait_edges(10);
      test_mode_frame();
      test_mode_sram_write(4, 13, 5, 32'hBAD00004);
      test_mode_next = 0; -> pins_changed;
      wait_edges(10);

      scan_en_sram_write(5, 13, 5, 32'hBAD00005);

      // Neither write may have reached an array
      expect_sram_word(4, 13, 5, 32'h7E570004);
      expect_sram_word(5, 13, 5, 32'h7E570005);
    endtask

    // STATUS apart from configured, and RDATA, read 0 at every node
    task automatic expect_results_clear(bit ring_alone);
      logic [31:0] status;
      logic [31:0] value;
      string       reset_text = ring_alone ? "ring_rst_n" : "both resets";
      for (int node = 0; node < 5; node++) begin
        reg_read(node, 2, status);
        if ((status & ~32'h8) != 0)
          fail($sformatf("node %0d STATUS after %s is %h, expected 0 apart from configured", node,
                         reset_text, status));
        reg_read(node, (node == 0) ? 6 : 4, value);
        if (value != 0)
          fail($sformatf("node %0d RDATA after %s is %h, expected 0", node, reset_text, value));
      end
    endtask

    // -------------------------------------------------------------- reset_ring
    task automatic run_reset_ring();
      logic [31:0] value;
      logic [31:0] status;
      logic [7:0]  back_command;
      bit          returned;
      int          first;

      power_up(5);
      begin
        logic [63:0] tpl[64];
        random_set(tpl);
        load_set(6, tpl);
        select_set(6);
      end
      for (int s = 0; s < 4; s++)
        set_config(s, 8'h17);
      first = current_crossing() + 4;
      traffic(first, 160);
      wait_edges(150);

      // Results for ring_rst_n to clear
      for (int s = 0; s < 4; s++) begin
        if (s % 2 == 0) begin
          command(s + 1, 3, 12, status);
          if (!status[1])
            fail($sformatf("station %0d STATUS is %h after counter 12, expected error", s, status));
        end else begin
          longint count;
          read_counter(s + 1, CNT_ACCEPTED, count);
          if (count == 0)
            fail($sformatf("station %0d accepted counter reads 0 before ring_rst_n", s));
        end
      end
      reg_write(0, 3, sram_address(0, 13, 0));
      command(0, 4, 32'h7E570000, status);
      sram.write(0, 13 * 16, 32'h7E570000);
      expect_sram_word(0, 13, 0, 32'h7E570000);

      // ring_rst_n alone while a frame is on the ring
      fork
        begin
          logic [7:0] bytes[7];
          longint     start;
          make_frame(0, 0, 1, 0, bytes);
          ring_send(bytes, start);
        end
        begin
          repeat (4) @(negedge ring_clk);
          #17.3;
          ring_recovering = 1;
          ring_rst_n_next = 0; -> pins_changed;
        end
      join
      #(500);
      @(posedge ring_clk);
      #1.0;
      ring_rst_n_next = 1; -> pins_changed;

      // Frame in the first ring cycle after the release
      ring_access(0, 0, 1, 0, back_command, value, returned);
      if (returned && (!back_command[7] || value != 32'h53504354))
        fail($sformatf("frame after ring_rst_n returned %h %h", back_command, value));
      repeat (20) @(negedge ring_clk);
      ring_recovering = 0;

      reg_read(0, 0, value);
      if (value != 32'h53504354)
        fail("ring not working after ring_rst_n");
      expect_results_clear(1);
      reg_read(0, 1, value);
      if (value[5:0] != 6'd8)
        fail($sformatf("CONTROL after ring_rst_n is %h", value));
      for (int s = 0; s < 4; s++) begin
        reg_read(s + 1, 1, value);
        if (value[7:0] != 8'h05)
          fail($sformatf("station %0d CONFIG after ring_rst_n is %h", s, value));
        reg_read(s + 1, 2, status);
        if (!status[3] || status[0])
          fail($sformatf("station %0d STATUS after ring_rst_n is %h", s, status));
      end
      wait_drained();

      // The clk domain kept its copies; a new write replaces them
      for (int s = 0; s < 4; s++) begin
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES, CNT_SEGMENTS}));
        set_config(s, 8'h13);
      end
      first = current_crossing() + 4;
      traffic(first, 60);
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES, CNT_SEGMENTS}));

      // Frames that meet the release of ring_rst_n
      for (int edge_number = 1; edge_number <= 6; edge_number++)
        release_frame(edge_number);
      release_frame(12);
    endtask

    // ring_rst_n held for 400 ns, then a read of station 1's CONFIG whose first byte is
    // sampled at the given ring_clk edge after the release (edge 1 is the first). The frame
    // must come back whole and executed, or not at all.
    task automatic release_frame(int edge_number);
      logic [7:0] bytes[7] = '{8'h02, 8'h01, 8'h01, 8'h02, 8'hF0, 8'h00, 8'h00};
      logic [7:0] back[$];
      longint     released;
      longint     start = 0;

      repeat (4) @(negedge ring_clk);
      ring_recovering = 1;
      @(posedge ring_clk);
      #1.0;
      ring_rst_n_next = 0; -> pins_changed;
      #(400);
      @(posedge ring_clk);
      #1.0;
      ring_rst_n_next = 1; -> pins_changed;
      released = ring_cycle;

      // Frame and returned bytes
      fork
        begin
          repeat (edge_number) @(negedge ring_clk);
          start = ring_cycle + 1;
          for (int i = 0; i < 7; i++) begin
            ring_in_frame_next = 1; -> pins_changed;
            ring_in_data_next = bytes[i]; -> pins_changed;
            @(negedge ring_clk);
          end
          ring_in_frame_next = 0; -> pins_changed;
          ring_in_data_next = '0; -> pins_changed;
        end
        begin
          repeat (edge_number + 24) begin
            @(negedge ring_clk);
            if (ring_out_frame === 1'b1)
              back.push_back(ring_out_data);
          end
        end
      join
      ring_recovering = 0;

      if (start != released + edge_number)
        fail($sformatf("frame started at ring edge %0d after the release, wanted %0d", start - released,
                       edge_number));
      if (back.size() == 0) begin
        note($sformatf("frame from ring edge %0d after ring_rst_n dropped", edge_number));
        if (edge_number >= 12)
          fail($sformatf("frame from ring edge %0d after ring_rst_n not executed", edge_number));
      end else if (back.size() == 7 && back[0] == 8'hFD && back[1] == 8'h01 && back[2] == 8'h81 &&
                   {back[6], back[5], back[4], back[3]} == 32'h05) begin
        note($sformatf("frame from ring edge %0d after ring_rst_n executed", edge_number));
      end else begin
        fail($sformatf("frame from ring edge %0d after ring_rst_n came back as%s", edge_number, byte_text(back)));
      end
    endtask

    function automatic string byte_text(logic [7:0] bytes[$]);
      string text = "";
      foreach (bytes[i])
        text = {text, $sformatf(" %h", bytes[i])};
      return text;
    endfunction

    // ------------------------------------------------------------------ resets
    // One SRAM write per trial, with a reset asserted at a swept point of its handshake
    task automatic reset_trial(int kind, real delay_ns, int trial);
      logic [7:0]  bytes[7];
      logic [31:0] status;
      logic [31:0] read_status;
      logic [31:0] value;
      logic [31:0] old_word   = 32'h11110000 + trial;
      logic [31:0] new_word   = 32'h22220000 + trial;
      int          row        = trial % 16;
      int          sram_index = (trial / 16) % 8;
      longint      start;
      bit          taken      = 0;
      bit          refused    = 0;

      // Known old value
      reg_write(0, 3, sram_address(sram_index, 14, row));
      command(0, 4, old_word, status);
      reg_write(0, 3, sram_address(sram_index, 14, row));
      ring_returns.delete();

      fork
        begin
          make_frame(0, 4, 2, new_word, bytes);
          ring_send(bytes, start);
        end
        begin
          #(delay_ns);
          if (kind != 1)
            rst_n_next = 0; -> pins_changed;
          if (kind != 0) begin
            ring_recovering = 1;
            ring_rst_n_next = 0; -> pins_changed;
          end
          #400;
          if (kind != 0)
            ring_rst_n_next = 1; -> pins_changed;
          #0.7;
          if (kind != 1)
            rst_n_next = 1; -> pins_changed;
        end
      join
      repeat (30) @(negedge ring_clk);
      if (ring_returns.size() > 0) begin
        taken   = ring_returns[0].b[2][7];
        refused = ring_returns[0].b[2][6];
      end
      ring_recovering = 0;

      // Recovery and outcome
      wait_not_busy(0, status);
      reg_write(0, 3, sram_address(sram_index, 14, row));
      command(0, 5, 0, read_status);
      reg_read(0, 6, value);
      if (value != old_word && value != new_word)
        fail($sformatf("trial %0d: SRAM word is %h, neither old nor new", trial, value));
      if (refused && value != old_word)
        fail($sformatf("trial %0d: refused write changed the SRAM", trial));
      if (kind == 0 && taken && !status[2] && value != new_word)
        fail($sformatf("trial %0d: write taken before rst_n silently lost", trial));
      if (status[2])
        reg_write(0, 2, 32'h4);
      reg_read(0, 2, status);
      if (status[2] || status[0])
        fail($sformatf("trial %0d: STATUS %h after clearing", trial, status));
    endtask

    // RDATA and STATUS.error of each node as the host last read them
    logic [31:0] result_known[5];
    bit          error_known[5];

    task automatic wait_node_configured(int node, output logic [31:0] status);
      int poll = 0;
      do begin
        reg_read(node, 2, status);
        poll++;
      end while (!status[3] && poll < 20);
      if (!status[3])
        fail($sformatf("node %0d never reports STATUS.configured", node));
    endtask

    task automatic note_result(int node);
      logic [31:0] status;
      reg_read(node, 2, status);
      reg_read(node, (node == 0) ? 6 : 4, result_known[node]);
      error_known[node] = status[1];
    endtask

    function automatic string reply_label(int node, int address, logic [31:0] data, real delay_ns);
      return $sformatf("node %0d address %0d data %0d, rst_n %0.3f ns after the last byte", node, address, data,
                       delay_ns);
    endfunction

    // One command frame, with rst_n asserted delay_ns after the edge at which the target node
    // samples its last byte. Once the node is configured again it must show either the reply
    // or STATUS.cancelled with RDATA and STATUS.error as they were.
    task automatic reply_trial(int node, int address, logic [31:0] data, logic [31:0] reply, bit reply_error,
                               real delay_ns, inout int replies, inout int cancels);
      logic [7:0]  bytes[7];
      logic [31:0] status;
      logic [31:0] value;
      longint      start;
      real         hold = (4.0 * ring_period > 400.0) ? 4.0 * ring_period : 400.0;

      make_frame(node, address, 2, data, bytes);
      ring_returns.delete();
      fork
        ring_send(bytes, start);
        begin
          @(negedge ring_clk);
          repeat (7 + node) @(posedge ring_clk);
          #(delay_ns);
          rst_n_next = 0; -> pins_changed;
          #(hold);
          rst_n_next = 1; -> pins_changed;
        end
      join
      for (int i = 0; i < 20 && ring_returns.size() == 0; i++)
        @(negedge ring_clk);
      if (ring_returns.size() == 0 || !ring_returns[0].b[2][7] || ring_returns[0].b[2][6]) begin
        fail($sformatf("%s: command frame not taken", reply_label(node, address, data, delay_ns)));
        return;
      end

      // Outcome
      repeat (6) @(negedge ring_clk);
      wait_node_configured(node, status);
      reg_read(node, (node == 0) ? 6 : 4, value);
      if (status[0]) begin
        fail($sformatf("%s: STATUS %h, still busy", reply_label(node, address, data, delay_ns), status));
      end else if (status[2]) begin
        cancels++;
        if (value != result_known[node] || status[1] != error_known[node])
          fail($sformatf("%s: STATUS %h RDATA %h, cancelled but RDATA or error changed from %h, %0d",
                         reply_label(node, address, data, delay_ns), status, value, result_known[node],
                         error_known[node]));
        reg_write(node, 2, 32'h4);
      end else begin
        replies++;
        if (value != reply || status[1] != reply_error)
          fail($sformatf("%s: STATUS %h RDATA %h, expected the reply %h with error %0d or STATUS.cancelled",
                         reply_label(node, address, data, delay_ns), status, value, reply, reply_error));
      end
      result_known[node] = value;
      error_known[node]  = status[1];
    endtask

    // rst_n swept from three to seven ring cycles after the target takes a command frame's
    // last byte, which covers the reply toggle's synchronizer and the load of RDATA. Station
    // 0's discarded counter is read at every second clk step, an unused counter number and
    // the top's SRAM_READ at every eighth. The station has seen no bc0 since rst_n, so the
    // hits before each frame are discarded and set the counter anew.
    task automatic reply_reset_sweep();
      logic [31:0] status;
      logic [31:0] words[2] = '{32'h5EED0A11, 32'h0DDC0FFE};
      int          steps    = int'(4.0 * ring_period / clk_period);
      int          replies  = 0;
      int          cancels  = 0;

      // Known words for SRAM_READ
      wait_configured();
      for (int i = 0; i < 2; i++) begin
        reg_write(0, 3, sram_address(2, 15, i));
        command(0, 4, words[i], status);
        sram.write(2, 15 * 16 + i, words[i]);
      end
      note_result(0);
      note_result(1);

      for (int step = 0; step <= steps; step += 2) begin
        real delay = 3.0 * ring_period + step * clk_period;

        for (int i = 0; i < 3 + step % 5; i++)
          queue_hit(0, cycle + 1 + i, spc_rules::hit_word(3, 90, 0, i));
        wait_edges(12);
        if (station[0].counter[CNT_DISCARDED] == 0)
          fail("model: no hit discarded before the counter read");
        reply_trial(1, 3, CNT_DISCARDED, station[0].counter[CNT_DISCARDED], 0, delay, replies, cancels);

        if (step % 8 == 0) begin
          reply_trial(1, 3, 11, 0, 1, delay, replies, cancels);
          reg_write(0, 3, sram_address(2, 15, step % 16 / 8));
          reply_trial(0, 5, 0, words[step % 16 / 8], 0, delay, replies, cancels);
        end
      end
      note($sformatf("rst_n at the reply: %0d replies, %0d cancelled", replies, cancels));
    endtask

    task automatic run_resets();
      logic [31:0] status;
      int          trial = 0;
      int          first;

      // Random state before the first reset at minimum length
      rst_n_next = 0; -> pins_changed;
      ring_rst_n_next = 0; -> pins_changed;
      #400;
      rst_n_next = 1; -> pins_changed;
      #3.7;
      ring_rst_n_next = 1; -> pins_changed;
      checks_on  = 1;
      for (int i = 0; i < 60; i++)
        queue_hit(i % 4, cycle + i, $urandom());
      repeat (10) @(negedge ring_clk);
      for (int s = 0; s < 4; s++)
        reg_write(s + 1, 1, $urandom_range(255));
      reg_write(0, 1, $urandom_range(63));
      bc0_edge = cycle + 7;
      wait_edges(20);
      #2.9;
      rst_n_next = 0; -> pins_changed;
      ring_rst_n_next = 0; -> pins_changed;
      #400;
      ring_rst_n_next = 1; -> pins_changed;
      #5.3;
      rst_n_next = 1; -> pins_changed;
      for (int s = 0; s < 4; s++)
        hit_queue[s].delete();
      wait_edges(60);
      wait_configured();
      expect_results_clear(0);
      wait_edges(40);
      for (int s = 0; s < 4; s++)
        if (offering[s])
          fail($sformatf("hit%0d_ready stays low after both resets", s));
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LOST, CNT_SEGMENTS}));

      // Swept assertion points for each reset alone and both together. The frame ends seven
      // ring cycles after it starts and the node stays busy for up to five more.
      for (int kind = 0; kind < 3; kind++) begin
        int  points = (kind == 0) ? 16 : (kind == 1) ? 10 : 8;
        real step   = (kind == 0) ? 3.5 * clk_period :
                      (kind == 1) ? 1.3 * ring_period : 0.8 * ring_period;
        real offset = (kind == 1) ? 0.0 : 5.5 * ring_period;
        for (int point = 0; point < points; point++) begin
          reset_trial(kind, offset + point * step + 1.3, trial);
          trial++;
        end
      end

      reply_reset_sweep();

      // Hits and candidates after the sweep, with no set selected
      wait_configured();
      send_bc0();
      first = current_crossing() + 4;
      traffic(first, 40);
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_CANDIDATES, CNT_LOST}));
      note($sformatf("%0d reset trials", trial));
    endtask

    // ------------------------------------------------------------------- range
    task automatic run_range();
      logic [63:0] tpl[64];
      logic [31:0] status;
      logic [31:0] value;
      int          crossing;
      int          next;

      power_up();

      // No set active: candidates are given to slots and lost
      crossing = current_crossing() + 4;
      traffic(crossing, 30);
      wait_drained();
      for (int s = 0; s < 4; s++) begin
        if (station[s].counter[CNT_LOST] != station[s].counter[CNT_CANDIDATES] ||
            station[s].counter[CNT_LOST] == 0)
          fail("model: candidates without a set were not all lost");
        expect_station_counters(s, counter_mask('{CNT_CANDIDATES, CNT_LOST, CNT_SEGMENTS}));
      end

      // First set load with no set active, including equal-quality templates
      random_set(tpl);
      for (int t = 0; t < 6; t++) begin
        int offset[4] = '{0, 1, 1, 2};
        int zero[4]   = '{0, 0, 0, 0};
        int lat[6]    = '{9, 3, 12, 6, 5, 10};
        int slope[6]  = '{4, 4, 4, 7, 9, 9};
        tpl[8 * t + 1] = spc_rules::make_template(offset, zero, zero, lat[t], slope[t], 13);
      end
      begin
        int offset[4] = '{0, -1, 1, 2};
        int zero[4]   = '{0, 0, 0, 0};
        tpl[2] = spc_rules::make_template(offset, zero, zero, 6, 11, 14);
        tpl[3] = spc_rules::make_template(zero, zero, zero, 5, 4, 9);
      end
      load_set(0, tpl);
      expect_top_counters(counter_mask('{TOP_REFUSED}));
      select_set(0);

      // Anchor tie rules
      crossing = current_crossing() + 4;
      for (int s = 0; s < 4; s++) begin
        // Layer 0 against layer 1 anchors of three layers
        queue_track_hit(s, 0, 20, crossing, 100);
        queue_track_hit(s, 2, 20, crossing, 140);
        queue_track_hit(s, 3, 21, crossing, 160);
        queue_track_hit(s, 1, 60, crossing, 120);
        queue_track_hit(s, 2, 61, crossing, 150);
        queue_track_hit(s, 3, 62, crossing, 170);
      end
      crossing += 20;
      for (int s = 0; s < 4; s++) begin
        // Two layer-0 anchors of four layers, lower cell wins
        for (int layer = 0; layer < 4; layer++) begin
          queue_track_hit(s, layer, 70 + pattern[1][layer], crossing, 60 + 20 * layer);
          queue_track_hit(s, layer, 30 + pattern[1][layer], crossing, 80 + 20 * layer);
        end
      end
      crossing += 20;
      for (int s = 0; s < 4; s++) begin
        // Equal distance picks the lower cell, a repeated cell the smaller time
        queue_track_hit(s, 0, 40, crossing, 90);
        queue_track_hit(s, 1, 41, crossing, 110);
        queue_track_hit(s, 1, 39, crossing, 120);
        queue_track_hit(s, 2, 41, crossing, 200);
        queue_track_hit(s, 2, 41, crossing, 130);
        queue_track_hit(s, 3, 42, crossing, 150);
        queue_track_hit(s, 3, 42, crossing, 145);
        queue_track_hit(s, 0, 40, crossing, 70);
      end
      crossing += 20;
      for (int s = 0; s < 4; s++) begin
        // Upper layers five cells below a later anchor are absent, so no layer count reaches 3
        queue_track_hit(s, 1, 55, crossing, 40);
        queue_track_hit(s, 2, 55, crossing, 60);
        queue_track_hit(s, 0, 60, crossing, 300);
        queue_track_hit(s, 3, 60, crossing, 400);
      end
      crossing += 20;
      traffic(crossing, 40);
      wait_drained();

      // Hits dropped for range, then ordinary traffic
      next = current_crossing() + 2;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 40; i++)
          queue_hit(s, cycle + 2, spc_rules::hit_word(i % 4, 30, (next + 30 + i) % ORBIT, 5));
        queue_hit(s, cycle + 2, spc_rules::hit_word(1, 30, 4000, 5));
        queue_hit(s, cycle + 2, spc_rules::hit_word(1, 100, next % ORBIT, 5));
        queue_hit(s, cycle + 2, spc_rules::hit_word(2, 30, (next + ORBIT - 40) % ORBIT, 5));
      end
      stalls[0] = 0;
      crossing = current_crossing() + 30;
      traffic(crossing, 40);
      wait_drained();
      if (stalls[0] > 0)
        note($sformatf("hit0_ready low for %0d cycles during the dropped hits", stalls[0]));
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_OUT_OF_RANGE, CNT_LATE, CNT_ACCEPTED,
                                                  CNT_CANDIDATES, CNT_SEGMENTS}));

      // Hits placed in given buffer entries. The buffer fills from its lowest free entry, so
      // layer-3 hits in cells below 26, which take part in no candidate, are stored first and
      // the hits that follow go to the entries after them. All are due at once.
      crossing = current_crossing() - 8;
      for (int s = 0; s < 4; s++) begin
        fill_entries(s, 3, crossing + 7);
        // Two hits of one cell and crossing in entries 3 and 4, the later one second
        queue_hit(s, cycle, spc_rules::hit_word(0, 40, crossing % ORBIT, 6));
        queue_hit(s, cycle, spc_rules::hit_word(0, 40, crossing % ORBIT, 26));
        queue_hit(s, cycle, spc_rules::hit_word(1, 40, (crossing + 1) % ORBIT, 9));
        queue_hit(s, cycle, spc_rules::hit_word(2, 40, (crossing + 2) % ORBIT, 17));
        queue_hit(s, cycle, spc_rules::hit_word(3, 40, (crossing + 3) % ORBIT, 3));
      end
      wait_drained();

      crossing = current_crossing() - 1;
      for (int s = 0; s < 4; s++) begin
        fill_entries(s, 26, crossing);
        // Upper layers five cells below a later anchor, from entry 26 on, against a
        // three-layer anchor in a higher cell
        queue_hit(s, cycle, spc_rules::hit_word(1, 55, crossing % ORBIT, 5));
        queue_hit(s, cycle, spc_rules::hit_word(2, 55, crossing % ORBIT, 10));
        queue_hit(s, cycle, spc_rules::hit_word(0, 60, (crossing + 1) % ORBIT, 4));
        queue_hit(s, cycle, spc_rules::hit_word(3, 60, (crossing + 2) % ORBIT, 20));
        queue_hit(s, cycle, spc_rules::hit_word(0, 80, crossing % ORBIT, 12));
        queue_hit(s, cycle, spc_rules::hit_word(1, 80, (crossing + 1) % ORBIT, 7));
        queue_hit(s, cycle, spc_rules::hit_word(2, 80, (crossing + 1) % ORBIT, 25));
      end
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_OUT_OF_RANGE, CNT_CANDIDATES,
                                                  CNT_SEGMENTS}));

      // Buffer entries, proximity pairs and a full buffer
      entry_sweep();
      pair_sweep();
      capacity_check();
      wait_drained();
      expect_station_counters(0, counter_mask('{CNT_ACCEPTED, CNT_LATE, CNT_OUT_OF_RANGE, CNT_CANDIDATES,
                                                CNT_LOST, CNT_SEGMENTS}));
      for (int s = 1; s < 4; s++)
        expect_counter(s + 1, CNT_CANDIDATES, station[s].counter[CNT_CANDIDATES]);

      // A bc0 that moves the alignment breaks the crossing sequence while hits fill entries 0
      // to 27, and every stored hit is flushed
      crossing = current_crossing();
      for (int s = 0; s < 4; s++)
        fill_entries(s, 28, crossing);
      wait_edges(33);
      send_bc0();
      wait_drained();
      for (int s = 0; s < 4; s++)
        expect_station_counters(s, counter_mask('{CNT_ACCEPTED, CNT_DISCARDED, CNT_CANDIDATES}));
      expect_top_counters(counter_mask('{TOP_REALIGN}));
      if (top_counter[TOP_REALIGN] != 1 || station[0].counter[CNT_DISCARDED] < 28)
        fail($sformatf("model: %0d realigns and %0d hits flushed", top_counter[TOP_REALIGN],
                       station[0].counter[CNT_DISCARDED]));

      // SRAM write during rst_n alone
      reg_write(0, 3, sram_address(5, 12, 2));
      command(0, 4, 32'h0BADF00D, status);
      reg_write(0, 3, sram_address(5, 12, 2));
      rst_n_next = 0; -> pins_changed;
      wait_edges(10);
      begin
        logic [7:0] back_command;
        bit         returned;
        ring_access(0, 4, 2, 32'h600DF00D, back_command, value, returned);
        #(400);
        rst_n_next = 1; -> pins_changed;
        wait_configured();
        wait_not_busy(0, status);
        reg_write(0, 3, sram_address(5, 12, 2));
        command(0, 5, 0, value);
        reg_read(0, 6, value);
        if (!returned)
          fail("SRAM write frame during rst_n did not return");
        else if (back_command[6]) begin
          if (value != 32'h0BADF00D)
            fail("refused SRAM write during rst_n changed the word");
        end else if (!status[2] && value != 32'h600DF00D)
          fail("SRAM write during rst_n taken but silently lost");
      end
    endtask

  endclass

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  spc_sequencer sequencer;

  initial begin
    int clk_ps;
    int clk_high_ps;

    // Run options and clocks
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    clk_ps      = int'(clk_period * 1000.0);
    clk_high_ps = clk_ps / 2;
    fork
      forever begin
        #(real'(clk_ps - clk_high_ps) / 1000.0) clk = 1;
        #(real'(clk_high_ps) / 1000.0) clk = 0;
      end
      begin
        // Ring clock starts off the clk grid so the two stay asynchronous
        #3.3;
        forever begin
          #(ring_period / 2.0);
          if (!ring_clk_held || ring_clk)
            ring_clk = ~ring_clk;
        end
      end
    join_none

    // Model and stimulus state
    sram = new();
    foreach (station[s]) begin
      station[s]         = new();
      first_candidate[s] = -1;
      last_candidate[s]  = -1;
      offering[s]        = 0;
      taken[s]           = 0;
      ready_seen[s]      = 0;
      offer_tag[s]       = 0;
      stalls[s]          = 0;
      transfers[s]       = 0;
    end
    foreach (set_cached[i])
      set_cached[i] = 0;
    foreach (top_counter[i])
      top_counter[i] = 0;

    note($sformatf("run %s, clk %0.3f ns, ring_clk %0.1f ns", test_name, clk_period, ring_period));
    if (test_name == "resets")
      watchdog_ns = 2_000_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail("watchdog expired");
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    join_none

    sequencer = new();
    case (test_name)
      "workload"   : sequencer.run_workload();
      "latency"    : sequencer.run_latency();
      "wrap"       : sequencer.run_wrap();
      "bins"       : sequencer.run_bins();
      "burst"      : sequencer.run_burst();
      "secded"     : sequencer.run_secded();
      "setchange"  : sequencer.run_setchange();
      "ring"       : sequencer.run_ring();
      "reset_clk"  : sequencer.run_reset_clk();
      "reset_ring" : sequencer.run_reset_ring();
      "resets"     : sequencer.run_resets();
      "range"      : sequencer.run_range();
      default      : fail($sformatf("unknown run %s", test_name));
    endcase

    sequencer.print_latency();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
