// =============================================================================
// ips_search_store.sv   CTU neighbour store of the 32x32 level
// =============================================================================

module ips_search_store #(
  parameter int FETCHES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     tile_first,
  input  logic [7:0]               tile,
  input  logic                     line_valid,
  input  logic [3:0]               line_index,
  input  logic [63:0]              line_data,
  input  logic                     tile_first_next,
  input  logic [7:0]               tile_next,
  input  logic                     line_valid_next,
  input  logic [3:0]               line_index_next,
  input  logic [31:0]              edge_bottom,
  input  logic [31:0]              edge_right,
  input  logic [10:0]              bottom_segment,
  input  logic [10:0]              right_segment,
  input  logic [7:0]               ctu_corner,
  input  logic [FETCHES-1:0][39:0] fetch_select,
  input  logic [1:0]               unit,
  input  logic                     commit_next,
  input  logic [1:0]               unit_next,
  output logic [FETCHES-1:0][31:0] fetch_group,
  output logic [7:0]               corner,
  output logic [11:0][7:0]         top_sample,
  output logic [11:0][7:0]         left_sample,
  output logic [3:0][10:0]         top_segment,
  output logic [3:0][10:0]         left_segment
);

  // ---------------------------------------------------------------------------
  // Store contents
  // ---------------------------------------------------------------------------

  // column holds, per 4-column group, the row above the current 32x32 unit:
  // the line above the CTU, or the bottom row of the unit above. row holds
  // the column left of it: the previous CTU's right column, or the right
  // column of the unit to the left. Units of this CTU reach the store only
  // when they end, because until then the 32x32 engine still reads the rows
  // they would overwrite. Segments hold the sums of 8 samples for DC.
  logic [23:0][31:0] column;
  logic [15:0][31:0] row;
  logic [11:0][10:0] column_segment;
  logic [7:0][10:0]  row_segment;

  logic [7:0][31:0]  pending_bottom;
  logic [7:0][31:0]  pending_right;
  logic [3:0][10:0]  pending_bottom_segment;
  logic [3:0][10:0]  pending_right_segment;

  logic [2:0] tile_x;
  logic [2:0] tile_y;
  logic [2:0] next_x;
  logic [2:0] next_y;

  assign tile_x = 3'(ips_pkg::tile_column(tile));
  assign tile_y = 3'(ips_pkg::tile_row(tile));
  assign next_x = 3'(ips_pkg::tile_column(tile_next));
  assign next_y = 3'(ips_pkg::tile_row(tile_next));

  // ---------------------------------------------------------------------------
  // Pending edges of the current unit
  // ---------------------------------------------------------------------------

  // Line words pass through the pending bottom row, four words at a time,
  // so each store group has one source
  logic [1:0]  line_quarter;
  logic [31:0] pending_low;
  logic [31:0] pending_high;

  assign line_quarter = line_index[1:0];
  assign pending_low  = line_valid ? line_data[31:0] : edge_bottom;
  assign pending_high = line_valid ? line_data[63:32] : edge_bottom;

  // Every gate enable of the store is a flop, decoded from the item or the
  // commit of the next cycle
  for (genvar group = 0; group < 8; group++) begin : g_pending
    logic        bottom_clk;
    logic        right_clk;
    logic        bottom_load;
    logic        right_load;
    logic [31:0] bottom;
    logic [31:0] right;

    always_ff @(posedge clk) begin
      bottom_load <= !rst_n || (tile_first_next && next_y == 3'd7 && next_x == 3'(group))
                  || (line_valid_next && line_index_next[1:0] == 2'(group / 2));
      right_load  <= !rst_n || (tile_first_next && next_x == 3'd7 && next_y == 3'(group));
    end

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
      bottom <= (group % 2 == 0) ? pending_low : pending_high;
    end

    always_ff @(posedge right_clk) begin
      right <= edge_right;
    end

    assign pending_bottom[group] = bottom;
    assign pending_right[group]  = right;
  end

  // Segment sums come a cycle after their tile or line word
  for (genvar segment = 0; segment < 4; segment++) begin : g_pending_segment
    logic        bottom_clk;
    logic        right_clk;
    logic        bottom_load;
    logic        right_load;
    logic [10:0] bottom;
    logic [10:0] right;

    always_ff @(posedge clk) begin
      bottom_load <= !rst_n || (tile_first && tile_y == 3'd7 && tile_x == 3'(2 * segment + 1))
                  || (line_valid && line_quarter == 2'(segment));
      right_load  <= !rst_n || (tile_first && tile_x == 3'd7 && tile_y == 3'(2 * segment + 1));
    end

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
      bottom <= bottom_segment;
    end

    always_ff @(posedge right_clk) begin
      right <= right_segment;
    end

    assign pending_bottom_segment[segment] = bottom;
    assign pending_right_segment[segment]  = right;
  end

  // ---------------------------------------------------------------------------
  // Commits
  // ---------------------------------------------------------------------------

  // A third of the line is committed after its fourth word and its segment
  // sums a cycle later. A unit's edges are committed when it ends.
  logic       line_commit;
  logic [1:0] line_third;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_commit <= 1'b0;
    end else begin
      line_commit <= line_valid && (line_quarter == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    line_third <= 2'(line_index >> 2);
  end

  for (genvar third = 0; third < 3; third++) begin : g_column
    logic             column_clk;
    logic             column_load;
    logic             segment_clk;
    logic             segment_load;
    logic [7:0][31:0] groups;
    logic [3:0][10:0] sums;

    always_ff @(posedge clk) begin
      column_load  <= !rst_n || (line_valid && line_quarter == 2'd3 && 2'(line_index >> 2) == 2'(third))
                   || (third < 2 && commit_next && unit_next[0] == 1'(third));
      segment_load <= !rst_n || (line_commit && line_third == 2'(third))
                   || (third < 2 && commit_next && unit_next[0] == 1'(third));
    end

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    (column_load),
      .test_mode (test_mode),
      .gated_clk (column_clk)
    );

    ips_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (segment_load),
      .test_mode (test_mode),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge column_clk) begin
      groups <= pending_bottom;
    end

    always_ff @(posedge segment_clk) begin
      sums <= pending_bottom_segment;
    end

    assign column[8*third +: 8]         = groups;
    assign column_segment[4*third +: 4] = sums;
  end

  for (genvar half = 0; half < 2; half++) begin : g_row
    logic             row_clk;
    logic             row_load;
    logic [7:0][31:0] groups;
    logic [3:0][10:0] sums;

    always_ff @(posedge clk) begin
      row_load <= !rst_n || (commit_next && unit_next[1] == 1'(half));
    end

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_load),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      groups <= pending_right;
      sums   <= pending_right_segment;
    end

    assign row[8*half +: 8]         = groups;
    assign row_segment[4*half +: 4] = sums;
  end

  // ---------------------------------------------------------------------------
  // Corners of the four units
  // ---------------------------------------------------------------------------

  // The corners of units 1 to 3 are overwritten before those units start:
  // sample 31 of the line by unit 0's bottom row, sample 31 of the previous
  // CTU's right column by unit 1's right column, and unit 0's bottom-right
  // sample by unit 2's bottom row. Each is kept as it passes.
  logic [7:0] line_corner;
  logic [7:0] left_corner;
  logic [7:0] inner_corner;
  logic       line_corner_open;
  logic       left_corner_open;
  logic       inner_corner_open;
  logic       line_corner_clk;
  logic       left_corner_clk;
  logic       inner_corner_clk;

  always_ff @(posedge clk) begin
    line_corner_open  <= !rst_n || (line_valid_next && line_index_next == 4'd3);
    left_corner_open  <= !rst_n || (line_valid_next && line_index_next == 4'd0);
    inner_corner_open <= !rst_n || (commit_next && unit_next == 2'd0);
  end

  ips_clock_gate u_line_corner_gate (
    .clk       (clk),
    .enable    (line_corner_open),
    .test_mode (test_mode),
    .gated_clk (line_corner_clk)
  );

  ips_clock_gate u_left_corner_gate (
    .clk       (clk),
    .enable    (left_corner_open),
    .test_mode (test_mode),
    .gated_clk (left_corner_clk)
  );

  ips_clock_gate u_inner_corner_gate (
    .clk       (clk),
    .enable    (inner_corner_open),
    .test_mode (test_mode),
    .gated_clk (inner_corner_clk)
  );

  always_ff @(posedge line_corner_clk) begin
    line_corner <= line_data[63:56];
  end

  always_ff @(posedge left_corner_clk) begin
    left_corner <= row[7][31:24];
  end

  always_ff @(posedge inner_corner_clk) begin
    inner_corner <= pending_bottom[7][31:24];
  end

  always_comb begin
    case (unit)
      2'd0:    corner = ctu_corner;
      2'd1:    corner = line_corner;
      2'd2:    corner = left_corner;
      default: corner = inner_corner;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // One select bit per group: column groups 0 to 23, then row groups 0 to 15
  always_comb begin
    for (int port = 0; port < FETCHES; port++) begin
      fetch_group[port] = '0;
      for (int group = 0; group < 24; group++) begin
        fetch_group[port] = fetch_group[port] | ({32{fetch_select[port][group]}} & column[group]);
      end
      for (int group = 0; group < 16; group++) begin
        fetch_group[port] = fetch_group[port] | ({32{fetch_select[port][24+group]}} & row[group]);
      end
    end
  end

  // Samples of the unit's row above and column left at the offsets that the
  // fills, the planar far samples and the smaller engines need
  localparam int OFFSETS [12] = '{0, 7, 8, 15, 16, 23, 24, 31, 32, 39, 47, 55};

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      logic [5:0] top_position;
      logic [5:0] left_position;
      top_position       = 6'(OFFSETS[index]);
      left_position      = 6'(OFFSETS[index]) + {unit[1], 5'd0};
      top_sample[index]  = column[{1'b0, unit[0], 3'b000} + 5'(top_position >> 2)][8*top_position[1:0] +: 8];
      left_sample[index] = row[4'(left_position >> 2)][8*left_position[1:0] +: 8];
    end
  end

  always_comb begin
    for (int segment = 0; segment < 4; segment++) begin
      top_segment[segment]  = column_segment[4 * unit[0] + segment];
      left_segment[segment] = row_segment[4 * unit[1] + segment];
    end
  end

endmodule
