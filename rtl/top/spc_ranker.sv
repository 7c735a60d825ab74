// ============================================================================
// spc_ranker.sv
// Best four segments of a crossing
// ============================================================================

module spc_ranker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pair_ready,
  input  logic [7:0]   item_valid,
  input  logic [639:0] item_data,

  output logic [1:0]   seg_valid,
  output logic [159:0] seg_data,
  output logic [2:0]   overflow_count,
  output logic [1:0]   sent_count
);

  // ==========================================================================
  // Rank
  // ==========================================================================

  // Item order already gives the lower station first and best before
  // second, so only quality and votes are compared. On equal keys the lower
  // item wins.
  logic [10:0] key [8];
  logic [7:0]  beaten_by [8];
  logic [2:0]  rank [8];

  for (genvar i = 0; i < 8; i++) begin : g_key
    assign key[i] = {item_data[80*i + 61 +: 4], item_data[80*i + 42 +: 7]};
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beaten_by[i] = 8'd0;
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = j + 1; i < 8; i++) begin
        beaten_by[i][j] = item_valid[j] && (key[j] >= key[i]);
        beaten_by[j][i] = item_valid[i] && (key[i] > key[j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        rank[i] = rank[i] + {2'd0, beaten_by[i][j]};
      end
    end
  end

  logic [7:0] select_next [4];
  logic [7:0] past_fourth_next;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++) begin
        select_next[r][i] = item_valid[i] && (rank[i] == r[2:0]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      past_fourth_next[i] = item_valid[i] && rank[i][2];
    end
  end

  // ==========================================================================
  // Select
  // ==========================================================================

  logic [7:0] select [4];
  logic [7:0] past_fourth;
  logic       select_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        select[r] <= 8'd0;
      end
      past_fourth  <= 8'd0;
      select_ready <= 1'b0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        select[r] <= select_next[r];
      end
      past_fourth  <= past_fourth_next;
      select_ready <= pair_ready;
    end
  end

  always_comb begin
    overflow_count = 3'd0;
    for (int i = 0; i < 8; i++) begin
      overflow_count = overflow_count + {2'd0, past_fourth[i]};
    end
  end

  logic [79:0] chosen_data [4];
  logic [3:0]  chosen_valid;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      chosen_data[r]  = 80'd0;
      chosen_valid[r] = |select[r];
      for (int i = 0; i < 8; i++) begin
        chosen_data[r] = chosen_data[r] | (item_data[80*i +: 80] & {80{select[r][i]}});
      end
    end
  end

  // ==========================================================================
  // Ranked segments
  // ==========================================================================

  logic        ranked_clk;
  logic [79:0] ranked_data [4];
  logic [3:0]  ranked_valid;
  logic        output_first;
  logic        output_second;

  spc_clock_gate u_ranked_gate (
    .clk         (clk),
    .enable      (select_ready),
    .test_enable (scan_en),
    .gated_clk   (ranked_clk)
  );

  always_ff @(posedge ranked_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        ranked_data[r] <= 80'd0;
      end
      ranked_valid <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        ranked_data[r] <= chosen_data[r];
      end
      ranked_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_first  <= 1'b0;
      output_second <= 1'b0;
    end else begin
      output_first  <= select_ready;
      output_second <= output_first;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [1:0] seg_valid_next;
  logic       output_clk;

  always_comb begin
    seg_valid_next = 2'd0;
    if (output_first) begin
      seg_valid_next = ranked_valid[1:0];
    end else if (output_second) begin
      seg_valid_next = ranked_valid[3:2];
    end
  end

  assign sent_count = {1'b0, seg_valid_next[0]} + {1'b0, seg_valid_next[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 2'd0;
    end else begin
      seg_valid <= seg_valid_next;
    end
  end

  spc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_first || output_second),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_data <= 160'd0;
    end else if (output_first) begin
      seg_data <= {ranked_data[1], ranked_data[0]};
    end else begin
      seg_data <= {ranked_data[3], ranked_data[2]};
    end
  end

endmodule
