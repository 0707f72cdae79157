// =============================================================================
// ips_engine_reference.sv   Reference fetch, substitution, window and DC
// =============================================================================

module ips_engine_reference #(
  parameter int LOG2_SIZE = 3,
  parameter int LANES     = 16
) (
  input  logic                         clk,
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         item_valid,
  input  logic                         item_line,
  input  logic [3:0]                   item_line_index,
  input  logic [7:0]                   item_tile,
  input  logic [3:0]                   item_phase,
  input  logic                         item_next,
  input  logic                         item_next_line,
  // Only the sibling registers of the smaller engines decode the next tile
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                   item_next_tile,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   item_next_phase,
  // The 32x32 engine reads its neighbours from the store alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  edge_bottom,
  input  logic [31:0]                  edge_right,
  input  logic [10:0]                  bottom_segment,
  input  logic [10:0]                  right_segment,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   inside_columns8,
  input  logic [3:0]                   inside_rows8,
  input  logic                         left_edge,
  input  logic                         top_edge,
  input  logic [LANES/8-1:0][31:0]     parent_group,
  input  logic [31:0]                  parent_zero_left,
  input  logic [31:0]                  parent_zero_top,
  input  logic [7:0]                   parent_corner,
  input  logic [11:0][7:0]             parent_top_sample,
  input  logic [11:0][7:0]             parent_left_sample,
  input  logic [3:0][10:0]             parent_top_segment,
  input  logic [3:0][10:0]             parent_left_segment,
  output logic [LANES/8-1:0][39:0]     fetch_select,
  output logic [1:0]                   unit,
  output logic                         commit_next,
  output logic [1:0]                   unit_next,
  output logic [LANES/8-1:0][31:0]     out_group,
  output logic [31:0]                  out_zero_left,
  output logic [31:0]                  out_zero_top,
  output logic [7:0]                   out_corner,
  output logic [11:0][7:0]             out_top_sample,
  output logic [11:0][7:0]             out_left_sample,
  output logic [3:0][10:0]             out_top_segment,
  output logic [3:0][10:0]             out_left_segment,
  output logic                         window_valid,
  output logic [3:0]                   window_phase,
  output logic                         window_first_tile,
  output logic                         window_last_tile,
  output logic [((LANES == 8) ? 9 : 16)-1:0][7:0] window,
  output logic [3:0][7:0]              left_latch,
  output logic [3:0][7:0]              top_latch,
  output logic                         busy
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int  SIZE       = 1 << LOG2_SIZE;
  localparam int  SPAN_BITS  = LOG2_SIZE - 2;
  localparam int  SPAN       = 1 << SPAN_BITS;
  localparam int  SEGMENTS   = SIZE / 8;
  localparam int  UNITS_SIDE = 64 / SIZE;
  localparam int  FETCHES    = LANES / 8;
  localparam int  HALVES     = (LANES == 8) ? 2 : 1;
  localparam int  PHASES     = 7 * HALVES;
  localparam int  WIDTH      = (LANES == 8) ? 9 : 16;
  localparam bit  ROOT       = (LOG2_SIZE == 5);
  // Sample sets: offsets 0, 7, 8, 15, 16, 23, 24, 31, 32, 39, 47 and 55 of
  // the row above and the column left. Each engine uses the first SAMPLES,
  // and a child at the far half of its parent sees them shifted by SHIFT.
  localparam int  SAMPLES    = (LOG2_SIZE == 3) ? 3 : (LOG2_SIZE == 4) ? 6 : 12;
  localparam int  SHIFT      = (LOG2_SIZE == 3) ? 2 : 4;
  localparam int  OFFSETS [12] = '{0, 7, 8, 15, 16, 23, 24, 31, 32, 39, 47, 55};

  // Fetch phases. At 8 lanes each mode takes two items, and its first group
  // is fetched in the item before, so mode 18 of a tile fetches in the last
  // item of the previous tile (or the last line item for tile 0).
  localparam logic [3:0] PHASE_B18    = 4'd0;
  localparam logic [3:0] PHASE_LEFT   = 4'd1;
  localparam logic [3:0] PHASE_TOP    = (LANES == 8) ? 4'd2 : 4'd1;
  localparam logic [3:0] PHASE_A2     = 4'd5;
  localparam logic [3:0] PHASE_B2     = (LANES == 8) ? 4'd6 : 4'd3;
  localparam logic [3:0] PHASE_A34    = 4'd7;
  localparam logic [3:0] PHASE_B34    = (LANES == 8) ? 4'd8 : 4'd4;
  localparam logic [3:0] PHASE_PLANAR = (LANES == 8) ? 4'd10 : 4'd5;
  localparam logic [3:0] PHASE_DC     = (LANES == 8) ? 4'd12 : 4'd6;

  localparam logic [2:0] WINDOW_ZERO     = 3'd0;
  localparam logic [2:0] WINDOW_NEGATIVE = 3'd1;
  localparam logic [2:0] WINDOW_POSITIVE = 3'd2;
  localparam logic [2:0] WINDOW_ALONG    = 3'd3;

  // ---------------------------------------------------------------------------
  // Fetch plan of the item at the entry stage
  // ---------------------------------------------------------------------------

  logic       tile_item;
  logic       next_tile;
  logic [7:0] target_tile;

  assign tile_item   = item_valid && !item_line;
  assign next_tile   = (LANES == 8) && ((tile_item && item_phase == 4'(PHASES - 1))
                    || (item_valid && item_line && item_line_index == 4'd11));
  assign target_tile = item_line ? 8'd0 : item_tile + 8'(next_tile);

  logic [3:0]           target_x;
  logic [3:0]           target_y;
  logic [2:0]           target_unit_x;
  logic [2:0]           target_unit_y;
  logic [SPAN_BITS-1:0] target_inner_x;
  logic [SPAN_BITS-1:0] target_inner_y;
  logic [1:0]           target_child;
  logic [4:0]           diagonal;
  logic [4:0]           sum_index;

  assign target_x       = ips_pkg::tile_column(target_tile);
  assign target_y       = ips_pkg::tile_row(target_tile);
  assign target_unit_x  = 3'(target_x >> SPAN_BITS);
  assign target_unit_y  = 3'(target_y >> SPAN_BITS);
  assign target_inner_x = target_x[SPAN_BITS-1:0];
  assign target_inner_y = target_y[SPAN_BITS-1:0];
  assign target_child   = {target_unit_y[0], target_unit_x[0]};

  // The item that enters the entry register in this cycle, for the gates
  logic next_tile_item;

  assign next_tile_item = item_next && !item_next_line;

  logic [SPAN_BITS-1:0] own_inner_x;
  logic [SPAN_BITS-1:0] own_inner_y;

  assign own_inner_x = SPAN_BITS'(ips_pkg::tile_column(item_tile));
  assign own_inner_y = SPAN_BITS'(ips_pkg::tile_row(item_tile));
  assign diagonal       = 5'(target_inner_x) - 5'(target_inner_y);
  assign sum_index      = 5'(target_inner_x) + 5'(target_inner_y);

  logic in_a18;
  logic in_b18;
  logic in_left;
  logic in_top;
  logic in_a2;
  logic in_b2;
  logic in_a34;
  logic in_b34;

  assign in_a18  = (LANES == 8) ? next_tile : (tile_item && item_phase == PHASE_B18);
  assign in_b18  = tile_item && item_phase == PHASE_B18;
  assign in_left = tile_item && item_phase == PHASE_LEFT;
  assign in_top  = tile_item && item_phase == PHASE_TOP;
  assign in_a2   = tile_item && item_phase == ((LANES == 8) ? PHASE_A2 : PHASE_B2);
  assign in_b2   = tile_item && item_phase == PHASE_B2;
  assign in_a34  = tile_item && item_phase == ((LANES == 8) ? PHASE_A34 : PHASE_B34);
  assign in_b34  = tile_item && item_phase == PHASE_B34;

  // Logical group of each port: side (0 top, 1 left) and index from the
  // unit's corner. The second port exists at 16 lanes only, where a mode
  // fetches both of its groups in its own item.
  logic [FETCHES-1:0]      plan_side;
  logic [FETCHES-1:0][4:0] plan_index;
  logic [2:0]              plan_window;

  always_comb begin
    logic       first_side;
    logic [4:0] first_index;
    logic       second_side;
    logic [4:0] second_index;
    first_side   = 1'b0;
    first_index  = 5'd0;
    second_side  = 1'b0;
    second_index = 5'd0;
    plan_window  = WINDOW_ALONG;
    if (in_a18 || in_b18) begin
      if (diagonal[4]) begin
        first_side   = 1'b1;
        first_index  = 5'd0 - diagonal - 5'd1;
        second_side  = 1'b1;
        second_index = 5'd0 - diagonal;
        plan_window  = WINDOW_NEGATIVE;
      end else if (diagonal != 5'd0) begin
        first_index  = diagonal - 5'd1;
        second_index = diagonal;
        plan_window  = WINDOW_POSITIVE;
      end else begin
        first_side   = 1'b1;
        plan_window  = WINDOW_ZERO;
      end
    end else if (in_a2 || in_b2) begin
      first_side   = 1'b1;
      first_index  = sum_index;
      second_side  = 1'b1;
      second_index = sum_index + 5'd1;
    end else if (in_a34 || in_b34) begin
      first_index  = sum_index;
      second_index = sum_index + 5'd1;
    end else if (in_left) begin
      first_side   = 1'b1;
      first_index  = 5'(target_inner_y);
      second_index = 5'(target_inner_x);
    end else begin
      first_index  = 5'(target_inner_x);
    end
    if (FETCHES == 2) begin
      plan_side  = FETCHES'({second_side, first_side});
      plan_index = (FETCHES*5)'({second_index, first_index});
    end else if (in_b18 || in_b2 || in_b34) begin
      plan_side  = FETCHES'(second_side);
      plan_index = (FETCHES*5)'(second_index);
    end else begin
      plan_side  = FETCHES'(first_side);
      plan_index = (FETCHES*5)'(first_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Availability of the target unit
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] z_index(input logic [2:0] x, input logic [2:0] y);
    return {y[2], x[2], y[1], x[1], y[0], x[0]};
  endfunction

  logic [3:0] unit_x8;
  logic [3:0] unit_y8;
  logic       left_group;
  logic       top_group;
  logic       below_left_group;
  logic       above_right_group;
  logic       left_column_inside;
  logic       top_row_inside;
  logic [3:0] rows8;
  logic [3:0] columns8;
  logic [3:0] left_limit8;
  logic [3:0] top_limit8;
  logic [3:0] left_count8;
  logic [3:0] top_count8;
  logic       corner_available;

  assign unit_x8    = 4'(target_unit_x * SEGMENTS);
  assign unit_y8    = 4'(target_unit_y * SEGMENTS);
  assign left_group = (target_unit_x != 3'd0) || !left_edge;
  assign top_group  = (target_unit_y != 3'd0) || !top_edge;

  always_comb begin
    if (target_unit_x != 3'd0) begin
      below_left_group = (target_unit_y != 3'(UNITS_SIDE - 1))
                      && (z_index(target_unit_x - 3'd1, target_unit_y + 3'd1)
                          < z_index(target_unit_x, target_unit_y));
    end else begin
      below_left_group = !left_edge && (target_unit_y != 3'(UNITS_SIDE - 1));
    end
    if (target_unit_y != 3'd0) begin
      above_right_group = (target_unit_x != 3'(UNITS_SIDE - 1))
                       && (z_index(target_unit_x + 3'd1, target_unit_y - 3'd1)
                           < z_index(target_unit_x, target_unit_y));
    end else begin
      above_right_group = !top_edge;
    end
  end

  // Picture edges cut only at multiples of 8
  assign left_column_inside = (target_unit_x == 3'd0) || (unit_x8 <= inside_columns8);
  assign top_row_inside     = (target_unit_y == 3'd0) || (unit_y8 <= inside_rows8);
  assign rows8              = (inside_rows8 > unit_y8) ? inside_rows8 - unit_y8 : 4'd0;
  assign columns8           = (inside_columns8 > unit_x8) ? inside_columns8 - unit_x8 : 4'd0;
  assign left_limit8        = below_left_group ? 4'(2 * SEGMENTS) : 4'(SEGMENTS);
  assign top_limit8         = above_right_group ? 4'(2 * SEGMENTS) : 4'(SEGMENTS);

  always_comb begin
    if (left_group && left_column_inside) begin
      left_count8 = (rows8 < left_limit8) ? rows8 : left_limit8;
    end else begin
      left_count8 = 4'd0;
    end
    if (top_group && top_row_inside) begin
      top_count8 = (columns8 < top_limit8) ? columns8 : top_limit8;
    end else begin
      top_count8 = 4'd0;
    end
  end

  assign corner_available = left_group && top_group && left_column_inside && top_row_inside;

  // ---------------------------------------------------------------------------
  // Address stage registers
  // ---------------------------------------------------------------------------

  logic                      address_valid;
  logic [3:0]                address_phase;
  logic                      address_left;
  logic                      address_top;
  logic                      address_a;
  logic                      address_b;
  logic                      address_planar;
  logic                      address_dc;
  logic [2:0]                address_window;
  logic [FETCHES-1:0]        address_side;
  logic [FETCHES-1:0][4:0]   address_index;
  logic [1:0]                address_child;
  logic [SPAN_BITS-1:0]      address_inner_x;
  logic [SPAN_BITS-1:0]      address_inner_y;
  logic [3:0]                address_top_count8;
  logic [3:0]                address_left_count8;
  logic                      address_corner_available;
  logic                      address_first_tile;
  logic                      address_last_tile;
  logic [FETCHES-1:0][39:0]  address_store_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= tile_item;
    end
  end

  always_ff @(posedge clk) begin
    address_phase            <= item_phase;
    address_left             <= in_left;
    address_top              <= in_top;
    address_a                <= in_a18 || in_a2 || in_a34;
    address_b                <= in_b18 || in_b2 || in_b34;
    address_planar           <= tile_item && (item_phase == PHASE_PLANAR || item_phase == PHASE_PLANAR + 4'(HALVES - 1));
    address_dc               <= tile_item && item_phase == PHASE_PLANAR;
    address_window           <= plan_window;
    address_side             <= plan_side;
    address_index            <= plan_index;
    address_child            <= target_child;
    address_inner_x          <= target_inner_x;
    address_inner_y          <= target_inner_y;
    address_top_count8       <= top_count8;
    address_left_count8      <= left_count8;
    address_corner_available <= corner_available;
    address_first_tile       <= (own_inner_x == '0) && (own_inner_y == '0);
    address_last_tile        <= (own_inner_x == '1) && (own_inner_y == '1);
    for (int port = 0; port < FETCHES; port++) begin
      logic [4:0] store_index;
      store_index = plan_side[port] ? 5'({target_unit_y[0], 3'b000}) + plan_index[port]
                                    : 5'({target_unit_x[0], 3'b000}) + plan_index[port];
      address_store_select[port] <= plan_side[port] ? {16'd1 << store_index[3:0], 24'd0}
                                                    : {16'd0, 24'd1 << store_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Sibling registers
  // ---------------------------------------------------------------------------

  // A unit below or right of a sibling in the same parent takes that
  // sibling's bottom row or right column, which the parent never held.
  // first_bottom is the bottom row of the first child, second_bottom that of
  // the second, and right the right column of the first child and then of
  // the third. Each entry is written by the tile that ends it.
  logic [SPAN-1:0][31:0]     first_bottom;
  logic [SPAN-1:0][31:0]     second_bottom;
  logic [SPAN-1:0][31:0]     right;
  logic [SEGMENTS-1:0][10:0] first_bottom_segment;
  logic [SEGMENTS-1:0][10:0] second_bottom_segment;
  logic [SEGMENTS-1:0][10:0] right_segment_sum;

  if (!ROOT) begin : g_siblings
    logic [SPAN_BITS:0]   tile_x;
    logic [SPAN_BITS:0]   tile_y;
    logic [SPAN_BITS-1:0] inner_x;
    logic [SPAN_BITS-1:0] inner_y;
    logic [1:0]           child;
    logic                 edge_tile;

    assign tile_x    = (SPAN_BITS + 1)'(ips_pkg::tile_column(item_tile));
    assign tile_y    = (SPAN_BITS + 1)'(ips_pkg::tile_row(item_tile));
    assign inner_x   = tile_x[SPAN_BITS-1:0];
    assign inner_y   = tile_y[SPAN_BITS-1:0];
    assign child     = {tile_y[SPAN_BITS], tile_x[SPAN_BITS]};
    assign edge_tile = tile_item && item_phase == 4'd0;

    logic                 next_edge_tile;
    logic [SPAN_BITS:0]   next_x;
    logic [SPAN_BITS:0]   next_y;
    logic [SPAN_BITS-1:0] next_inner_x;
    logic [SPAN_BITS-1:0] next_inner_y;
    logic [1:0]           next_child;

    assign next_edge_tile = next_tile_item && item_next_phase == 4'd0;
    assign next_x         = (SPAN_BITS + 1)'(ips_pkg::tile_column(item_next_tile));
    assign next_y         = (SPAN_BITS + 1)'(ips_pkg::tile_row(item_next_tile));
    assign next_inner_x   = next_x[SPAN_BITS-1:0];
    assign next_inner_y   = next_y[SPAN_BITS-1:0];
    assign next_child     = {next_y[SPAN_BITS], next_x[SPAN_BITS]};

    for (genvar group = 0; group < SPAN; group++) begin : g_group
      logic        first_open;
      logic        second_open;
      logic        right_open;
      logic        first_clk;
      logic        second_clk;
      logic        right_clk;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] column;

      always_ff @(posedge core_clk) begin
        first_open  <= !rst_n || (next_edge_tile && next_child == 2'd0 && next_inner_y == '1
                                  && next_inner_x == SPAN_BITS'(group));
        second_open <= !rst_n || (next_edge_tile && next_child == 2'd1 && next_inner_y == '1
                                  && next_inner_x == SPAN_BITS'(group));
        right_open  <= !rst_n || (next_edge_tile && !next_child[0] && next_inner_x == '1
                                  && next_inner_y == SPAN_BITS'(group));
      end

      ips_clock_gate u_first_gate (
        .clk       (core_clk),
        .enable    (first_open),
        .test_mode (test_mode),
        .gated_clk (first_clk)
      );

      ips_clock_gate u_second_gate (
        .clk       (core_clk),
        .enable    (second_open),
        .test_mode (test_mode),
        .gated_clk (second_clk)
      );

      ips_clock_gate u_right_gate (
        .clk       (core_clk),
        .enable    (right_open),
        .test_mode (test_mode),
        .gated_clk (right_clk)
      );

      always_ff @(posedge first_clk) begin
        first <= edge_bottom;
      end

      always_ff @(posedge second_clk) begin
        second <= edge_bottom;
      end

      always_ff @(posedge right_clk) begin
        column <= edge_right;
      end

      assign first_bottom[group]  = first;
      assign second_bottom[group] = second;
      assign right[group]         = column;
    end

    // The segment of a tile follows its first item by one cycle, so its
    // gates are decoded from the entry item and registered
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic        first_open;
      logic        second_open;
      logic        right_open;
      logic        first_clk;
      logic        second_clk;
      logic        right_clk;
      logic [10:0] first;
      logic [10:0] second;
      logic [10:0] column;

      always_ff @(posedge core_clk) begin
        first_open  <= !rst_n || (edge_tile && child == 2'd0 && inner_y == '1
                                  && inner_x == SPAN_BITS'(2 * segment + 1));
        second_open <= !rst_n || (edge_tile && child == 2'd1 && inner_y == '1
                                  && inner_x == SPAN_BITS'(2 * segment + 1));
        right_open  <= !rst_n || (edge_tile && !child[0] && inner_x == '1
                                  && inner_y == SPAN_BITS'(2 * segment + 1));
      end

      ips_clock_gate u_first_gate (
        .clk       (core_clk),
        .enable    (first_open),
        .test_mode (test_mode),
        .gated_clk (first_clk)
      );

      ips_clock_gate u_second_gate (
        .clk       (core_clk),
        .enable    (second_open),
        .test_mode (test_mode),
        .gated_clk (second_clk)
      );

      ips_clock_gate u_right_gate (
        .clk       (core_clk),
        .enable    (right_open),
        .test_mode (test_mode),
        .gated_clk (right_clk)
      );

      always_ff @(posedge first_clk) begin
        first <= bottom_segment;
      end

      always_ff @(posedge second_clk) begin
        second <= bottom_segment;
      end

      always_ff @(posedge right_clk) begin
        column <= right_segment;
      end

      assign first_bottom_segment[segment]  = first;
      assign second_bottom_segment[segment] = second;
      assign right_segment_sum[segment]     = column;
    end
  end else begin : g_no_siblings
    assign first_bottom          = '0;
    assign second_bottom         = '0;
    assign right                 = '0;
    assign first_bottom_segment  = '0;
    assign second_bottom_segment = '0;
    assign right_segment_sum     = '0;
  end

  // ---------------------------------------------------------------------------
  // Resolution of the fetched groups
  // ---------------------------------------------------------------------------

  // A child takes a side from its parent when the side lies outside the
  // parent (top for the first two children, left for the first and third),
  // else from the sibling registers. Its group then equals the parent's
  // group of the same fetch, because both were planned for the same tile.
  logic [FETCHES-1:0][31:0] resolved;
  logic                     top_from_parent;
  logic                     left_from_parent;

  assign top_from_parent  = ROOT || !address_child[1];
  assign left_from_parent = ROOT || !address_child[0];

  function automatic logic [31:0] sibling_group(input logic side, input logic [4:0] index,
                                                 input logic child_x,
                                                 input logic [SPAN-1:0][31:0] first,
                                                 input logic [SPAN-1:0][31:0] second,
                                                 input logic [SPAN-1:0][31:0] column);
    logic [SPAN_BITS-1:0] inner;
    inner = index[SPAN_BITS-1:0];
    if (side) begin
      return column[inner];
    end else if (child_x || index[SPAN_BITS]) begin
      return second[inner];
    end else begin
      return first[inner];
    end
  endfunction

  always_comb begin
    for (int port = 0; port < FETCHES; port++) begin
      if (address_side[port] ? left_from_parent : top_from_parent) begin
        resolved[port] = parent_group[port];
      end else begin
        resolved[port] = sibling_group(address_side[port], address_index[port], address_child[0],
                                       first_bottom, second_bottom, right);
      end
    end
  end

  assign out_group = resolved;

  // Store read and commit of the 32x32 engine. A unit's edges reach the
  // store in its last tile, after its own last fetch and before the next
  // unit's first one. The read is given one-hot (column groups 0 to 23, then
  // row groups 0 to 15), because a binary index would fan out to every
  // group of the store within the cycle.
  assign fetch_select = address_store_select;

  assign unit        = address_child;
  assign commit_next = ROOT && tile_item && item_phase == PHASE_PLANAR
                    && own_inner_x == '1 && own_inner_y == '1;
  assign unit_next   = target_child;

  // ---------------------------------------------------------------------------
  // Samples, corner and segments of the target unit
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] sibling_sample(input logic [SPAN-1:0][31:0] low,
                                                 input logic [SPAN-1:0][31:0] high,
                                                 input int offset);
    if (offset < SIZE) begin
      return low[offset / 4][8*(offset % 4) +: 8];
    end else if (offset < 2 * SIZE) begin
      return high[(offset - SIZE) / 4][8*(offset % 4) +: 8];
    end else begin
      return 8'd0;
    end
  endfunction

  logic [11:0][7:0] top_sample;
  logic [11:0][7:0] left_sample;
  logic [7:0]       corner;

  always_comb begin
    top_sample  = '0;
    left_sample = '0;
    for (int index = 0; index < SAMPLES; index++) begin
      if (ROOT || address_child == 2'd0) begin
        top_sample[index]  = parent_top_sample[index];
        left_sample[index] = parent_left_sample[index];
      end else begin
        if (address_child == 2'd1) begin
          top_sample[index] = parent_top_sample[index + SHIFT];
        end else if (address_child == 2'd2) begin
          top_sample[index] = sibling_sample(first_bottom, second_bottom, OFFSETS[index]);
        end else begin
          top_sample[index] = sibling_sample(second_bottom, second_bottom, OFFSETS[index]);
        end
        if (address_child == 2'd2) begin
          left_sample[index] = parent_left_sample[index + SHIFT];
        end else begin
          left_sample[index] = sibling_sample(right, right, OFFSETS[index]);
        end
      end
    end
  end

  // The corner of the second and third child is the sample before their
  // first top or left sample in the parent. The fourth child takes the first
  // child's bottom-right sample.
  always_comb begin
    if (ROOT || address_child == 2'd0) begin
      corner = parent_corner;
    end else if (address_child == 2'd1) begin
      corner = parent_top_sample[SHIFT - 1];
    end else if (address_child == 2'd2) begin
      corner = parent_left_sample[SHIFT - 1];
    end else begin
      corner = first_bottom[SPAN-1][31:24];
    end
  end

  logic [3:0][10:0] top_segment;
  logic [3:0][10:0] left_segment;

  always_comb begin
    top_segment  = '0;
    left_segment = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (ROOT || !address_child[1]) begin
        top_segment[segment] = parent_top_segment[segment + SEGMENTS * int'(address_child[0] && !ROOT)];
      end else if (!address_child[0]) begin
        top_segment[segment] = first_bottom_segment[segment];
      end else begin
        top_segment[segment] = second_bottom_segment[segment];
      end
      if (ROOT || !address_child[0]) begin
        left_segment[segment] = parent_left_segment[segment + SEGMENTS * int'(address_child[1] && !ROOT)];
      end else begin
        left_segment[segment] = right_segment_sum[segment];
      end
    end
  end

  assign out_top_sample   = top_sample;
  assign out_left_sample  = left_sample;
  assign out_corner       = corner;
  assign out_top_segment  = top_segment;
  assign out_left_segment = left_segment;

  // ---------------------------------------------------------------------------
  // Substitution values
  // ---------------------------------------------------------------------------

  // Missing samples take the nearest available one before them in scan order
  // (bottom-left up to the corner, then along the top), or the first
  // available one when none precedes them. The picture edge and the
  // availability rules cut only at multiples of 8, so the sample before a
  // cut is always one of the sample set.
  function automatic int cut_sample(input logic [3:0] count8);
    return (count8 <= 4'd4) ? 2 * int'(count8) - 1 : int'(count8) + 4;
  endfunction

  logic [7:0] top_first;
  logic [7:0] left_first;
  logic [7:0] corner_fill;
  logic [7:0] top_fill;
  logic [7:0] left_fill;
  logic       top_any;
  logic       left_any;

  assign top_any    = address_top_count8 != 4'd0;
  assign left_any   = address_left_count8 != 4'd0;
  assign top_first  = top_sample[0];
  assign left_first = left_sample[0];

  always_comb begin
    if (address_corner_available) begin
      corner_fill = corner;
    end else if (left_any) begin
      corner_fill = left_first;
    end else if (top_any) begin
      corner_fill = top_first;
    end else begin
      corner_fill = 8'd128;
    end
    if (top_any) begin
      top_fill = top_sample[cut_sample(address_top_count8)];
    end else if (address_corner_available) begin
      top_fill = corner;
    end else if (left_any) begin
      top_fill = left_first;
    end else begin
      top_fill = 8'd128;
    end
    if (left_any) begin
      left_fill = left_sample[cut_sample(address_left_count8)];
    end else if (address_corner_available) begin
      left_fill = corner;
    end else if (top_any) begin
      left_fill = top_first;
    end else begin
      left_fill = 8'd128;
    end
  end

  function automatic logic [31:0] substitute(input logic [31:0] group, input logic side,
                                              input logic [4:0] index, input logic [3:0] top_count,
                                              input logic [3:0] left_count, input logic [7:0] top_value,
                                              input logic [7:0] left_value);
    logic [4:0] limit;
    limit = {side ? left_count : top_count, 1'b0};
    if (index < limit) begin
      return group;
    end else begin
      return {4{side ? left_value : top_value}};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------------

  // first_group holds the first group of a mode, fetched in the item before
  // it at 8 lanes
  logic [31:0]  first_raw;
  logic [31:0]  second_raw;
  logic         first_side;
  logic [4:0]   first_index;
  logic         second_side;
  logic [4:0]   second_index;

  if (FETCHES == 1) begin : g_first_register
    logic        first_open;
    logic        first_clk;
    logic [31:0] first_group;
    logic        held_side;
    logic [4:0]  held_index;

    always_ff @(posedge core_clk) begin
      first_open <= !rst_n || in_a18 || in_a2 || in_a34;
    end

    ips_clock_gate u_first_gate (
      .clk       (core_clk),
      .enable    (first_open),
      .test_mode (test_mode),
      .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_group <= resolved[0];
      held_side   <= address_side[0];
      held_index  <= address_index[0];
    end

    assign first_raw    = first_group;
    assign first_side   = held_side;
    assign first_index  = held_index;
    assign second_raw   = resolved[0];
    assign second_side  = address_side[0];
    assign second_index = address_index[0];
  end else begin : g_first_port
    assign first_raw    = resolved[0];
    assign first_side   = address_side[0];
    assign first_index  = address_index[0];
    assign second_raw   = resolved[FETCHES-1];
    assign second_side  = address_side[FETCHES-1];
    assign second_index = address_index[FETCHES-1];
  end

  // Groups at zero diagonal: the left one comes in the first fetch for the
  // 32x32 engine, from the parent's own zero window for a first child, and
  // from the second fetch or the siblings otherwise
  logic [31:0] zero_left;
  logic [31:0] zero_top;

  always_comb begin
    if (ROOT) begin
      zero_left = first_raw;
      zero_top  = second_raw;
    end else begin
      case (address_child)
        2'd0: begin
          zero_left = parent_zero_left;
          zero_top  = parent_zero_top;
        end
        2'd1: begin
          zero_left = right[0];
          zero_top  = parent_group[FETCHES-1];
        end
        2'd2: begin
          zero_left = parent_group[FETCHES-1];
          zero_top  = first_bottom[0];
        end
        default: begin
          zero_left = right[0];
          zero_top  = second_bottom[0];
        end
      endcase
    end
  end

  assign out_zero_left = zero_left;
  assign out_zero_top  = zero_top;

  // ---------------------------------------------------------------------------
  // Resolve stage registers
  // ---------------------------------------------------------------------------

  // The raw groups and the fills are registered behind the store read and
  // the parent chain, and the substitution and window select follow a cycle
  // later
  logic                       resolve_valid;
  logic [3:0]                 resolve_phase;
  logic                       resolve_left;
  logic                       resolve_top;
  logic                       resolve_planar;
  logic                       resolve_dc;
  logic [2:0]                 resolve_window;
  logic [SPAN_BITS-1:0]       resolve_inner_x;
  logic [SPAN_BITS-1:0]       resolve_inner_y;
  logic [3:0]                 resolve_top_count8;
  logic [3:0]                 resolve_left_count8;
  logic                       resolve_first_tile;
  logic                       resolve_last_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolve_phase       <= address_phase;
    resolve_left        <= address_left;
    resolve_top         <= address_top;
    resolve_planar      <= address_planar;
    resolve_dc          <= address_dc;
    resolve_window      <= address_window;
    resolve_inner_x     <= address_inner_x;
    resolve_inner_y     <= address_inner_y;
    resolve_top_count8  <= address_top_count8;
    resolve_left_count8 <= address_left_count8;
    resolve_first_tile  <= address_first_tile;
    resolve_last_tile   <= address_last_tile;
  end

  logic        resolve_clk;
  logic [31:0] resolve_first_raw;
  logic [31:0] resolve_second_raw;
  logic        resolve_first_side;
  logic [4:0]  resolve_first_index;
  logic        resolve_second_side;
  logic [4:0]  resolve_second_index;
  logic [31:0] resolve_zero_left;
  logic [31:0] resolve_zero_top;
  logic [7:0]  resolve_corner;
  logic [7:0]  resolve_top_fill;
  logic [7:0]  resolve_left_fill;
  logic [7:0]  resolve_top_far;
  logic [7:0]  resolve_left_far;
  logic        resolve_open;

  always_ff @(posedge core_clk) begin
    resolve_open <= !rst_n || in_b18 || in_b2 || in_b34 || in_left || in_top;
  end

  ips_clock_gate u_resolve_gate (
    .clk       (core_clk),
    .enable    (resolve_open),
    .test_mode (test_mode),
    .gated_clk (resolve_clk)
  );

  // The corner fill equals the corner wherever the corner is available
  always_ff @(posedge resolve_clk) begin
    resolve_first_raw    <= first_raw;
    resolve_second_raw   <= second_raw;
    resolve_first_side   <= first_side;
    resolve_first_index  <= first_index;
    resolve_second_side  <= second_side;
    resolve_second_index <= second_index;
    resolve_zero_left    <= zero_left;
    resolve_zero_top     <= zero_top;
    resolve_corner       <= corner_fill;
    resolve_top_fill     <= top_fill;
    resolve_left_fill    <= left_fill;
    resolve_top_far      <= top_sample[2 * SEGMENTS];
    resolve_left_far     <= left_sample[2 * SEGMENTS];
  end

  logic [31:0] first_value;
  logic [31:0] second_value;
  logic [31:0] zero_left_value;
  logic [31:0] zero_top_value;
  logic [7:0]  corner_value;

  assign first_value     = substitute(resolve_first_raw, resolve_first_side, resolve_first_index,
                                      resolve_top_count8, resolve_left_count8,
                                      resolve_top_fill, resolve_left_fill);
  assign second_value    = substitute(resolve_second_raw, resolve_second_side, resolve_second_index,
                                      resolve_top_count8, resolve_left_count8,
                                      resolve_top_fill, resolve_left_fill);
  assign zero_left_value = (resolve_left_count8 != 4'd0) ? resolve_zero_left : {4{resolve_left_fill}};
  assign zero_top_value  = (resolve_top_count8 != 4'd0) ? resolve_zero_top : {4{resolve_top_fill}};
  assign corner_value    = resolve_corner;

  // ---------------------------------------------------------------------------
  // Planar bases
  // ---------------------------------------------------------------------------

  // Planar is the sum of H(i,j) = (N-1-i)*left(j) + (i+1)*top(N) and
  // V(i,j) = (N-1-j)*top(i) + (j+1)*left(N), plus N, shifted by n+1. Each row
  // takes H at the tile's first column and steps by top(N) - left(j), each
  // column V at the item's first row and steps by left(N) - top(i). H and V
  // never go negative and H + V + N stays below 2^(n+9), so the signed steps
  // are added modulo that width.
  localparam int PLANAR_BITS = LOG2_SIZE + 9;
  localparam int ROWS        = LANES / 4;

  logic [7:0]               top_far;
  logic [7:0]               left_far;
  logic [SPAN_BITS-1:0]     planar_x;
  logic                     planar_half;
  logic signed [8:0]        row_step [ROWS];
  logic [PLANAR_BITS-1:0]   row_base [ROWS];
  logic signed [8:0]        column_step [4];
  logic [PLANAR_BITS-1:0]   column_base [4];
  logic [1:0]               first_row;
  logic [SPAN_BITS+1:0]     column_weight;
  logic [SPAN_BITS+1:0]     row_weight;
  logic [LOG2_SIZE-1:0]     column_rest;
  logic [LOG2_SIZE-1:0]     row_rest;

  function automatic logic [PLANAR_BITS-1:0] product(input logic [7:0] sample,
                                                      input logic [LOG2_SIZE-1:0] weight);
    logic [PLANAR_BITS-1:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < LOG2_SIZE; bit_index++) begin
      total = total + (weight[bit_index] ? PLANAR_BITS'(sample) << bit_index : '0);
    end
    return total;
  endfunction

  // The planar item of the entry stage uses the latches of its own tile. The
  // row weights of the second half wait in their own flops and replace those
  // of the first half after its item, to keep a select out of the path.
  logic                     next_half;
  logic [SPAN_BITS+1:0]     row_weight_next;
  logic [LOG2_SIZE-1:0]     row_rest_next;

  always_ff @(posedge clk) begin
    if (tile_item) begin
      next_half <= (LANES == 8) && item_phase == PHASE_PLANAR;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid && address_left) begin
      row_weight <= {address_inner_y, 2'b01};
      row_rest   <= LOG2_SIZE'(SIZE - 1) - LOG2_SIZE'({address_inner_y, 2'b00});
    end else if (LANES == 8 && tile_item && item_phase == PHASE_PLANAR) begin
      row_weight <= row_weight_next;
      row_rest   <= row_rest_next;
    end
  end

  assign planar_half   = next_half;
  assign first_row     = {planar_half, 1'b0};
  assign column_weight = {planar_x, 2'b01};
  assign column_rest   = LOG2_SIZE'(SIZE - 1) - LOG2_SIZE'({planar_x, 2'b00});

  // Products at the entry stage
  logic [PLANAR_BITS-1:0] row_product [ROWS];
  logic [PLANAR_BITS-1:0] row_far_product;
  logic [PLANAR_BITS-1:0] column_product [4];
  logic [PLANAR_BITS-1:0] column_far_product;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [7:0] left_sample_value;
      left_sample_value = left_latch[first_row + 2'(row)];
      row_step[row]     = $signed({1'b0, top_far}) - $signed({1'b0, left_sample_value});
      row_product[row]  = product(left_sample_value, column_rest);
    end
    for (int column = 0; column < 4; column++) begin
      column_step[column]    = $signed({1'b0, left_far}) - $signed({1'b0, top_latch[column]});
      column_product[column] = product(top_latch[column], row_rest);
    end
    row_far_product    = product(top_far, column_weight);
    column_far_product = product(left_far, row_weight);
  end

  logic signed [8:0]      term_row_step [ROWS];
  logic [PLANAR_BITS-1:0] term_row_product [ROWS];
  logic [PLANAR_BITS-1:0] term_row_far;
  logic signed [8:0]      term_column_step [4];
  logic [PLANAR_BITS-1:0] term_column_product [4];
  logic [PLANAR_BITS-1:0] term_column_far;
  logic                   term_open;
  logic                   term_clk;

  always_ff @(posedge core_clk) begin
    term_open <= !rst_n || (next_tile_item && (item_next_phase == PHASE_PLANAR
                                               || item_next_phase == PHASE_PLANAR + 4'(HALVES - 1)));
  end

  ips_clock_gate u_term_gate (
    .clk       (core_clk),
    .enable    (term_open),
    .test_mode (test_mode),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_row_step       <= row_step;
    term_row_product    <= row_product;
    term_row_far        <= row_far_product;
    term_column_step    <= column_step;
    term_column_product <= column_product;
    term_column_far     <= column_far_product;
  end

  // Bases at the address stage
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_base[row] = term_row_product[row] + term_row_far;
    end
    for (int column = 0; column < 4; column++) begin
      column_base[column] = term_column_product[column] + term_column_far + PLANAR_BITS'(SIZE);
    end
  end

  logic signed [8:0]      planar_row_step [ROWS];
  logic [PLANAR_BITS-1:0] planar_row_base [ROWS];
  logic signed [8:0]      planar_column_step [4];
  logic [PLANAR_BITS-1:0] planar_column_base [4];
  logic                   planar_open;
  logic                   planar_clk;

  always_ff @(posedge core_clk) begin
    planar_open <= !rst_n || (tile_item && (item_phase == PHASE_PLANAR
                                            || item_phase == PHASE_PLANAR + 4'(HALVES - 1)));
  end

  ips_clock_gate u_planar_gate (
    .clk       (core_clk),
    .enable    (planar_open),
    .test_mode (test_mode),
    .gated_clk (planar_clk)
  );

  always_ff @(posedge planar_clk) begin
    planar_row_step    <= term_row_step;
    planar_row_base    <= row_base;
    planar_column_step <= term_column_step;
    planar_column_base <= column_base;
  end

  // Each sample is one sum of its row base, its column base and their steps,
  // so that it maps to one carry-save tree and one carry chain
  logic [ROWS*4-1:0][7:0] planar_sample;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 4; column++) begin
        logic [PLANAR_BITS-1:0] row_step_value;
        logic [PLANAR_BITS-1:0] column_step_value;
        logic [PLANAR_BITS-1:0] total;
        row_step_value    = PLANAR_BITS'(planar_row_step[row]);
        column_step_value = PLANAR_BITS'(planar_column_step[column]);
        total = planar_row_base[row] + planar_column_base[column]
              + (column[0] ? row_step_value : '0) + (column[1] ? row_step_value << 1 : '0)
              + (row[0] ? column_step_value : '0) + (row[1] ? column_step_value << 1 : '0);
        planar_sample[4*row + column] = 8'(total >> (LOG2_SIZE + 1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DC
  // ---------------------------------------------------------------------------

  // Missing 8-sample segments count as eight copies of the fill value. The
  // fills are taken a phase before the terms, and the terms a cycle before
  // their sum.
  logic [7:0]                 dc;
  logic [7:0]                 dc_top_fill;
  logic [7:0]                 dc_left_fill;
  logic [SEGMENTS-1:0][10:0]  dc_top_term;
  logic [SEGMENTS-1:0][10:0]  dc_left_term;

  always_ff @(posedge clk) begin
    if (address_valid && address_phase == PHASE_PLANAR - 4'd1) begin
      dc_top_fill  <= top_fill;
      dc_left_fill <= left_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid && address_dc) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        dc_top_term[segment]  <= (4'(segment) < address_top_count8) ? top_segment[segment]
                                                                    : {dc_top_fill, 3'b000};
        dc_left_term[segment] <= (4'(segment) < address_left_count8) ? left_segment[segment]
                                                                     : {dc_left_fill, 3'b000};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid && resolve_dc) begin
      logic [15:0] total;
      total = 16'(SIZE);
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        total = total + 16'(dc_top_term[segment]) + 16'(dc_left_term[segment]);
      end
      dc <= 8'(total >> (LOG2_SIZE + 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Window and latch registers
  // ---------------------------------------------------------------------------

  logic window_open;
  logic window_clk;
  logic latch_open;
  logic latch_clk;

  // Both load from the resolve stage, so their gates are decoded from the
  // address stage
  always_ff @(posedge core_clk) begin
    window_open <= !rst_n || (address_valid && (address_b || address_planar
                                                || address_phase == PHASE_DC));
    latch_open  <= !rst_n || (address_valid && (address_left || address_top));
  end

  ips_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (window_open),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  ips_clock_gate u_latch_gate (
    .clk       (core_clk),
    .enable    (latch_open),
    .test_mode (test_mode),
    .gated_clk (latch_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= '0;
    if (resolve_planar) begin
      window <= (WIDTH*8)'(planar_sample);
    end else if (resolve_phase == PHASE_DC) begin
      window <= {WIDTH{dc}};
    end else begin
      case (resolve_window)
        WINDOW_ZERO: begin
          for (int index = 0; index < 4; index++) begin
            window[3 - index] <= zero_left_value[8*index +: 8];
            window[5 + index] <= zero_top_value[8*index +: 8];
          end
          window[4] <= corner_value;
        end
        WINDOW_NEGATIVE: begin
          for (int index = 0; index < 4; index++) begin
            window[3 - index] <= second_value[8*index +: 8];
            window[7 - index] <= first_value[8*index +: 8];
          end
        end
        WINDOW_POSITIVE: begin
          for (int index = 0; index < 4; index++) begin
            window[1 + index] <= first_value[8*index +: 8];
            window[5 + index] <= second_value[8*index +: 8];
          end
        end
        default: begin
          for (int index = 0; index < 4; index++) begin
            window[index]     <= first_value[8*index +: 8];
            window[4 + index] <= second_value[8*index +: 8];
          end
        end
      endcase
    end
  end

  // The left latch also takes the far samples and the tile position for planar
  always_ff @(posedge latch_clk) begin
    if (resolve_left) begin
      left_latch      <= (FETCHES == 2) ? first_value : second_value;
      top_far         <= (resolve_top_count8 > 4'(SEGMENTS)) ? resolve_top_far : resolve_top_fill;
      left_far        <= (resolve_left_count8 > 4'(SEGMENTS)) ? resolve_left_far : resolve_left_fill;
      planar_x        <= resolve_inner_x;
      row_weight_next <= {resolve_inner_y, 2'b11};
      row_rest_next   <= LOG2_SIZE'(SIZE - 1) - LOG2_SIZE'({resolve_inner_y, 2'b10});
    end
    if (resolve_top) begin
      top_latch <= second_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Item tags to the predict stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_phase      <= resolve_phase;
    window_first_tile <= resolve_first_tile;
    window_last_tile  <= resolve_last_tile;
  end

  assign busy = address_valid || address_a || resolve_valid || window_valid;

endmodule
