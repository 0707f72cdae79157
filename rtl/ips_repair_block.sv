// =============================================================================
// ips_repair_block.sv   Reference availability of one prediction block
// =============================================================================

module ips_repair_block
  import ips_pkg::*;
(
  input  ips_edge_t   picture,
  input  logic [5:0]  block,
  input  logic [1:0]  size,
  input  logic [1:0]  part,
  output logic [2:0]  x8,
  output logic [2:0]  y8,
  output logic [1:0]  span,
  output logic [3:0]  left_count,
  output logic [3:0]  top_count,
  output logic [63:0] current_mask,
  output logic [7:0]  previous_mask,
  output logic [3:0]  line_need,
  output logic [7:0]  first_tile
);

  // ---------------------------------------------------------------------------
  // Position and size
  // ---------------------------------------------------------------------------

  // A 64x64 unit is predicted as four 32x32 blocks, the part giving which
  logic       whole;
  logic [3:0] blocks;

  assign whole = size == 2'd3;

  always_comb begin
    if (whole) begin
      x8   = {part[0], 2'b00};
      y8   = {part[1], 2'b00};
      span = 2'd2;
    end else begin
      x8   = block_column(block);
      y8   = block_row(block);
      span = size;
    end
  end

  assign blocks     = 4'd1 << span;
  assign first_tile = {block_index(x8, y8), 2'b00};

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------

  logic       has_left;
  logic       has_above;
  logic [2:0] left_column;
  logic [3:0] below_row;
  logic [3:0] right_column;
  logic [2:0] above_row;
  logic       below_left;
  logic       above_right;

  assign has_left  = x8 != 3'd0 || picture.left;
  assign has_above = y8 != 3'd0 || picture.above;

  // Neighbour blocks of the same size, in 8x8 steps. Below and right may
  // leave the CTU, left and above are used only when they exist.
  assign left_column  = x8 - 3'(blocks);
  assign below_row    = 4'(y8) + blocks;
  assign right_column = 4'(x8) + blocks;
  assign above_row    = y8 - 3'(blocks);

  always_comb begin
    if (below_row[3]) begin
      below_left = 1'b0;
    end else if (x8 != 3'd0) begin
      below_left = block_index(left_column, below_row[2:0]) < block_index(x8, y8);
    end else begin
      below_left = picture.left;
    end
  end

  always_comb begin
    if (y8 == 3'd0) begin
      above_right = picture.above;
    end else if (right_column[3]) begin
      above_right = 1'b0;
    end else begin
      above_right = block_index(right_column[2:0], above_row) < block_index(x8, y8);
    end
  end

  // ---------------------------------------------------------------------------
  // Picture edge
  // ---------------------------------------------------------------------------

  // Samples past the width or height are unavailable, in whole 8-sample
  // steps. The steps to the edge are held at 15, which still leaves more
  // than a block beyond any neighbour.
  logic [4:0] rows_left;
  logic [4:0] columns_left;
  logic [3:0] below_count;
  logic [3:0] right_count;

  assign rows_left    = {1'b0, picture.rows8} - {1'b0, below_row};
  assign columns_left = {1'b0, picture.columns8} - {1'b0, right_column};

  always_comb begin
    if (!below_left || rows_left[4]) begin
      below_count = 4'd0;
    end else if (rows_left > 5'(blocks)) begin
      below_count = blocks;
    end else begin
      below_count = rows_left[3:0];
    end
  end

  always_comb begin
    if (!above_right || columns_left[4]) begin
      right_count = 4'd0;
    end else if (columns_left > 5'(blocks)) begin
      right_count = blocks;
    end else begin
      right_count = columns_left[3:0];
    end
  end

  assign left_count = has_left ? blocks + below_count : 4'd0;
  assign top_count  = has_above ? blocks + right_count : 4'd0;

  // ---------------------------------------------------------------------------
  // Blocks to wait for
  // ---------------------------------------------------------------------------

  // Neighbours inside a 64x64 unit are originals, so such a unit waits only
  // for the previous CTU.
  logic [3:0] strip_start;
  logic [3:0] strip_end;
  logic [3:0] row_end;

  assign strip_start = 4'(y8) - 4'(y8 != 3'd0);
  assign strip_end   = 4'(y8) + left_count;
  assign row_end     = 4'(x8) + top_count;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      logic [3:0] column;
      logic [3:0] row;
      logic       left_strip;
      logic       top_strip;
      column     = 4'(block_column(6'(index)));
      row        = 4'(block_row(6'(index)));
      left_strip = x8 != 3'd0 && column == 4'(x8) - 4'd1
                && row >= strip_start && row < strip_end;
      top_strip  = y8 != 3'd0 && row == 4'(y8) - 4'd1
                && column >= 4'(x8) && column < row_end;
      current_mask[index] = !whole && (left_strip || top_strip);
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      previous_mask[row] = x8 == 3'd0 && picture.left
                        && 4'(row) >= strip_start && 4'(row) < strip_end;
    end
  end

  assign line_need = (y8 == 3'd0 && picture.above) ? 4'(x8) + 4'(blocks << 1) : 4'd0;

endmodule
