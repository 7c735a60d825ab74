// =============================================================================
// scan_tb.sv  shift test through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD      = 40.0;
  localparam int  WALK_END    = CHAINS + 16;
  localparam int  TOGGLE_END  = WALK_END + 32;
  localparam int  STREAM      = TOGGLE_END + LONGEST + 8;
  localparam int  CYCLES      = STREAM + LONGEST + 2;
  localparam int  SHOWN       = 4;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"
  `include "scan_chip_selects.svh"

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Each chain gets a walking 1, then 0101, then a pseudo-random stream, which
  // together are longer than the longest chain. The position of the 1 and the
  // random seed differ from chain to chain, so that two chains crossed inside
  // the netlist cannot pass for each other.

  logic pattern [CHAINS][STREAM];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h3D5B);
      for (int t = 0; t < STREAM; t++) begin
        if (t < WALK_END) begin
          pattern[chain][t] = (t == chain + 1);
        end else if (t < TOGGLE_END) begin
          pattern[chain][t] = (t + chain) % 2;
        end else begin
          pattern[chain][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM chip selects
  // ---------------------------------------------------------------------------
  // Sampled on the rising edge, where the SRAM registers them. A chip select
  // at X cannot be shown to be off, so it counts as an event like a 0. The
  // first event at 0 and the first at X of each pin are printed.

  int select_events [CHIP_SELECTS > 0 ? CHIP_SELECTS : 1];
  int select_unknown [CHIP_SELECTS > 0 ? CHIP_SELECTS : 1];
  int select_cycle = 0;

  always @(posedge clk) begin
    if (scan_en)
      for (int pin = 0; pin < CHIP_SELECTS; pin++)
        if (chip_select[pin] !== 1'b1) begin
          select_events[pin]++;
          if (chip_select[pin] !== 1'b0) select_unknown[pin]++;
          if (chip_select[pin] === 1'b0 ? select_events[pin] - select_unknown[pin] == 1 : select_unknown[pin] == 1)
            $display("chip select: cycle %0d %s at %b with scan_en high",
                     select_cycle, chip_select_pin(pin), chip_select[pin]);
        end
    select_cycle++;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Inputs are changed and outputs read on the falling edge. A bit put on
  // scan_in must reach scan_out exactly L falling edges later, where L is the
  // chain's flop count.

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int failed;
    int selects_on;
    int select_total;
    int unknown_total;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - int'(LENGTHS[32*chain +: 32]);
        if (index >= 0 && index < STREAM) begin
          expected = pattern[chain][index] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN)
              $display("chain %0d: cycle %0d scan_out %b, expected %b (bit %0d of the stream)",
                       chain, cycle, scan_out[chain], expected, index);
          end
        end
        scan_in[chain] = (cycle < STREAM) ? pattern[chain][cycle] : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  compared %6d  errors %6d", chain, LENGTHS[32*chain +: 32],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != STREAM) failed++;
    end

    selects_on    = 0;
    select_total  = 0;
    unknown_total = 0;
    for (int pin = 0; pin < CHIP_SELECTS; pin++) begin
      $display("chip select %s  events %4d  at 0 %4d  at X %4d", chip_select_pin(pin), select_events[pin],
               select_events[pin] - select_unknown[pin], select_unknown[pin]);
      select_total  += select_events[pin];
      unknown_total += select_unknown[pin];
      if (select_events[pin] != 0) selects_on++;
    end

    if (!WATCH_CHIP_SELECTS) begin
      if (failed != 0) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $fatal(1);
      end else begin
        $display("SCAN PASS: %0d chains, %0d cycles at %.0f ns", CHAINS, CYCLES, PERIOD);
        $finish;
      end
    end else begin
      $display("chip selects: %0d SRAMs, %0d pins watched, %0d events (%0d at X) on %0d pins in %0d cycles",
               SRAMS, CHIP_SELECTS, select_total, unknown_total, selects_on, select_cycle);
      if (CHIP_SELECTS == 0) begin
        $display("SCAN FAIL: %0d of %0d chains, no chip select watched", failed, CHAINS);
        $fatal(1);
      end else if (failed != 0 || selects_on != 0) begin
        $display("SCAN FAIL: %0d of %0d chains, %0d of %0d chip selects on during shift", failed, CHAINS,
                 selects_on, CHIP_SELECTS);
        $fatal(1);
      end else begin
        $display("SCAN PASS: %0d chains, %0d chip selects of %0d SRAMs off, %0d cycles at %.0f ns",
                 CHAINS, CHIP_SELECTS, SRAMS, CYCLES, PERIOD);
        $finish;
      end
    end
  end

endmodule
