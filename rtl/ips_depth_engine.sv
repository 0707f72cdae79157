// =============================================================================
// ips_depth_engine.sv   Search engine of one unit size
// =============================================================================

module ips_depth_engine #(
  parameter int LOG2_SIZE = 3,
  parameter int LANES     = 16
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
  output logic               cost_write,
  output logic [5:0]         cost_address,
  output logic [255:0]       cost_data,
  output logic               busy
);

  localparam int SIZE = 1 << LOG2_SIZE;

  // ---------------------------------------------------------------------------
  // Entry registers
  // ---------------------------------------------------------------------------

  // The item broadcast and the context cross the die, so both are taken into
  // flops on the free-running clock before any logic.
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
    entry_line_data  <= item_line_data;
    entry_tile       <= item_tile;
    entry_mode       <= item_mode;
    entry_half       <= (LANES == 8) ? item_half : 1'b0;
    entry_tile_data  <= item_tile_data;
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
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic reference_busy;
  logic predict_busy;
  logic cost_busy;
  logic satd_busy;
  logic gate_enable;

  assign gate_enable = !rst_n || entry_valid || reference_busy || predict_busy || satd_busy || cost_busy;

  ips_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // busy is registered, and also covers an item still on its way to the
  // entry register, so the control never sees a gap after its last item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= item_valid || gate_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbours, window and DC sums
  // ---------------------------------------------------------------------------

  logic                   window_valid;
  logic [2:0]             window_mode;
  logic                   window_half;
  logic [LOG2_SIZE-3:0]   window_tile_column;
  logic [LOG2_SIZE-3:0]   window_tile_row;
  logic [1:0]             window_diagonal;
  logic                   window_first_tile;
  logic                   window_last_tile;
  logic [3:0][7:0]        window_a;
  logic [3:0][7:0]        window_b;
  logic [7:0]             window_corner;
  logic [7:0]             window_top_far;
  logic [7:0]             window_left_far;
  logic [10:0]            window_dc_sum [SIZE/4];
  logic [LANES*8-1:0]     window_original;

  ips_engine_reference #(
    .LOG2_SIZE (LOG2_SIZE),
    .LANES     (LANES)
  ) u_reference (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .item_valid      (entry_valid),
    .item_line       (entry_line),
    .item_line_index (entry_line_index),
    .item_line_data  (entry_line_data),
    .item_tile       (entry_tile),
    .item_mode       (entry_mode),
    .item_half       (entry_half),
    .item_tile_data  (entry_tile_data),
    .inside_columns8 (inside_columns8),
    .inside_rows8    (inside_rows8),
    .left_edge       (left_edge),
    .top_edge        (top_edge),
    .ctu_corner      (context_corner),
    .out_valid       (window_valid),
    .out_mode        (window_mode),
    .out_half        (window_half),
    .out_tile_column (window_tile_column),
    .out_tile_row    (window_tile_row),
    .out_diagonal    (window_diagonal),
    .out_first_tile  (window_first_tile),
    .out_last_tile   (window_last_tile),
    .out_a           (window_a),
    .out_b           (window_b),
    .out_corner      (window_corner),
    .out_top_far     (window_top_far),
    .out_left_far    (window_left_far),
    .out_dc_sum      (window_dc_sum),
    .out_original    (window_original),
    .busy            (reference_busy)
  );

  // ---------------------------------------------------------------------------
  // Prediction
  // ---------------------------------------------------------------------------

  logic               predict_valid;
  logic               predict_half;
  logic [2:0]         predict_mode;
  logic               predict_first_tile;
  logic               predict_last_tile;
  logic [LANES*8-1:0] predict_original;
  logic [LANES*8-1:0] predict_samples;

  ips_engine_predict #(
    .LOG2_SIZE (LOG2_SIZE),
    .LANES     (LANES)
  ) u_predict (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .in_valid       (window_valid),
    .in_mode        (window_mode),
    .in_half        (window_half),
    .in_tile_column (window_tile_column),
    .in_tile_row    (window_tile_row),
    .in_diagonal    (window_diagonal),
    .in_first_tile  (window_first_tile),
    .in_last_tile   (window_last_tile),
    .in_a           (window_a),
    .in_b           (window_b),
    .in_corner      (window_corner),
    .in_top_far     (window_top_far),
    .in_left_far    (window_left_far),
    .in_dc_sum      (window_dc_sum),
    .in_original    (window_original),
    .out_valid      (predict_valid),
    .out_half       (predict_half),
    .out_mode       (predict_mode),
    .out_first_tile (predict_first_tile),
    .out_last_tile  (predict_last_tile),
    .out_original   (predict_original),
    .out_predicted  (predict_samples),
    .busy           (predict_busy)
  );

  // ---------------------------------------------------------------------------
  // Tile cost
  // ---------------------------------------------------------------------------

  // At 8 lanes a tile arrives as two halves and a SATD of half the width
  // finishes it one cycle later than the whole-tile pipeline
  localparam int SATD_STAGES = (LANES == 16) ? 5 : 6;

  logic        satd_valid;
  logic [12:0] satd;
  logic        tile_valid;

  if (LANES == 16) begin : g_whole_satd
    assign tile_valid = predict_valid && !predict_half;
    assign satd_busy  = 1'b0;

    ips_satd4x4 u_satd (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (predict_valid),
      .original  (128'(predict_original)),
      .predicted (128'(predict_samples)),
      .out_valid (satd_valid),
      .satd      (satd)
    );
  end else begin : g_half_satd
    assign tile_valid = predict_valid && predict_half;

    ips_engine_satd_half u_satd (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .in_valid  (predict_valid),
      .in_half   (predict_half),
      .original  (64'(predict_original)),
      .predicted (64'(predict_samples)),
      .out_valid (satd_valid),
      .satd      (satd),
      .busy      (satd_busy)
    );
  end

  // ---------------------------------------------------------------------------
  // Unit costs, best candidate and cost word
  // ---------------------------------------------------------------------------

  logic ctu_start;

  assign ctu_start = entry_valid && entry_line && (entry_line_index == 4'd0);

  ips_engine_cost #(
    .LOG2_SIZE   (LOG2_SIZE),
    .SATD_STAGES (SATD_STAGES)
  ) u_cost (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ctu_start     (ctu_start),
    .tile_valid    (tile_valid),
    .tile_mode     (predict_mode),
    .tile_first    (predict_first_tile),
    .tile_last     (predict_last_tile),
    .satd_valid    (satd_valid),
    .satd          (satd),
    .rate_planar   (rate_planar),
    .rate_dc       (rate_dc),
    .rate_angular  (rate_angular),
    .cost_write    (cost_write),
    .cost_address  (cost_address),
    .cost_data     (cost_data),
    .busy          (cost_busy)
  );

endmodule
