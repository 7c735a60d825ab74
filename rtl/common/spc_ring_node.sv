// ============================================================================
// spc_ring_node.sv
// Register ring frame engine
// ============================================================================

module spc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        in_frame,
  input  logic [7:0]  in_data,
  output logic        out_frame,
  output logic [7:0]  out_data,

  output logic [1:0]  access_op,
  output logic [7:0]  access_address,
  input  logic        access_refuse,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [31:0] write_data
);

  // --------------------------------------------------------------------------
  // Byte position and target
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  logic [2:0] position;
  logic       target;
  logic       access_valid;
  logic [1:0] accepted_op;

  // Frame start
  // A frame starts only at a byte that follows a cycle with in_frame low
  // seen out of reset. A node released from reset inside a frame would
  // otherwise take a later byte as the hop and pass the rest on as a frame.
  logic idle;
  logic taken;
  logic live;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      idle  <= 1'b0;
      taken <= 1'b0;
    end else begin
      idle  <= !in_frame;
      taken <= live;
    end
  end

  assign live = in_frame && (idle || taken);

  logic at_hop;
  logic at_address;
  logic at_command;
  logic at_data;
  logic at_last;

  assign at_hop     = live && (position == 3'd0);
  assign at_address = live && (position == 3'd1) && target;
  assign at_command = live && (position == 3'd2) && target;
  assign at_data    = live && (position >= 3'd3) && (position <= 3'd6) && target;
  assign at_last    = live && (position == 3'd6) && target;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 3'd0;
    end else if (!live) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      target <= 1'b0;
    end else if (at_hop) begin
      target <= (in_data == 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic address_clk;

  spc_clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      (at_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_address <= 8'd0;
    end else begin
      access_address <= in_data;
    end
  end

  // The all-zero command byte passes untouched even at the target.
  assign access_valid = at_command && (in_data != 8'd0);
  assign access_op    = in_data[1:0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      accepted_op <= 2'd0;
    end else if (!live) begin
      accepted_op <= 2'd0;
    end else if (at_command) begin
      accepted_op <= (access_valid && !access_refuse) ? in_data[1:0] : 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Data bytes
  // --------------------------------------------------------------------------

  // One register serves both directions: it is loaded with the read value
  // as the command byte passes and then shifts the frame's data bytes in.
  logic        load_read;
  logic        data_enable;
  logic        data_clk;
  logic [31:0] data_shift;

  assign load_read   = access_valid && !access_refuse && (access_op == OP_READ);
  assign data_enable = load_read || at_data;

  spc_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_shift <= 32'd0;
    end else if (at_data) begin
      data_shift <= {in_data, data_shift[31:8]};
    end else begin
      data_shift <= read_data;
    end
  end

  assign write_data = data_shift;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= at_last && (accepted_op == OP_WRITE);
    end
  end

  // --------------------------------------------------------------------------
  // Forwarded byte
  // --------------------------------------------------------------------------

  logic [7:0] next_data;

  always_comb begin
    next_data = in_data;
    if (at_hop) begin
      next_data = in_data - 8'd1;
    end else if (access_valid) begin
      next_data = {!access_refuse, access_refuse, in_data[5:0]};
    end else if (at_data && (accepted_op == OP_READ)) begin
      next_data = data_shift[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_frame <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_frame <= live;
      out_data  <= next_data;
    end
  end

endmodule
