// ============================================================================
// spc_cmd_channel.sv
// Toggle handshake between ring and clk domains
// ============================================================================

module spc_cmd_channel #(
  parameter int REQUEST_WIDTH  = 8,
  parameter int RESPONSE_WIDTH = 8
) (
  input  logic                      scan_en,

  // Ring end
  input  logic                      ring_clk,
  input  logic                      ring_reset_n,
  input  logic                      rst_n,
  output logic                      ring_up,
  output logic                      ring_ready,
  input  logic                      request_valid,
  input  logic [REQUEST_WIDTH-1:0]  request_data,
  output logic                      response_valid,
  output logic [RESPONSE_WIDTH-1:0] response_data,

  // Clock end
  input  logic                      clk,
  input  logic                      clk_reset_n,
  input  logic                      ring_rst_n,
  output logic                      clk_up,
  output logic                      command_valid,
  output logic [REQUEST_WIDTH-1:0]  command_data,
  input  logic                      reply_valid,
  input  logic [RESPONSE_WIDTH-1:0] reply_data
);

  // ==========================================================================
  // Ring end
  // ==========================================================================

  // Each end sits in its own domain reset and is cleared synchronously
  // while the other domain's reset pin, seen through a synchronizer, is low.
  spc_sync u_ring_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (rst_n),
    .q     (ring_up)
  );

  logic                     request_toggle;
  logic                     in_flight;
  logic                     launch;
  logic                     request_clk;
  logic [REQUEST_WIDTH-1:0] request_hold;

  assign ring_ready = ring_up && !in_flight;
  assign launch     = request_valid && ring_ready;

  spc_clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // The hold register has no reset. Cleared by a ring reset, it would
  // change under a command that the clock end is executing in that cycle.
  always_ff @(posedge request_clk) begin
    request_hold <= request_data;
  end

  // The response toggle passes one more stage after its synchronizer, so
  // ring_up falls no later than a toggle cleared by the same rst_n.
  logic response_toggle;
  logic response_sync;
  logic response_stage;
  logic response_seen;
  logic response_event;

  spc_sync u_response_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      response_stage <= 1'b0;
      response_seen  <= 1'b0;
    end else begin
      response_stage <= response_sync;
      response_seen  <= response_stage;
    end
  end

  assign response_event = response_stage ^ response_seen;
  assign response_valid = ring_up && in_flight && response_event;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request_toggle <= 1'b0;
      in_flight      <= 1'b0;
    end else if (!ring_up) begin
      request_toggle <= 1'b0;
      in_flight      <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
      in_flight      <= 1'b1;
    end else if (response_event) begin
      in_flight      <= 1'b0;
    end
  end

  // ==========================================================================
  // Clock end
  // ==========================================================================

  spc_sync u_clk_up_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (ring_rst_n),
    .q     (clk_up)
  );

  logic request_sync;
  logic request_seen;

  spc_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_reset_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // The command executes one cycle after its toggle is seen, and only while
  // clk_up is still high. A toggle made by a ring reset is seen at most one
  // cycle before clk_up falls, so it never executes the held command again.
  logic request_event;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      request_event <= 1'b0;
    end else begin
      request_event <= clk_up && (request_sync ^ request_seen);
    end
  end

  assign command_data  = request_hold;
  assign command_valid = clk_up && request_event && (request_hold != '0);

  logic                      reply_clk;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  spc_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_valid),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  // No reset, as for the request word. rst_n reaches this end at once but
  // the ring end only through ring_up, so a reply already announced to the
  // ring end must stay here until the ring end has loaded it.
  always_ff @(posedge reply_clk) begin
    response_hold <= reply_data;
  end

  assign response_data = response_hold;

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      response_toggle <= 1'b0;
    end else if (!clk_up) begin
      response_toggle <= 1'b0;
    end else if (reply_valid) begin
      response_toggle <= !response_toggle;
    end
  end

endmodule
