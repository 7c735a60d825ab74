// ============================================================================
// spc_template_port.sv
// Template row pin register and shared vote decode
// ============================================================================

module spc_template_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tpl_valid,
  input  logic         tpl_generation,
  input  logic [255:0] tpl_row,

  // Compare stage
  output logic         row_valid,
  output logic         row_generation,
  output logic [207:0] pattern,
  output logic [3:0]   quality_nonzero,

  // Vote stage, one cycle later
  output logic [15:0]  order_select,
  output logic [31:0]  order_key,
  output logic [15:0]  group_slope,
  output logic [15:0]  group_member,
  output logic [31:0]  bin_group,
  output logic [15:0]  bin_touched
);

  // ==========================================================================
  // Pin register
  // ==========================================================================

  logic [255:0] row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid      <= 1'b0;
      row_generation <= 1'b0;
      row            <= '0;
    end else begin
      row_valid      <= tpl_valid;
      row_generation <= tpl_generation;
      row            <= tpl_row;
    end
  end

  // ==========================================================================
  // Template order by quality, then laterality
  // ==========================================================================

  // The four templates of a row are ranked and grouped by slope once here,
  // so that every slot updates at most four bins with a priority pick.
  logic [7:0] key   [4];
  logic [3:0] slope [4];
  logic [1:0] rank  [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pattern[52*k +: 52] = row[64*k +: 52];
      key[k]             = {row[64*k+60 +: 4], ~row[64*k+52 +: 4]};
      slope[k]           = row[64*k+56 +: 4];
      quality_nonzero[k] = (row[64*k+60 +: 4] != 4'd0);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rank[k] = 2'd0;
      for (int m = 0; m < 4; m++) begin
        if (m != k) begin
          if ((key[m] > key[k]) || ((key[m] == key[k]) && (m < k))) begin
            rank[k] = rank[k] + 2'd1;
          end
        end
      end
    end
  end

  logic [3:0]  ranked_slope [4];
  logic [3:0]  leader;
  logic [15:0] select_next;
  logic [31:0] key_next;
  logic [15:0] slope_next;
  logic [15:0] member_next;
  logic [31:0] group_next;
  logic [15:0] touched_next;

  always_comb begin
    select_next = '0;
    key_next    = '0;
    for (int position = 0; position < 4; position++) begin
      ranked_slope[position] = 4'd0;
      for (int k = 0; k < 4; k++) begin
        if (rank[k] == 2'(position)) begin
          select_next[4*position+k]  = 1'b1;
          key_next[8*position +: 8] |= key[k];
          ranked_slope[position]    |= slope[k];
        end
      end
    end
  end

  // One group per slope present in the row, led by its best template
  always_comb begin
    member_next  = '0;
    group_next   = '0;
    touched_next = '0;
    for (int g = 0; g < 4; g++) begin
      slope_next[4*g +: 4] = ranked_slope[g];
      leader[g] = 1'b1;
      for (int q = 0; q < g; q++) begin
        if (ranked_slope[q] == ranked_slope[g]) begin
          leader[g] = 1'b0;
        end
      end
    end
    // Counting down leaves each bin with the group of its leader
    for (int g = 3; g >= 0; g--) begin
      for (int q = g; q < 4; q++) begin
        member_next[4*g+q] = leader[g] && (ranked_slope[q] == ranked_slope[g]);
      end
      for (int b = 0; b < 16; b++) begin
        if (ranked_slope[g] == 4'(b)) begin
          group_next[2*b +: 2] = 2'(g);
          touched_next[b]      = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Vote stage register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_select <= '0;
      order_key    <= '0;
      group_slope  <= '0;
      group_member <= '0;
      bin_group    <= '0;
      bin_touched  <= '0;
    end else begin
      order_select <= select_next;
      order_key    <= key_next;
      group_slope  <= slope_next;
      group_member <= member_next;
      bin_group    <= group_next;
      bin_touched  <= touched_next;
    end
  end

endmodule
