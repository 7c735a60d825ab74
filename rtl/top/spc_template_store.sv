// ============================================================================
// spc_template_store.sv
// Template SRAMs, row sequencer and broadcast
// ============================================================================

module spc_template_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         clk_up,

  input  logic         write_valid,
  input  logic         read_valid,
  input  logic         select_valid,
  input  logic [10:0]  command_address,
  input  logic [31:0]  command_data,
  output logic         reply_valid,
  output logic         reply_error,
  output logic [31:0]  reply_data,
  output logic         write_refused,

  output logic         tpl_valid,
  output logic         tpl_generation,
  output logic [3:0]   tpl_row_index,
  output logic [255:0] tpl_row
);

  // ==========================================================================
  // SRAM pin sequencing
  // ==========================================================================

  // The pin flops have no reset. A synchronized copy of rst_n turns the
  // chip selects off first and clears the other pins two cycles later, so
  // no pin moves asynchronously to the SRAM clock.
  logic pins_enabled;
  logic pins_clear_stage;
  logic pins_cleared_n;

  spc_sync u_pin_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (pins_enabled)
  );

  always_ff @(posedge clk) begin
    pins_clear_stage <= pins_enabled;
    pins_cleared_n   <= pins_clear_stage;
  end

  // ==========================================================================
  // Set select and row sequencer
  // ==========================================================================

  logic [3:0] row;
  logic       set_active;
  logic [3:0] active_set;
  logic       generation;
  logic       select_pending;
  logic [3:0] select_set;
  logic       select_off;
  logic       apply;
  logic       next_active;
  logic [3:0] next_set;
  logic       next_generation;
  logic [3:0] next_row;

  assign apply           = select_pending && (row == 4'd15);
  assign next_active     = apply ? !select_off : set_active;
  assign next_set        = apply ? select_set : active_set;
  assign next_generation = generation ^ apply;
  assign next_row        = row + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row        <= 4'd0;
      set_active <= 1'b0;
      active_set <= 4'd0;
      generation <= 1'b0;
    end else begin
      row        <= next_row;
      set_active <= next_active;
      active_set <= next_set;
      generation <= next_generation;
    end
  end

  // A select waits here for row 0 and is dropped with the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pending <= 1'b0;
      select_set     <= 4'd0;
      select_off     <= 1'b0;
    end else if (!clk_up) begin
      select_pending <= 1'b0;
    end else if (select_valid) begin
      select_pending <= 1'b1;
      select_set     <= command_data[3:0];
      select_off     <= command_data[4];
    end else if (apply) begin
      select_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Port 1 read and broadcast
  // ==========================================================================

  logic       port1_enable_n;
  logic [7:0] port1_address;

  always_ff @(posedge clk) begin
    port1_enable_n <= !(next_active && pins_enabled);
    port1_address  <= pins_cleared_n ? {next_set, next_row} : 8'd0;
  end

  logic read_issued;
  logic read_active;
  logic generation_issued;
  logic generation_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued       <= 1'b0;
      read_active       <= 1'b0;
      generation_issued <= 1'b0;
      generation_read   <= 1'b0;
      tpl_valid         <= 1'b0;
      tpl_generation    <= 1'b0;
      tpl_row_index     <= 4'd0;
    end else begin
      read_issued       <= next_active;
      read_active       <= read_issued;
      generation_issued <= next_generation;
      generation_read   <= generation_issued;
      tpl_valid         <= read_active;
      tpl_generation    <= generation_read;
      tpl_row_index     <= row - 4'd1;
    end
  end

  // ==========================================================================
  // Port 0 access
  // ==========================================================================

  logic        write_ok;
  logic        port0_access;
  logic [7:0]  port0_enable_n;
  logic        port0_write_n;
  logic [7:0]  port0_address;
  logic [31:0] port0_write_data;
  logic        port0_clk;

  assign write_refused = write_valid && set_active && (command_address[7:4] == active_set);
  assign write_ok      = write_valid && !write_refused;
  assign port0_access  = write_ok || read_valid;

  // Every port 0 pin loads on one gated edge, and the gate stays open until
  // the pins are idle again, so a reset at that edge cannot pair a new chip
  // select with an old write enable, address or data.
  logic port0_busy;

  assign port0_busy = (port0_enable_n != 8'hFF) || !port0_write_n;

  spc_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_access || port0_busy || !pins_cleared_n),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    for (int i = 0; i < 8; i++) begin
      port0_enable_n[i] <= !(port0_access && pins_enabled && (command_address[10:8] == i[2:0]));
    end
    port0_write_n    <= !(write_ok && pins_cleared_n);
    port0_address    <= pins_cleared_n ? command_address[7:0] : 8'd0;
    port0_write_data <= pins_cleared_n ? command_data : 32'd0;
  end

  // Port 0 read, captured beside the SRAMs like port 1
  logic       read_stage_1;
  logic       read_stage_2;
  logic       read_done;
  logic [2:0] read_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      read_done    <= 1'b0;
      read_sram    <= 3'd0;
    end else begin
      read_stage_1 <= read_valid;
      read_stage_2 <= read_stage_1;
      read_done    <= read_stage_2;
      if (read_valid) begin
        read_sram <= command_address[10:8];
      end
    end
  end

  // ==========================================================================
  // SRAMs and dout1 capture
  // ==========================================================================

  logic [255:0] port0_read_data;
  logic [255:0] port1_read_data;

  spc_sram u_sram_0 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[0]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[31:0]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[31:0])
  );

  spc_sram u_sram_1 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[1]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[63:32]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[63:32])
  );

  spc_sram u_sram_2 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[2]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[95:64]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[95:64])
  );

  spc_sram u_sram_3 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[3]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[127:96]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[127:96])
  );

  spc_sram u_sram_4 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[4]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[159:128]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[159:128])
  );

  spc_sram u_sram_5 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[5]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[191:160]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[191:160])
  );

  spc_sram u_sram_6 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[6]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[223:192]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[223:192])
  );

  spc_sram u_sram_7 (
    .clk              (clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable_n   (port0_enable_n[7]),
    .port0_write_n    (port0_write_n),
    .port0_mask       (4'hf),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[255:224]),
    .port1_enable_n   (port1_enable_n),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[255:224])
  );

  // One gate per SRAM so that each group of capture flops can sit at its
  // own macro's dout1 pins.
  for (genvar i = 0; i < 8; i++) begin : g_capture
    logic        capture_clk;
    logic [31:0] captured;

    spc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_active),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 32'd0;
      end else begin
        captured <= port1_read_data[32*i +: 32];
      end
    end

    assign tpl_row[32*i +: 32] = captured;
  end

  // ==========================================================================
  // Replies
  // ==========================================================================

  logic        read_clk;
  logic [31:0] read_word;

  spc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_stage_2),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= port0_read_data[32*read_sram +: 32];
    end
  end

  assign reply_valid = write_valid || read_done || apply;
  assign reply_error = write_refused;
  assign reply_data  = read_done ? read_word : 32'd0;

endmodule
