// ============================================================================
// spc_top_ring.sv
// Top ring node, registers and command handshake
// ============================================================================

module spc_top_ring (
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        ring_in_frame,
  input  logic [7:0]  ring_in_data,
  output logic        node_out_frame,
  output logic [7:0]  node_out_data,
  input  logic        return_in_frame,
  input  logic [7:0]  return_in_data,
  output logic        ring_out_frame,
  output logic [7:0]  ring_out_data,

  output logic        clk_up,
  output logic        configured,
  output logic [5:0]  link_delay,
  output logic        sram_write,
  output logic        sram_read,
  output logic        set_select,
  output logic [10:0] command_address,
  output logic [31:0] command_data,
  input  logic        store_reply_valid,
  input  logic        store_reply_error,
  input  logic [31:0] store_reply_data,
  input  logic [79:0] counters
);

  // ==========================================================================
  // Ring clock and reset
  // ==========================================================================

  logic ring_clock;
  logic ring_reset_n;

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

  // ==========================================================================
  // Ring node and return register
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h02;
  localparam logic [7:0]  ADDR_SRAM_ADDR  = 8'h03;
  localparam logic [7:0]  ADDR_SRAM_WRITE = 8'h04;
  localparam logic [7:0]  ADDR_SRAM_READ  = 8'h05;
  localparam logic [7:0]  ADDR_RDATA      = 8'h06;
  localparam logic [7:0]  ADDR_SET_SELECT = 8'h07;
  localparam logic [7:0]  ADDR_COUNTER    = 8'h08;
  localparam logic [31:0] TOP_ID          = 32'h5350_4354;
  localparam logic [1:0]  OP_WRITE        = 2'd2;

  // Command kinds carried over the handshake
  localparam logic [2:0]  KIND_NONE       = 3'd0;
  localparam logic [2:0]  KIND_SRAM_WRITE = 3'd1;
  localparam logic [2:0]  KIND_SRAM_READ  = 3'd2;
  localparam logic [2:0]  KIND_SET_SELECT = 3'd3;
  localparam logic [2:0]  KIND_COUNTER    = 3'd4;

  logic [1:0]  access_op;
  logic [7:0]  access_address;
  logic        access_refuse;
  logic [31:0] read_data;
  logic        write_valid;
  logic [31:0] write_data;

  spc_ring_node u_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_en),
    .in_frame       (ring_in_frame),
    .in_data        (ring_in_data),
    .out_frame      (node_out_frame),
    .out_data       (node_out_data),
    .access_op      (access_op),
    .access_address (access_address),
    .access_refuse  (access_refuse),
    .read_data      (read_data),
    .write_valid    (write_valid),
    .write_data     (write_data)
  );

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= return_in_frame;
      ring_out_data  <= return_in_data;
    end
  end

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  logic        ring_up;
  logic        ring_ready;
  logic        response_valid;
  logic [32:0] response_data;
  logic        ring_configured;

  // CONTROL
  logic       control_write;
  logic       control_clk;
  logic [5:0] control_value;

  assign control_write = write_valid && (access_address == ADDR_CONTROL);

  spc_clock_gate u_control_gate (
    .clk         (ring_clock),
    .enable      (control_write),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      control_value <= 6'd8;
    end else begin
      control_value <= write_data[5:0];
    end
  end

  // Command decode
  logic       command_address_hit;
  logic [2:0] write_kind;
  logic       command_write;

  always_comb begin
    case (access_address)
      ADDR_SRAM_WRITE: write_kind = KIND_SRAM_WRITE;
      ADDR_SRAM_READ:  write_kind = KIND_SRAM_READ;
      ADDR_SET_SELECT: write_kind = KIND_SET_SELECT;
      ADDR_COUNTER:    write_kind = KIND_COUNTER;
      default:         write_kind = KIND_NONE;
    endcase
  end

  assign command_address_hit = (write_kind != KIND_NONE);
  assign command_write       = write_valid && command_address_hit;

  // SRAM_ADDR, advanced after every SRAM command that is taken
  logic        sram_address_write;
  logic        sram_address_advance;
  logic        sram_address_clk;
  logic [10:0] sram_address;
  logic [10:0] sram_address_next;

  assign sram_address_write   = write_valid && (access_address == ADDR_SRAM_ADDR);
  assign sram_address_advance = command_write && ((write_kind == KIND_SRAM_WRITE) || (write_kind == KIND_SRAM_READ));

  always_comb begin
    if (sram_address_write) begin
      sram_address_next = write_data[10:0];
    end else if (sram_address[10:8] == 3'd7) begin
      sram_address_next = {3'd0, sram_address[7:0] + 8'd1};
    end else begin
      sram_address_next = {sram_address[10:8] + 3'd1, sram_address[7:0]};
    end
  end

  spc_clock_gate u_sram_address_gate (
    .clk         (ring_clock),
    .enable      (sram_address_write || sram_address_advance),
    .test_enable (scan_en),
    .gated_clk   (sram_address_clk)
  );

  always_ff @(posedge sram_address_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      sram_address <= 11'd0;
    end else begin
      sram_address <= sram_address_next;
    end
  end

  // Command register, held until the handshake takes it
  logic        command_clk;
  logic [2:0]  pending_kind;
  logic [10:0] pending_address;
  logic [31:0] pending_data;

  spc_clock_gate u_command_gate (
    .clk         (ring_clock),
    .enable      (command_write),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      pending_kind    <= KIND_NONE;
      pending_address <= 11'd0;
      pending_data    <= 32'd0;
    end else begin
      pending_kind    <= write_kind;
      pending_address <= sram_address;
      pending_data    <= write_data;
    end
  end

  // Command state
  logic busy;
  logic error;
  logic cancelled;
  logic command_pending;
  logic command_sent;
  logic copy_pending;
  logic copy_needed;
  logic launch;
  logic cancel;

  // configured leaves the ring reset in the same cycle as ring_up, so a
  // ring reset alone never sends the reset value as a copy.
  assign busy        = command_pending || command_sent;
  assign copy_needed = copy_pending || !ring_configured;
  assign launch      = ring_ready && (command_pending || copy_needed);
  assign cancel      = busy && !ring_up;

  assign access_refuse = (access_op == OP_WRITE) && command_address_hit && (busy || !ring_up);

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
    end else if (control_write) begin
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

  // RDATA and error
  logic        result_update;
  logic        result_clk;
  logic [31:0] result_value;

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
      result_value <= 32'd0;
    end else begin
      error        <= response_data[32];
      result_value <= response_data[31:0];
    end
  end

  // Read mux
  always_comb begin
    case (access_address)
      ADDR_ID:        read_data = TOP_ID;
      ADDR_CONTROL:   read_data = {26'd0, control_value};
      ADDR_STATUS:    read_data = {28'd0, ring_configured, cancelled, error, busy};
      ADDR_SRAM_ADDR: read_data = {21'd0, sram_address};
      ADDR_RDATA:     read_data = result_value;
      default:        read_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Handshake to the clk domain
  // ==========================================================================

  // Request word {copy, link_delay, kind, SRAM address, data}
  logic [52:0] request_data;
  logic        command_valid;
  logic [52:0] channel_data;
  logic        reply_valid;
  logic [32:0] reply_data;

  assign request_data = {copy_needed, control_value, command_pending ? pending_kind : KIND_NONE, pending_address, pending_data};

  spc_cmd_channel #(
    .REQUEST_WIDTH  (53),
    .RESPONSE_WIDTH (33)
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
    .command_data   (channel_data),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data)
  );

  spc_sync u_configured_sync (
    .clk   (ring_clock),
    .rst_n (ring_reset_n),
    .d     (configured),
    .q     (ring_configured)
  );

  // ==========================================================================
  // Clock domain side
  // ==========================================================================

  logic       copy_load;
  logic       copy_clk;
  logic [2:0] channel_kind;

  assign copy_load       = command_valid && channel_data[52];
  assign channel_kind    = channel_data[45:43];
  assign command_address = channel_data[42:32];
  assign command_data    = channel_data[31:0];

  spc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // The copy keeps its value through a ring reset alone
  always_ff @(posedge copy_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      link_delay <= 6'd8;
    end else begin
      link_delay <= channel_data[51:46];
    end
  end

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      configured <= 1'b0;
    end else if (copy_load) begin
      configured <= 1'b1;
    end
  end

  assign sram_write = command_valid && (channel_kind == KIND_SRAM_WRITE);
  assign sram_read  = command_valid && (channel_kind == KIND_SRAM_READ);
  assign set_select = command_valid && (channel_kind == KIND_SET_SELECT);

  // Counter read and copy-only transfers reply at once, store commands
  // reply when the template store has finished.
  logic        counter_read;
  logic [3:0]  counter_number;
  logic [15:0] counter_value;
  logic        local_reply;

  assign counter_read   = channel_kind == KIND_COUNTER;
  assign counter_number = command_data[3:0];
  assign local_reply    = command_valid && !sram_write && !sram_read && !set_select;

  always_comb begin
    counter_value = 16'd0;
    for (int i = 0; i < 5; i++) begin
      if (counter_read && (counter_number == i[3:0])) begin
        counter_value = counters[16*i +: 16];
      end
    end
  end

  assign reply_valid = local_reply || store_reply_valid;

  always_comb begin
    if (store_reply_valid) begin
      reply_data = {store_reply_error, store_reply_data};
    end else begin
      reply_data = {counter_read && (counter_number > 4'd4), 16'd0, counter_value};
    end
  end

endmodule
