// =============================================================================
// ips_search_engines.sv   Search front, neighbour store and three depth engines
// =============================================================================

module ips_search_engines #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  // The search needs no picture flags, tag or sequence number of the context
  /* verilator lint_off UNUSEDSIGNAL */
  input  ips_pkg::ips_ctx_t  ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               item_valid,
  input  logic               item_line,
  input  logic [3:0]         item_line_index,
  input  logic [63:0]        item_line_data,
  input  logic [7:0]         item_tile,
  input  logic [2:0]         item_mode,
  input  logic               item_half,
  input  logic [127:0]       item_tile_data,
  output logic [2:0]         cost_write,
  output logic [2:0][5:0]    cost_address,
  output logic [2:0][255:0]  cost_data,
  output logic [2:0]         busy
);

  localparam int HALVES = (LANES == 8) ? 2 : 1;
  localparam int FETCHES = LANES / 8;

  // ---------------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------------

  // The item broadcast and the context cross the die, so both are taken into
  // flops before any logic
  logic         entry_valid;
  logic         entry_line;
  logic [3:0]   entry_line_index;
  logic [63:0]  entry_line_data;
  logic [7:0]   entry_tile;
  logic [2:0]   entry_mode;
  logic         entry_half;
  logic [127:0] entry_tile_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_line       <= item_line;
    entry_line_index <= item_line_index;
    entry_tile       <= item_tile;
    entry_mode       <= item_mode;
    entry_half       <= (LANES == 8) ? item_half : 1'b0;
  end

  // Line words and tiles load only when they change. The load is decoded
  // from the broadcast in its own cycle, so only the reset term of the gate
  // comes from a flop copy of the reset.
  logic data_reset;
  logic data_clk;
  logic data_load;

  always_ff @(posedge clk) begin
    data_reset <= !rst_n;
  end

  assign data_load = data_reset || (item_valid && (item_line || (item_mode == 3'd0 && !item_half)));

  ips_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (item_line) begin
      entry_line_data <= item_line_data;
    end else begin
      entry_tile_data <= item_tile_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Context
  // ---------------------------------------------------------------------------

  logic [7:0]  context_lambda;
  logic [3:0]  context_bits_planar;
  logic [3:0]  context_bits_dc;
  logic [3:0]  context_bits_angular;
  logic [9:0]  context_width8;
  logic [9:0]  context_height8;
  logic [6:0]  context_ctu_x;
  logic [6:0]  context_ctu_y;
  logic [7:0]  context_corner;

  always_ff @(posedge clk) begin
    context_lambda       <= ctx.lambda;
    context_bits_planar  <= ctx.bits_planar;
    context_bits_dc      <= ctx.bits_dc;
    context_bits_angular <= ctx.bits_angular;
    context_width8       <= ctx.width8;
    context_height8      <= ctx.height8;
    context_ctu_x        <= ctx.ctu_x;
    context_ctu_y        <= ctx.ctu_y;
    context_corner       <= ctx.corner;
  end

  // Picture edge in 8-sample steps from the CTU origin, and the mode rates.
  // The context is stable from the first line item, so these settle long
  // before the first tile item.
  logic [9:0]  width8;
  logic [9:0]  height8;
  logic [10:0] columns_left;
  logic [10:0] rows_left;
  logic [3:0]  inside_columns8;
  logic [3:0]  inside_rows8;
  logic        left_edge;
  logic        top_edge;
  logic [11:0] rate_planar;
  logic [11:0] rate_dc;
  logic [11:0] rate_angular;

  assign width8       = (context_width8 == '0) ? 10'd1 : context_width8;
  assign height8      = (context_height8 == '0) ? 10'd1 : context_height8;
  assign columns_left = {1'b0, width8} - {1'b0, context_ctu_x, 3'b000};
  assign rows_left    = {1'b0, height8} - {1'b0, context_ctu_y, 3'b000};

  always_ff @(posedge clk) begin
    if (columns_left[10]) begin
      inside_columns8 <= 4'd0;
    end else if (columns_left > 11'd12) begin
      inside_columns8 <= 4'd12;
    end else begin
      inside_columns8 <= columns_left[3:0];
    end
    if (rows_left[10]) begin
      inside_rows8 <= 4'd0;
    end else if (rows_left > 11'd8) begin
      inside_rows8 <= 4'd8;
    end else begin
      inside_rows8 <= rows_left[3:0];
    end
    left_edge    <= (context_ctu_x == '0);
    top_edge     <= (context_ctu_y == '0);
    rate_planar  <= context_lambda * context_bits_planar;
    rate_dc      <= context_lambda * context_bits_dc;
    rate_angular <= context_lambda * context_bits_angular;
  end

  // ---------------------------------------------------------------------------
  // Item decode
  // ---------------------------------------------------------------------------

  logic [3:0] entry_phase;
  logic       tile_first;
  logic       ctu_start;
  logic [3:0] item_phase;

  assign entry_phase = (HALVES == 2) ? {entry_mode, entry_half} : {1'b0, entry_mode};
  // The clock gates of the store and the engines decode the item a cycle
  // ahead, so a few enable flops take the broadcast before its entry register
  assign item_phase  = (HALVES == 2) ? {item_mode, item_half} : {1'b0, item_mode};
  assign tile_first  = entry_valid && !entry_line && (entry_phase == 4'd0);
  assign ctu_start   = entry_valid && entry_line && (entry_line_index == 4'd0);

  // ---------------------------------------------------------------------------
  // Tile edges and their sums
  // ---------------------------------------------------------------------------

  // The store and the sibling registers take each tile's bottom row and
  // right column at its first item. A segment is 8 samples: the bottom rows
  // of two tiles that follow each other in z-order, the right columns of two
  // tiles two apart, or one line word. The entry stage adds sample pairs
  // only, and the segments are summed and written a cycle later.
  function automatic logic [1:0][8:0] pair_sums(input logic [31:0] group);
    return {9'(group[23:16]) + 9'(group[31:24]), 9'(group[7:0]) + 9'(group[15:8])};
  endfunction

  logic [31:0] edge_bottom;
  logic [31:0] edge_right;

  assign edge_bottom = entry_tile_data[127:96];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      edge_right[8*row +: 8] = entry_tile_data[8*(4*row+3) +: 8];
    end
  end

  logic            segment_line_valid;
  logic [1:0][8:0] segment_first_pairs;
  logic [1:0][8:0] segment_second_pairs;
  logic [1:0][8:0] segment_right_pairs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_line_valid <= 1'b0;
    end else begin
      segment_line_valid <= entry_valid && entry_line;
    end
  end

  always_ff @(posedge clk) begin
    segment_first_pairs  <= pair_sums(entry_line_data[31:0]);
    segment_second_pairs <= pair_sums(entry_line ? entry_line_data[63:32] : edge_bottom);
    segment_right_pairs  <= pair_sums(edge_right);
  end

  // Totals of the two tiles before, for the tile segments
  logic [9:0]  second_total;
  logic [9:0]  right_total;
  logic [9:0]  previous_bottom_total;
  logic [9:0]  right_total_delay [2];
  logic        total_open;
  logic        total_clk;

  assign second_total = 10'(segment_second_pairs[0]) + 10'(segment_second_pairs[1]);
  assign right_total  = 10'(segment_right_pairs[0]) + 10'(segment_right_pairs[1]);

  always_ff @(posedge clk) begin
    total_open <= !rst_n || tile_first;
  end

  ips_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (total_open),
    .test_mode (test_mode),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    previous_bottom_total <= second_total;
    right_total_delay[0]  <= right_total;
    right_total_delay[1]  <= right_total_delay[0];
  end

  logic [9:0]  first_low;
  logic [8:0]  first_high;
  logic [10:0] bottom_segment;
  logic [10:0] right_segment;

  assign first_low      = segment_line_valid ? 10'(segment_first_pairs[0]) : previous_bottom_total;
  assign first_high     = segment_line_valid ? segment_first_pairs[1] : 9'd0;
  assign bottom_segment = 11'(first_low) + 11'(first_high)
                        + 11'(segment_second_pairs[0]) + 11'(segment_second_pairs[1]);
  assign right_segment  = 11'(right_total_delay[1])
                        + 11'(segment_right_pairs[0]) + 11'(segment_right_pairs[1]);

  // ---------------------------------------------------------------------------
  // Original samples alongside the fetch stages
  // ---------------------------------------------------------------------------

  // At 8 lanes the engines take the original a cycle after the window, in
  // the second predict stage
  logic [LANES*8-1:0] address_original;
  logic [LANES*8-1:0] resolve_original;
  logic [LANES*8-1:0] window_original;
  logic [LANES*8-1:0] fetch_original;

  always_ff @(posedge clk) begin
    address_original <= (LANES*8)'(entry_tile_data >> (64 * entry_half));
    resolve_original <= address_original;
    window_original  <= resolve_original;
  end

  if (LANES == 8) begin : g_select_original
    logic [LANES*8-1:0] select_original;

    always_ff @(posedge clk) begin
      select_original <= window_original;
    end

    assign fetch_original = select_original;
  end else begin : g_window_original
    assign fetch_original = window_original;
  end

  // ---------------------------------------------------------------------------
  // Neighbour store
  // ---------------------------------------------------------------------------

  logic [FETCHES-1:0][39:0] store_select;
  logic [1:0]               store_unit;
  logic                     store_commit_next;
  logic [1:0]               store_unit_next;
  logic [FETCHES-1:0][31:0] store_group;
  logic [7:0]               store_corner;
  logic [11:0][7:0]         store_top_sample;
  logic [11:0][7:0]         store_left_sample;
  logic [3:0][10:0]         store_top_segment;
  logic [3:0][10:0]         store_left_segment;

  ips_search_store #(
    .FETCHES (FETCHES)
  ) u_store (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .tile_first           (tile_first),
    .tile                 (entry_tile),
    .line_valid           (entry_valid && entry_line),
    .line_index           (entry_line_index),
    .line_data            (entry_line_data),
    .tile_first_next      (item_valid && !item_line && item_phase == 4'd0),
    .tile_next            (item_tile),
    .line_valid_next      (item_valid && item_line),
    .line_index_next      (item_line_index),
    .edge_bottom          (edge_bottom),
    .edge_right           (edge_right),
    .bottom_segment       (bottom_segment),
    .right_segment        (right_segment),
    .ctu_corner           (context_corner),
    .fetch_select         (store_select),
    .unit                 (store_unit),
    .commit_next          (store_commit_next),
    .unit_next            (store_unit_next),
    .fetch_group          (store_group),
    .corner               (store_corner),
    .top_sample           (store_top_sample),
    .left_sample          (store_left_sample),
    .top_segment          (store_top_segment),
    .left_segment         (store_left_segment)
  );

  // ---------------------------------------------------------------------------
  // Depth engines, each fed by the next larger one
  // ---------------------------------------------------------------------------

  // Index 2 is the 32x32 engine, whose parent is the store. The 8x8
  // engine's outputs have no child to feed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][FETCHES-1:0][31:0] chain_group;
  logic [2:0][31:0]              chain_zero_left;
  logic [2:0][31:0]              chain_zero_top;
  logic [2:0][7:0]               chain_corner;
  logic [2:0][11:0][7:0]         chain_top_sample;
  logic [2:0][11:0][7:0]         chain_left_sample;
  logic [2:0][3:0][10:0]         chain_top_segment;
  logic [2:0][3:0][10:0]         chain_left_segment;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar engine = 0; engine < 3; engine++) begin : g_engine
    logic [FETCHES-1:0][31:0] parent_group;
    logic [31:0]              parent_zero_left;
    logic [31:0]              parent_zero_top;
    logic [7:0]               parent_corner;
    logic [11:0][7:0]         parent_top_sample;
    logic [11:0][7:0]         parent_left_sample;
    logic [3:0][10:0]         parent_top_segment;
    logic [3:0][10:0]         parent_left_segment;
    // Only the 32x32 engine addresses the store
    /* verilator lint_off UNUSEDSIGNAL */
    logic [FETCHES-1:0][39:0] fetch_select;
    logic [1:0]               unit;
    logic                     commit_next;
    logic [1:0]               unit_next;
    /* verilator lint_on UNUSEDSIGNAL */

    if (engine == 2) begin : g_root
      assign parent_group        = store_group;
      assign parent_zero_left    = '0;
      assign parent_zero_top     = '0;
      assign parent_corner       = store_corner;
      assign parent_top_sample   = store_top_sample;
      assign parent_left_sample  = store_left_sample;
      assign parent_top_segment  = store_top_segment;
      assign parent_left_segment = store_left_segment;
      assign store_select        = fetch_select;
      assign store_unit          = unit;
      assign store_commit_next   = commit_next;
      assign store_unit_next     = unit_next;
    end else begin : g_child
      assign parent_group        = chain_group[engine+1];
      assign parent_zero_left    = chain_zero_left[engine+1];
      assign parent_zero_top     = chain_zero_top[engine+1];
      assign parent_corner       = chain_corner[engine+1];
      assign parent_top_sample   = chain_top_sample[engine+1];
      assign parent_left_sample  = chain_left_sample[engine+1];
      assign parent_top_segment  = chain_top_segment[engine+1];
      assign parent_left_segment = chain_left_segment[engine+1];
    end

    ips_depth_engine #(
      .LOG2_SIZE (engine + 3),
      .LANES     (LANES)
    ) u_engine (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .item_valid          (entry_valid),
      .item_next           (item_valid),
      .item_next_line      (item_line),
      .item_next_tile      (item_tile),
      .item_next_phase     (item_phase),
      .item_line           (entry_line),
      .item_line_index     (entry_line_index),
      .item_tile           (entry_tile),
      .item_phase          (entry_phase),
      .edge_bottom         (edge_bottom),
      .edge_right          (edge_right),
      .bottom_segment      (bottom_segment),
      .right_segment       (right_segment),
      .inside_columns8     (inside_columns8),
      .inside_rows8        (inside_rows8),
      .left_edge           (left_edge),
      .top_edge            (top_edge),
      .rate_planar         (rate_planar),
      .rate_dc             (rate_dc),
      .rate_angular        (rate_angular),
      .original            (fetch_original),
      .ctu_start           (ctu_start),
      .parent_group        (parent_group),
      .parent_zero_left    (parent_zero_left),
      .parent_zero_top     (parent_zero_top),
      .parent_corner       (parent_corner),
      .parent_top_sample   (parent_top_sample),
      .parent_left_sample  (parent_left_sample),
      .parent_top_segment  (parent_top_segment),
      .parent_left_segment (parent_left_segment),
      .fetch_select        (fetch_select),
      .unit                (unit),
      .commit_next         (commit_next),
      .unit_next           (unit_next),
      .out_group           (chain_group[engine]),
      .out_zero_left       (chain_zero_left[engine]),
      .out_zero_top        (chain_zero_top[engine]),
      .out_corner          (chain_corner[engine]),
      .out_top_sample      (chain_top_sample[engine]),
      .out_left_sample     (chain_left_sample[engine]),
      .out_top_segment     (chain_top_segment[engine]),
      .out_left_segment    (chain_left_segment[engine]),
      .cost_write          (cost_write[engine]),
      .cost_address        (cost_address[engine]),
      .cost_data           (cost_data[engine]),
      .busy                (busy[engine])
    );
  end

endmodule
