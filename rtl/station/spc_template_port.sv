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
  output logic [63:0]  slope_mask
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

  // The four templates of a row are ranked once here, so that every slot
  // finds the best template of a bin with a priority pick on its own votes.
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

  logic [15:0] select_next;
  logic [31:0] key_next;
  logic [63:0] mask_next;

  always_comb begin
    select_next = '0;
    key_next    = '0;
    mask_next   = '0;
    for (int position = 0; position < 4; position++) begin
      for (int k = 0; k < 4; k++) begin
        if (rank[k] == 2'(position)) begin
          select_next[4*position+k]   = 1'b1;
          key_next[8*position +: 8]  |= key[k];
          for (int b = 0; b < 16; b++) begin
            if (slope[k] == 4'(b)) begin
              mask_next[4*b+position] = 1'b1;
            end
          end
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
      slope_mask   <= '0;
    end else begin
      order_select <= select_next;
      order_key    <= key_next;
      slope_mask   <= mask_next;
    end
  end

endmodule
