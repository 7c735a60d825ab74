// =============================================================================
// fourstate_tb.sv  control outputs known after reset, X start
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_PERIOD  = 12.475;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_TIME  = 400.0;
  localparam int  SETTLE      = 4;
  localparam int  CYCLES      = 500;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Every data input is held at 0, test_mode and scan_en included.

`ifdef SPC_TOP
  localparam int READY  = 4;
  localparam int VALID  = 2;
  localparam int CHAINS = 20;
`else
  localparam int READY  = 1;
  localparam int VALID  = 1;
  localparam int CHAINS = 4;
`endif

  wire [READY-1:0]  hit_ready;
  wire [VALID-1:0]  seg_valid;
  wire [CHAINS-1:0] scan_out;
  wire              ring_out_frame;

`ifdef SPC_TOP
  spc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .hit0_valid     (1'b0),
    .hit1_valid     (1'b0),
    .hit2_valid     (1'b0),
    .hit3_valid     (1'b0),
    .hit0_ready     (hit_ready[0]),
    .hit1_ready     (hit_ready[1]),
    .hit2_ready     (hit_ready[2]),
    .hit3_ready     (hit_ready[3]),
    .hit0_data      (32'd0),
    .hit1_data      (32'd0),
    .hit2_data      (32'd0),
    .hit3_data      (32'd0),
    .bc0            (1'b0),
    .seg_valid      (seg_valid),
    .seg_data       (),
    .ring_in_frame  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  ()
  );
`else
  spc_station dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .hit_valid      (1'b0),
    .hit_ready      (hit_ready),
    .hit_data       (32'd0),
    .tpl_valid      (1'b0),
    .tpl_generation (1'b0),
    .tpl_row_index  (4'd0),
    .tpl_row        (256'd0),
    .win_close      (1'b0),
    .win_bx         (12'd0),
    .seg_valid      (seg_valid),
    .seg_data       (),
    .ring_in_frame  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  initial begin
    #(RESET_TIME);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs are read in the middle of their own clock's cycle. The last time
  // each group read X, reset included, goes to the summary.

  int   clk_cycles  = 0;
  int   ring_cycles = 0;
  int   unknown [4];
  real  last_unknown [4];
  string group_name [4];

  initial begin
    group_name[0] = "hit_ready";
    group_name[1] = "seg_valid";
    group_name[2] = "scan_out";
    group_name[3] = "ring_out_frame";
    for (int group = 0; group < 4; group++) begin
      unknown[group]      = 0;
      last_unknown[group] = -1.0;
    end
  end

  task automatic sample(input int group, input logic known, input bit judged, input string value);
    if (known) return;
    last_unknown[group] = $realtime;
    if (!judged) return;
    unknown[group]++;
    if (unknown[group] <= 4)
      $display("%0.3f ns: %s = %s", $realtime, group_name[group], value);
  endtask

  always @(negedge clk) begin
    bit judged;
    if (rst_n) clk_cycles++;
    judged = clk_cycles > SETTLE;
    sample(0, !$isunknown(hit_ready), judged, $sformatf("%b", hit_ready));
    sample(1, !$isunknown(seg_valid), judged, $sformatf("%b", seg_valid));
    sample(2, !$isunknown(scan_out),  judged, $sformatf("%b", scan_out));
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n) ring_cycles++;
    sample(3, !$isunknown(ring_out_frame), ring_cycles > SETTLE, $sformatf("%b", ring_out_frame));
  end

  initial begin
    int failed;

    wait (rst_n);
    wait (clk_cycles == CYCLES);

    failed = 0;
    $display("%-16s %10s %16s", "output", "X samples", "last X at (ns)");
    for (int group = 0; group < 4; group++) begin
      $display("%-16s %10d %16.3f", group_name[group], unknown[group], last_unknown[group]);
      if (unknown[group] != 0) failed++;
    end
    $display("reset released at %0.1f ns, judged from %0d cycles after it for %0d clk and %0d ring_clk cycles",
             RESET_TIME, SETTLE, CYCLES - SETTLE, ring_cycles - SETTLE);

    if (failed != 0) begin
      $display("FOURSTATE FAIL: %0d output groups unknown after reset", failed);
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
