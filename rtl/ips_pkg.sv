// =============================================================================
// ips_pkg.sv   Shared types and constants of Ingot-IPS
// =============================================================================

package ips_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SAMPLE_BITS = 8;
  localparam int TILE_BITS   = 128;
  localparam int COST_BITS   = 24;
  localparam int MODES       = 7;


  // ---------------------------------------------------------------------------
  // CTU context
  // ---------------------------------------------------------------------------

  // Snapshot taken at a CTU's beat 0 and carried through search, compare and
  // repair. width8 and height8 are the picture size in 8-sample steps.
  typedef struct packed {
    logic [7:0] lambda;
    logic [3:0] bits_planar;
    logic [3:0] bits_dc;
    logic [3:0] bits_angular;
    logic [9:0] width8;
    logic [9:0] height8;
    logic [6:0] ctu_x;
    logic [6:0] ctu_y;
    logic       pic_first;
    logic [1:0] pic_tag;
    logic [1:0] seq;
    logic [7:0] corner;
  } ips_ctx_t;

  // ---------------------------------------------------------------------------
  // Picture edge seen from a CTU
  // ---------------------------------------------------------------------------

  // Formed from the context where it is registered, so that the repair
  // starts a CTU without the position arithmetic. columns8 and rows8 count
  // the 8-sample steps from the CTU origin to the picture edge, held at 15.
  typedef struct packed {
    logic       left;
    logic       above;
    logic [3:0] columns8;
    logic [3:0] rows8;
  } ips_edge_t;

  function automatic logic [3:0] steps_left(input logic [9:0] size8, input logic [6:0] position);
    logic [10:0] steps;
    steps = 11'((size8 == 10'd0) ? 10'd1 : size8) - {1'b0, position, 3'b000};
    if (steps[10]) begin
      return 4'd0;
    end else if (steps > 11'd15) begin
      return 4'd15;
    end else begin
      return steps[3:0];
    end
  endfunction

  function automatic ips_edge_t edge_of(input ips_ctx_t ctx);
    ips_edge_t result;
    result.left     = ctx.ctu_x != 7'd0;
    result.above    = ctx.ctu_y != 7'd0;
    result.columns8 = steps_left(ctx.width8, ctx.ctu_x);
    result.rows8    = steps_left(ctx.height8, ctx.ctu_y);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Compare result of one CTU
  // ---------------------------------------------------------------------------

  // Mode fields hold the mode index (0..6). inside8 has one bit per 8x8 block
  // in z-order. Split flags include the splits forced at the picture edge.
  typedef struct packed {
    logic                  split64;
    logic [3:0]            split32;
    logic [15:0]           split16;
    logic [2:0]            mode64;
    logic [3:0][2:0]       mode32;
    logic [15:0][2:0]      mode16;
    logic [63:0][2:0]      mode8;
    logic [63:0]           inside8;
  } ips_map_t;

  // ---------------------------------------------------------------------------
  // Z-order
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] tile_column(input logic [7:0] tile);
    return {tile[6], tile[4], tile[2], tile[0]};
  endfunction

  function automatic logic [3:0] tile_row(input logic [7:0] tile);
    return {tile[7], tile[5], tile[3], tile[1]};
  endfunction

  function automatic logic [2:0] block_column(input logic [5:0] block);
    return {block[4], block[2], block[0]};
  endfunction

  function automatic logic [2:0] block_row(input logic [5:0] block);
    return {block[5], block[3], block[1]};
  endfunction

  function automatic logic [5:0] block_index(input logic [2:0] column, input logic [2:0] row);
    return {row[2], column[2], row[1], column[1], row[0], column[0]};
  endfunction

  function automatic logic [5:0] mode_number(input logic [2:0] index);
    case (index)
      3'd0:    return 6'd0;
      3'd1:    return 6'd1;
      3'd2:    return 6'd2;
      3'd3:    return 6'd10;
      3'd4:    return 6'd18;
      3'd5:    return 6'd26;
      default: return 6'd34;
    endcase
  endfunction

  function automatic logic [7:0] sample_of(input logic [127:0] tile, input int column, input int row);
    return tile[8*(4*row+column) +: 8];
  endfunction

endpackage
