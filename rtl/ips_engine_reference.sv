// =============================================================================
// ips_engine_reference.sv   Neighbour registers, reference window, DC sums
// =============================================================================

module ips_engine_reference #(
  parameter int LOG2_SIZE = 3,
  parameter int LANES     = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              item_valid,
  input  logic              item_line,
  input  logic [3:0]        item_line_index,
  input  logic [63:0]       item_line_data,
  input  logic [7:0]        item_tile,
  input  logic [2:0]        item_mode,
  input  logic              item_half,
  input  logic [127:0]      item_tile_data,
  input  logic [3:0]        inside_columns8,
  input  logic [3:0]        inside_rows8,
  input  logic              left_edge,
  input  logic              top_edge,
  input  logic [7:0]        ctu_corner,
  output logic              out_valid,
  output logic [2:0]        out_mode,
  output logic              out_half,
  output logic [LOG2_SIZE-3:0] out_tile_column,
  output logic [LOG2_SIZE-3:0] out_tile_row,
  output logic [1:0]        out_diagonal,
  output logic              out_first_tile,
  output logic              out_last_tile,
  output logic [3:0][7:0]   out_a,
  output logic [3:0][7:0]   out_b,
  output logic [7:0]        out_corner,
  output logic [7:0]        out_top_far,
  output logic [7:0]        out_left_far,
  output logic [10:0]       out_dc_sum [(1 << LOG2_SIZE)/4],
  output logic [LANES*8-1:0] out_original,
  output logic              busy
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SIZE        = 1 << LOG2_SIZE;
  localparam int SPAN_BITS   = LOG2_SIZE - 2;
  localparam int SPAN        = 1 << SPAN_BITS;
  localparam int UNIT_BITS   = 6 - LOG2_SIZE;
  localparam int UNITS_SIDE  = 1 << UNIT_BITS;
  localparam int SEGMENTS    = SIZE / 8;
  localparam int TOP_SAMPLES = 64 + SIZE;
  localparam int TOP_GROUPS  = TOP_SAMPLES / 4;
  localparam int DIAGONALS   = 2 * UNITS_SIDE - 3;
  localparam int EDGE_UNITS  = UNITS_SIDE - 1;

  localparam logic [1:0] DIAGONAL_ZERO     = 2'd0;
  localparam logic [1:0] DIAGONAL_POSITIVE = 2'd1;
  localparam logic [1:0] DIAGONAL_NEGATIVE = 2'd2;

  // ---------------------------------------------------------------------------
  // Item decode
  // ---------------------------------------------------------------------------

  logic [3:0] tile_x;
  logic [3:0] tile_y;
  logic [2:0] unit_x;
  logic [2:0] unit_y;
  logic [2:0] inner_x;
  logic [2:0] inner_y;
  logic       tile_item;
  logic       tile_first_item;
  logic       unit_first_tile;
  logic       unit_last_tile;
  logic       unit_last_item;

  assign tile_x  = ips_pkg::tile_column(item_tile);
  assign tile_y  = ips_pkg::tile_row(item_tile);
  assign unit_x  = 3'(tile_x >> SPAN_BITS);
  assign unit_y  = 3'(tile_y >> SPAN_BITS);
  assign inner_x = 3'(tile_x & 4'(SPAN - 1));
  assign inner_y = 3'(tile_y & 4'(SPAN - 1));

  assign tile_item       = item_valid && !item_line;
  assign tile_first_item = (item_mode == 3'd0) && !item_half;
  assign unit_first_tile = (inner_x == 3'd0) && (inner_y == 3'd0);
  assign unit_last_tile  = (inner_x == 3'(SPAN - 1)) && (inner_y == 3'(SPAN - 1));
  assign unit_last_item  = tile_item && unit_last_tile && (item_mode == 3'd6)
                        && (item_half || LANES == 16);

  // ---------------------------------------------------------------------------
  // Neighbour registers
  // ---------------------------------------------------------------------------

  // top_row holds, per CTU column, the bottom row of the latest finished unit
  // above it, or the row above the CTU before any unit there has finished.
  // left_column holds the right column of the latest finished unit at each
  // row, which at the CTU start is the previous CTU's right column.
  logic [TOP_SAMPLES-1:0][7:0] top_row;
  logic [63:0][7:0]            left_column;
  logic [SIZE-1:0][7:0]        pending_bottom;
  logic [SIZE-1:0][7:0]        pending_right;
  logic [DIAGONALS-1:0][7:0]   diagonal_corner;
  logic [EDGE_UNITS-1:0][7:0]  top_edge_corner;
  logic [EDGE_UNITS-1:0][7:0]  left_edge_corner;

  // Each bank of eight samples has its own clock gate, so the banks need no
  // hold path. The gates are open in reset like the engine gate.
  for (genvar segment = 0; segment < TOP_SAMPLES / 8; segment++) begin : g_top_bank
    logic            bank_clk;
    logic            bank_load;
    logic            line_load;
    logic [7:0][7:0] bank;

    assign line_load = item_valid && item_line && (item_line_index == 4'(segment));
    if (segment < 8) begin : g_inside
      assign bank_load = !rst_n || line_load || (unit_last_item && unit_x == 3'(segment / SEGMENTS));
    end else begin : g_beyond
      assign bank_load = !rst_n || line_load;
    end

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (item_line || segment >= 8) begin
        bank <= item_line_data;
      end else begin
        bank <= pending_bottom[(8 * segment) % SIZE +: 8];
      end
    end

    assign top_row[8*segment +: 8] = bank;
  end

  for (genvar segment = 0; segment < 8; segment++) begin : g_left_bank
    logic            bank_clk;
    logic            bank_load;
    logic [7:0][7:0] bank;

    assign bank_load = !rst_n || (unit_last_item && unit_y == 3'(segment / SEGMENTS));

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= pending_right[(8 * segment) % SIZE +: 8];
    end

    assign left_column[8*segment +: 8] = bank;
  end

  // A unit's own edges stay pending until its last item, because its later
  // tiles still predict from the old neighbours. Each tile fills four samples.
  for (genvar group = 0; group < SPAN; group++) begin : g_pending
    logic            bottom_clk;
    logic            right_clk;
    logic            bottom_load;
    logic            right_load;
    logic [3:0][7:0] bottom;
    logic [3:0][7:0] right;

    assign bottom_load = !rst_n || (tile_item && tile_first_item
                                 && inner_y == 3'(SPAN - 1) && inner_x == 3'(group));
    assign right_load  = !rst_n || (tile_item && tile_first_item
                                 && inner_x == 3'(SPAN - 1) && inner_y == 3'(group));

    ips_clock_gate u_bottom_gate (
      .clk       (clk),
      .enable    (bottom_load),
      .test_mode (test_mode),
      .gated_clk (bottom_clk)
    );

    ips_clock_gate u_right_gate (
      .clk       (clk),
      .enable    (right_load),
      .test_mode (test_mode),
      .gated_clk (right_clk)
    );

    always_ff @(posedge bottom_clk) begin
      bottom <= item_tile_data[127:96];
    end

    always_ff @(posedge right_clk) begin
      for (int position = 0; position < 4; position++) begin
        right[position] <= item_tile_data[8*(4*position+3) +: 8];
      end
    end

    assign pending_bottom[4*group +: 4] = bottom;
    assign pending_right[4*group +: 4]  = right;
  end

  // Corners of units at y = 0, from the above row
  always_ff @(posedge clk) begin
    if (item_valid && item_line) begin
      for (int unit = 0; unit < EDGE_UNITS; unit++) begin
        if (item_line_index == 4'((unit + 1) * SEGMENTS - 1)) begin
          top_edge_corner[unit] <= item_line_data[63:56];
        end
      end
    end
  end

  // The CTU's own units overwrite left_column[y-1] before unit (0, y) starts,
  // so the left corners are copied at the CTU start
  always_ff @(posedge clk) begin
    if (item_valid && item_line && item_line_index == 4'd0) begin
      for (int unit = 0; unit < EDGE_UNITS; unit++) begin
        left_edge_corner[unit] <= left_column[(unit + 1) * SIZE - 1];
      end
    end
  end

  // Corner of the unit on the same diagonal, one unit down and right
  always_ff @(posedge clk) begin
    if (unit_last_item && unit_x < 3'(EDGE_UNITS) && unit_y < 3'(EDGE_UNITS)) begin
      for (int diagonal = 0; diagonal < DIAGONALS; diagonal++) begin
        if ({1'b0, unit_x} + 4'(EDGE_UNITS - 1) == {1'b0, unit_y} + 4'(diagonal)) begin
          diagonal_corner[diagonal] <= pending_bottom[SIZE-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Availability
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

  assign unit_x8 = 4'(unit_x * SEGMENTS);
  assign unit_y8 = 4'(unit_y * SEGMENTS);

  assign left_group = (unit_x != 3'd0) || !left_edge;
  assign top_group  = (unit_y != 3'd0) || !top_edge;

  always_comb begin
    if (unit_x != 3'd0) begin
      below_left_group = (unit_y != 3'(UNITS_SIDE - 1))
                      && (z_index(unit_x - 3'd1, unit_y + 3'd1) < z_index(unit_x, unit_y));
    end else begin
      below_left_group = !left_edge && (unit_y != 3'(UNITS_SIDE - 1));
    end
    if (unit_y != 3'd0) begin
      above_right_group = (unit_x != 3'(UNITS_SIDE - 1))
                       && (z_index(unit_x + 3'd1, unit_y - 3'd1) < z_index(unit_x, unit_y));
    end else begin
      above_right_group = !top_edge;
    end
  end

  // Picture edges cut only at multiples of 8
  assign left_column_inside = (unit_x == 3'd0) || (unit_x8 <= inside_columns8);
  assign top_row_inside     = (unit_y == 3'd0) || (unit_y8 <= inside_rows8);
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
  // Unit edges: top(0..N-1) and left(0..N-1)
  // ---------------------------------------------------------------------------

  logic [SIZE-1:0][7:0] unit_top;
  logic [SIZE-1:0][7:0] unit_left;

  assign unit_top  = top_row[SIZE * unit_x +: SIZE];
  assign unit_left = left_column[SIZE * unit_y +: SIZE];

  // ---------------------------------------------------------------------------
  // Corner and substitution values
  // ---------------------------------------------------------------------------

  logic [7:0] corner_sample;
  logic [2:0] left_last_segment;
  logic [3:0] top_last_segment;
  logic [7:0] left_last;
  logic [7:0] top_last;
  logic [7:0] left_first;
  logic [7:0] top_first;
  logic [7:0] left_fill;
  logic [7:0] top_fill;
  logic [7:0] corner_fill;

  logic [3:0] diagonal_index;

  assign diagonal_index = {1'b0, unit_x} + 4'(EDGE_UNITS - 1) - {1'b0, unit_y};

  always_comb begin
    if (unit_x != 3'd0 && unit_y != 3'd0) begin
      corner_sample = diagonal_corner[diagonal_index];
    end else if (unit_x != 3'd0) begin
      corner_sample = top_edge_corner[unit_x - 3'd1];
    end else if (unit_y != 3'd0) begin
      corner_sample = left_edge_corner[unit_y - 3'd1];
    end else begin
      corner_sample = ctu_corner;
    end
  end

  assign left_last_segment = 3'(unit_y8 + left_count8 - 4'd1);
  assign top_last_segment  = unit_x8 + top_count8 - 4'd1;
  assign left_last         = left_column[{left_last_segment, 3'b111}];
  assign top_last          = top_row[{top_last_segment, 3'b111}];
  assign top_first         = unit_top[0];
  assign left_first        = unit_left[0];

  // Missing samples take the nearest available one before them in scan order
  // (bottom-left up to the corner, then along the top), or the first
  // available one when none precedes them
  always_comb begin
    if (left_count8 != 4'd0) begin
      left_fill = left_last;
    end else if (corner_available) begin
      left_fill = corner_sample;
    end else if (top_count8 != 4'd0) begin
      left_fill = top_first;
    end else begin
      left_fill = 8'd128;
    end
    if (top_count8 != 4'd0) begin
      top_fill = top_last;
    end else if (corner_available) begin
      top_fill = corner_sample;
    end else if (left_count8 != 4'd0) begin
      top_fill = left_first;
    end else begin
      top_fill = 8'd128;
    end
    if (corner_available) begin
      corner_fill = corner_sample;
    end else if (left_count8 != 4'd0) begin
      corner_fill = left_first;
    end else if (top_count8 != 4'd0) begin
      corner_fill = top_first;
    end else begin
      corner_fill = 8'd128;
    end
  end

  // ---------------------------------------------------------------------------
  // Window groups
  // ---------------------------------------------------------------------------

  // Each item reads two groups of four reference samples, numbered from the
  // unit's corner outwards: left group g holds left(4g..4g+3) and top group g
  // holds top(4g..4g+3).
  logic [3:0] sum_index;
  logic [3:0] difference;
  logic [3:0] negated;
  logic       diagonal_positive;
  logic       diagonal_negative;
  logic       top_a;
  logic       top_b;
  logic [3:0] group_a;
  logic [3:0] group_b;

  assign sum_index         = {1'b0, inner_x} + {1'b0, inner_y};
  assign difference        = {1'b0, inner_x} - {1'b0, inner_y};
  assign negated           = {1'b0, inner_y} - {1'b0, inner_x};
  assign diagonal_positive = inner_x > inner_y;
  assign diagonal_negative = inner_x < inner_y;

  always_comb begin
    top_a   = 1'b0;
    top_b   = 1'b1;
    group_a = {1'b0, inner_y};
    group_b = {1'b0, inner_x};
    case (item_mode)
      3'd2: begin
        top_b   = 1'b0;
        group_a = sum_index;
        group_b = sum_index + 4'd1;
      end
      3'd4: begin
        if (diagonal_positive) begin
          top_a   = 1'b1;
          group_a = difference - 4'd1;
          group_b = difference;
        end else if (diagonal_negative) begin
          top_b   = 1'b0;
          group_a = negated - 4'd1;
          group_b = negated;
        end else begin
          group_a = 4'd0;
          group_b = 4'd0;
        end
      end
      3'd6: begin
        top_a   = 1'b1;
        group_a = sum_index;
        group_b = sum_index + 4'd1;
      end
      default: begin
      end
    endcase
  end

  logic [4:0] left_base;
  logic [4:0] top_base;
  logic [3:0] left_index_a;
  logic [3:0] left_index_b;
  logic [4:0] top_index_a;
  logic [4:0] top_index_b;
  logic [3:0][7:0] group_samples_a;
  logic [3:0][7:0] group_samples_b;
  logic       available_a;
  logic       available_b;
  logic [3:0][7:0] window_a;
  logic [3:0][7:0] window_b;

  assign left_base    = 5'(unit_y * SPAN);
  assign top_base     = 5'(unit_x * SPAN);
  assign left_index_a = 4'(left_base + {1'b0, group_a});
  assign left_index_b = 4'(left_base + {1'b0, group_b});
  assign top_index_a  = top_base + {1'b0, group_a};
  assign top_index_b  = top_base + {1'b0, group_b};

  // Group muxes. An index past the CTU bottom only occurs for a group that
  // is unavailable, so it may wrap.
  logic [15:0][31:0]           left_groups;
  logic [TOP_GROUPS-1:0][31:0] top_groups;

  assign left_groups     = left_column;
  assign top_groups      = top_row;
  assign group_samples_a = top_a ? top_groups[top_index_a] : left_groups[left_index_a];
  assign group_samples_b = top_b ? top_groups[top_index_b] : left_groups[left_index_b];

  assign available_a = top_a ? ({1'b0, group_a} < {top_count8, 1'b0})
                             : ({1'b0, group_a} < {left_count8, 1'b0});
  assign available_b = top_b ? ({1'b0, group_b} < {top_count8, 1'b0})
                             : ({1'b0, group_b} < {left_count8, 1'b0});

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      if (available_a) begin
        window_a[position] = group_samples_a[position];
      end else begin
        window_a[position] = top_a ? top_fill : left_fill;
      end
      if (available_b) begin
        window_b[position] = group_samples_b[position];
      end else begin
        window_b[position] = top_b ? top_fill : left_fill;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Planar far samples: top(N) and left(N)
  // ---------------------------------------------------------------------------

  logic [7:0] top_far;
  logic [7:0] left_far;
  logic [7:0] top_far_sample;
  logic [7:0] left_far_sample;

  assign top_far_sample  = top_row[SIZE * unit_x + SIZE];
  assign left_far_sample = left_column[6'(SIZE * unit_y + SIZE)];

  assign top_far  = (top_count8 > 4'(SEGMENTS)) ? top_far_sample : top_fill;
  assign left_far = (left_count8 > 4'(SEGMENTS)) ? left_far_sample : left_fill;

  // ---------------------------------------------------------------------------
  // DC sums per 8-sample segment
  // ---------------------------------------------------------------------------

  function automatic logic [10:0] segment_total(input logic [7:0][7:0] samples);
    logic [8:0]  pair [4];
    logic [9:0]  quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = {1'b0, samples[2*index]} + {1'b0, samples[2*index+1]};
    end
    quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
    quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  logic [10:0] dc_sum [SIZE/4];

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (4'(segment) < top_count8) begin
        dc_sum[segment] = segment_total(unit_top[8*segment +: 8]);
      end else begin
        dc_sum[segment] = {top_fill, 3'b000};
      end
      if (4'(segment) < left_count8) begin
        dc_sum[SEGMENTS + segment] = segment_total(unit_left[8*segment +: 8]);
      end else begin
        dc_sum[SEGMENTS + segment] = {left_fill, 3'b000};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tile_item;
    end
  end

  always_ff @(posedge clk) begin
    out_mode        <= item_mode;
    out_half        <= item_half;
    out_tile_column <= inner_x[LOG2_SIZE-3:0];
    out_tile_row    <= inner_y[LOG2_SIZE-3:0];
    out_first_tile  <= unit_first_tile;
    out_last_tile   <= unit_last_tile;
    out_a           <= window_a;
    out_b           <= window_b;
    out_corner      <= corner_fill;
    out_top_far     <= top_far;
    out_left_far    <= left_far;
    out_dc_sum      <= dc_sum;
    out_original    <= (LANES*8)'(item_tile_data >> (64 * item_half));
    if (diagonal_positive) begin
      out_diagonal <= DIAGONAL_POSITIVE;
    end else if (diagonal_negative) begin
      out_diagonal <= DIAGONAL_NEGATIVE;
    end else begin
      out_diagonal <= DIAGONAL_ZERO;
    end
  end

  assign busy = out_valid;

endmodule
