// ============================================================================
// spc_station_ring.sv
// Station ring node, registers and configuration copy
// ============================================================================

// Both reset pins also feed the far end of the handshake through a
// synchronizer.
/* verilator lint_off SYNCASYNCNET */
module spc_station_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
/* verilator lint_on SYNCASYNCNET */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data,
  output logic         cfg_ready,
  output logic         cfg_enable,
  output logic         cfg_require4,
  output logic         cfg_second_enable,
  output logic [3:0]   cfg_min_quality,
  input  logic [143:0] counters
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ring_clock;
  logic ring_reset_n;
  logic clk_reset_n;

  spc_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  spc_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  spc_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_reset_n)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_COUNTER = 8'h03;
  localparam logic [7:0]  ADDR_RDATA   = 8'h04;
  localparam logic [31:0] STATION_ID   = 32'h5350_4353;
  localparam logic [1:0]  OP_WRITE     = 2'd2;

  logic [1:0]  access_op;
  logic [7:0]  access_address;
  logic        access_refuse;
  logic [31:0] read_data;
  logic        write_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic        clk_up;
  /* verilator lint_on UNUSEDSIGNAL */

  spc_ring_node u_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_en),
    .in_frame       (ring_in_frame),
    .in_data        (ring_in_data),
    .out_frame      (ring_out_frame),
    .out_data       (ring_out_data),
    .access_op      (access_op),
    .access_address (access_address),
    .access_refuse  (access_refuse),
    .read_data      (read_data),
    .write_valid    (write_valid),
    .write_data     (write_data)
  );

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  logic        ring_up;
  logic        ring_ready;
  logic        response_valid;
  logic [16:0] response_data;
  logic        configured;

  logic       config_write;
  logic       config_clk;
  logic [6:0] config_value;

  assign config_write = write_valid && (access_address == ADDR_CONFIG);

  spc_clock_gate u_config_gate (
    .clk         (ring_clock),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Fields {min_quality, second_enable, require4, enable}, bit 3 unused
  always_ff @(posedge config_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      config_value <= 7'b0000_101;
    end else begin
      config_value <= {write_data[7:4], write_data[2:0]};
    end
  end

  // Command state
  logic       command_write;
  logic       command_pending;
  logic       command_sent;
  logic [3:0] command_number;
  logic       busy;
  logic       error;
  logic       cancelled;
  logic       copy_pending;
  logic       copy_needed;
  logic       launch;
  logic       cancel;

  // configured leaves the ring reset in the same cycle as ring_up, so a
  // ring reset alone never sends the reset value as a copy.
  assign busy          = command_pending || command_sent;
  assign command_write = write_valid && (access_address == ADDR_COUNTER);
  assign copy_needed   = copy_pending || !configured;
  assign launch        = ring_ready && (command_pending || copy_needed);
  assign cancel        = busy && !ring_up;

  assign access_refuse = (access_op == OP_WRITE) && (access_address == ADDR_COUNTER) && (busy || !ring_up);

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_number <= 4'd0;
    end else if (command_write) begin
      command_number <= write_data[3:0];
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_pending <= 1'b0;
      command_sent    <= 1'b0;
    end else if (cancel) begin
      command_pending <= 1'b0;
      command_sent    <= 1'b0;
    end else if (command_write) begin
      command_pending <= 1'b1;
    end else if (launch && command_pending) begin
      command_pending <= 1'b0;
      command_sent    <= 1'b1;
    end else if (response_valid) begin
      command_sent    <= 1'b0;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      copy_pending <= 1'b0;
    end else if (config_write) begin
      copy_pending <= 1'b1;
    end else if (launch) begin
      copy_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      cancelled <= 1'b0;
    end else if (cancel) begin
      cancelled <= 1'b1;
    end else if (write_valid && (access_address == ADDR_STATUS) && write_data[2]) begin
      cancelled <= 1'b0;
    end
  end

  // Command response
  logic        result_update;
  logic        result_clk;
  logic [15:0] result_value;

  assign result_update = response_valid && command_sent;

  spc_clock_gate u_result_gate (
    .clk         (ring_clock),
    .enable      (result_update),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      error        <= 1'b0;
      result_value <= 16'd0;
    end else begin
      error        <= response_data[16];
      result_value <= response_data[15:0];
    end
  end

  // Read mux
  always_comb begin
    case (access_address)
      ADDR_ID:     read_data = STATION_ID;
      ADDR_CONFIG: read_data = {24'd0, config_value[6:3], 1'b0, config_value[2:0]};
      ADDR_STATUS: read_data = {28'd0, configured, cancelled, error, busy};
      ADDR_RDATA:  read_data = {16'd0, result_value};
      default:     read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Handshake to the clk domain
  // ==========================================================================

  // Request word {copy, min_quality, second_enable, require4, enable,
  // counter command, counter number}
  logic [12:0] request_data;
  logic        command_valid;
  logic [12:0] command_data;
  logic        reply_valid;
  logic [16:0] reply_data;

  assign request_data = {copy_needed, config_value, command_pending, command_number};

  spc_cmd_channel #(
    .REQUEST_WIDTH  (13),
    .RESPONSE_WIDTH (17)
  ) u_channel (
    .scan_en        (scan_en),
    .ring_clk       (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .rst_n          (rst_n),
    .ring_up        (ring_up),
    .ring_ready     (ring_ready),
    .request_valid  (launch),
    .request_data   (request_data),
    .response_valid (response_valid),
    .response_data  (response_data),
    .clk            (clk),
    .clk_reset_n    (clk_reset_n),
    .ring_rst_n     (ring_rst_n),
    .clk_up         (clk_up),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  spc_sync u_configured_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (cfg_ready),
    .q     (configured)
  );

  // ==========================================================================
  // Clock domain copy and counter read
  // ==========================================================================

  logic copy_load;
  logic copy_clk;

  assign copy_load = command_valid && command_data[12];

  spc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The copies keep their value through a ring reset alone
  always_ff @(posedge copy_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      cfg_min_quality   <= 4'd0;
      cfg_second_enable <= 1'b0;
      cfg_require4      <= 1'b0;
      cfg_enable        <= 1'b0;
    end else begin
      cfg_min_quality   <= command_data[11:8];
      cfg_second_enable <= command_data[7];
      cfg_require4      <= command_data[6];
      cfg_enable        <= command_data[5];
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      cfg_ready <= 1'b0;
    end else if (copy_load) begin
      cfg_ready <= 1'b1;
    end
  end

  // Counter select
  logic        counter_read;
  logic [3:0]  counter_number;
  logic        counter_unused;
  logic [15:0] counter_value;

  assign counter_read   = command_data[4];
  assign counter_number = command_data[3:0];
  assign counter_unused = counter_number > 4'd8;

  always_comb begin
    counter_value = 16'd0;
    for (int i = 0; i < 9; i++) begin
      if (counter_read && (counter_number == i[3:0])) begin
        counter_value = counters[16*i +: 16];
      end
    end
  end

  assign reply_valid = command_valid;
  assign reply_data  = {counter_read && counter_unused, counter_value};

endmodule
