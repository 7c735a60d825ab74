// ============================================================================
// spc_top.sv
// Rapakivi-SPC sector top level
// ============================================================================

// Both reset pins also feed the far end of each handshake through a
// synchronizer, and scan_in[19:16] reaches the top chains only after
// stitching.
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
module spc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
/* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  input  logic         hit0_valid,
  input  logic         hit1_valid,
  input  logic         hit2_valid,
  input  logic         hit3_valid,
  output logic         hit0_ready,
  output logic         hit1_ready,
  output logic         hit2_ready,
  output logic         hit3_ready,
  input  logic [31:0]  hit0_data,
  input  logic [31:0]  hit1_data,
  input  logic [31:0]  hit2_data,
  input  logic [31:0]  hit3_data,
  input  logic         bc0,

  output logic [1:0]   seg_valid,
  output logic [159:0] seg_data,

  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Also sampled by the SRAM pin sequencer
  logic clk_reset_n;
/* verilator lint_on SYNCASYNCNET */

  spc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_reset_n)
  );

  // The top's own four chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  logic [4:0]  chain_frame;
  logic [39:0] chain_data;
  logic        clk_up;
  logic        configured;
  logic [5:0]  link_delay;
  logic        sram_write;
  logic        sram_read;
  logic        set_select;
  logic [10:0] command_address;
  logic [31:0] command_data;
  logic        store_reply_valid;
  logic        store_reply_error;
  logic [31:0] store_reply_data;
  logic [79:0] counters;

  spc_top_ring u_top_ring (
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ring_in_frame     (ring_in_frame),
    .ring_in_data      (ring_in_data),
    .node_out_frame    (chain_frame[0]),
    .node_out_data     (chain_data[7:0]),
    .return_in_frame   (chain_frame[4]),
    .return_in_data    (chain_data[39:32]),
    .ring_out_frame    (ring_out_frame),
    .ring_out_data     (ring_out_data),
    .clk_up            (clk_up),
    .configured        (configured),
    .link_delay        (link_delay),
    .sram_write        (sram_write),
    .sram_read         (sram_read),
    .set_select        (set_select),
    .command_address   (command_address),
    .command_data      (command_data),
    .store_reply_valid (store_reply_valid),
    .store_reply_error (store_reply_error),
    .store_reply_data  (store_reply_data),
    .counters          (counters)
  );

  // ==========================================================================
  // Crossing count and window close
  // ==========================================================================

  logic        win_close;
  logic [11:0] win_bx;
  logic        segment_first;
  logic        realign;

  spc_bx_counter u_bx_counter (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .bc0           (bc0),
    .link_delay    (link_delay),
    .configured    (configured),
    .win_close     (win_close),
    .win_bx        (win_bx),
    .segment_first (segment_first),
    .realign       (realign)
  );

  // ==========================================================================
  // Template store
  // ==========================================================================

  logic         tpl_valid;
  logic         tpl_generation;
  logic [3:0]   tpl_row_index;
  logic [255:0] tpl_row;
  logic         write_refused;

  spc_template_store u_template_store (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clk_up          (clk_up),
    .write_valid     (sram_write),
    .read_valid      (sram_read),
    .select_valid    (set_select),
    .command_address (command_address),
    .command_data    (command_data),
    .reply_valid     (store_reply_valid),
    .reply_error     (store_reply_error),
    .reply_data      (store_reply_data),
    .write_refused   (write_refused),
    .tpl_valid       (tpl_valid),
    .tpl_generation  (tpl_generation),
    .tpl_row_index   (tpl_row_index),
    .tpl_row         (tpl_row)
  );

  // ==========================================================================
  // Stations
  // ==========================================================================

  logic [3:0]   station_valid;
  logic [319:0] station_data;

  spc_station u_station_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .hit_valid      (hit0_valid),
    .hit_ready      (hit0_ready),
    .hit_data       (hit0_data),
    .tpl_valid      (tpl_valid),
    .tpl_generation (tpl_generation),
    .tpl_row_index  (tpl_row_index),
    .tpl_row        (tpl_row),
    .win_close      (win_close),
    .win_bx         (win_bx),
    .seg_valid      (station_valid[0]),
    .seg_data       (station_data[79:0]),
    .ring_in_frame  (chain_frame[0]),
    .ring_in_data   (chain_data[7:0]),
    .ring_out_frame (chain_frame[1]),
    .ring_out_data  (chain_data[15:8])
  );

  spc_station u_station_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .hit_valid      (hit1_valid),
    .hit_ready      (hit1_ready),
    .hit_data       (hit1_data),
    .tpl_valid      (tpl_valid),
    .tpl_generation (tpl_generation),
    .tpl_row_index  (tpl_row_index),
    .tpl_row        (tpl_row),
    .win_close      (win_close),
    .win_bx         (win_bx),
    .seg_valid      (station_valid[1]),
    .seg_data       (station_data[159:80]),
    .ring_in_frame  (chain_frame[1]),
    .ring_in_data   (chain_data[15:8]),
    .ring_out_frame (chain_frame[2]),
    .ring_out_data  (chain_data[23:16])
  );

  spc_station u_station_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .hit_valid      (hit2_valid),
    .hit_ready      (hit2_ready),
    .hit_data       (hit2_data),
    .tpl_valid      (tpl_valid),
    .tpl_generation (tpl_generation),
    .tpl_row_index  (tpl_row_index),
    .tpl_row        (tpl_row),
    .win_close      (win_close),
    .win_bx         (win_bx),
    .seg_valid      (station_valid[2]),
    .seg_data       (station_data[239:160]),
    .ring_in_frame  (chain_frame[2]),
    .ring_in_data   (chain_data[23:16]),
    .ring_out_frame (chain_frame[3]),
    .ring_out_data  (chain_data[31:24])
  );

  spc_station u_station_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .hit_valid      (hit3_valid),
    .hit_ready      (hit3_ready),
    .hit_data       (hit3_data),
    .tpl_valid      (tpl_valid),
    .tpl_generation (tpl_generation),
    .tpl_row_index  (tpl_row_index),
    .tpl_row        (tpl_row),
    .win_close      (win_close),
    .win_bx         (win_bx),
    .seg_valid      (station_valid[3]),
    .seg_data       (station_data[319:240]),
    .ring_in_frame  (chain_frame[3]),
    .ring_in_data   (chain_data[31:24]),
    .ring_out_frame (chain_frame[4]),
    .ring_out_data  (chain_data[39:32])
  );

  // ==========================================================================
  // Mirror filter and ranker
  // ==========================================================================

  logic         pair_ready;
  logic [7:0]   item_valid;
  logic [639:0] item_data;
  logic [2:0]   mirror_count;
  logic [2:0]   overflow_count;
  logic [1:0]   sent_count;

  spc_mirror_filter u_mirror_filter (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .scan_en       (scan_en),
    .segment_first (segment_first),
    .station_valid (station_valid),
    .station_data  (station_data),
    .pair_ready    (pair_ready),
    .item_valid    (item_valid),
    .item_data     (item_data),
    .mirror_count  (mirror_count)
  );

  spc_ranker u_ranker (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .scan_en        (scan_en),
    .pair_ready     (pair_ready),
    .item_valid     (item_valid),
    .item_data      (item_data),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .overflow_count (overflow_count),
    .sent_count     (sent_count)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  spc_top_counters u_counters (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .scan_en        (scan_en),
    .realign        (realign),
    .sent_count     (sent_count),
    .mirror_count   (mirror_count),
    .overflow_count (overflow_count),
    .write_refused  (write_refused),
    .counters       (counters)
  );

endmodule
