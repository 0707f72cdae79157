// =============================================================================
// ips_depth_engine.sv   Search engine of one unit size
// =============================================================================

module ips_depth_engine #(
  parameter int LOG2_SIZE = 3,
  parameter int LANES     = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     item_valid,
  input  logic                     item_next,
  input  logic                     item_next_line,
  input  logic [7:0]               item_next_tile,
  input  logic [3:0]               item_next_phase,
  input  logic                     item_line,
  input  logic [3:0]               item_line_index,
  input  logic [7:0]               item_tile,
  input  logic [3:0]               item_phase,
  input  logic [31:0]              edge_bottom,
  input  logic [31:0]              edge_right,
  input  logic [10:0]              bottom_segment,
  input  logic [10:0]              right_segment,
  input  logic [3:0]               inside_columns8,
  input  logic [3:0]               inside_rows8,
  input  logic                     left_edge,
  input  logic                     top_edge,
  input  logic [11:0]              rate_planar,
  input  logic [11:0]              rate_dc,
  input  logic [11:0]              rate_angular,
  input  logic [LANES*8-1:0]       original,
  input  logic                     ctu_start,
  input  logic [LANES/8-1:0][31:0] parent_group,
  input  logic [31:0]              parent_zero_left,
  input  logic [31:0]              parent_zero_top,
  input  logic [7:0]               parent_corner,
  input  logic [11:0][7:0]         parent_top_sample,
  input  logic [11:0][7:0]         parent_left_sample,
  input  logic [3:0][10:0]         parent_top_segment,
  input  logic [3:0][10:0]         parent_left_segment,
  output logic [LANES/8-1:0][39:0] fetch_select,
  output logic [1:0]               unit,
  output logic                     commit_next,
  output logic [1:0]               unit_next,
  output logic [LANES/8-1:0][31:0] out_group,
  output logic [31:0]              out_zero_left,
  output logic [31:0]              out_zero_top,
  output logic [7:0]               out_corner,
  output logic [11:0][7:0]         out_top_sample,
  output logic [11:0][7:0]         out_left_sample,
  output logic [3:0][10:0]         out_top_segment,
  output logic [3:0][10:0]         out_left_segment,
  output logic                     cost_write,
  output logic [5:0]               cost_address,
  output logic [255:0]             cost_data,
  output logic                     busy
);

  localparam int WIDTH = (LANES == 8) ? 9 : 16;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic reference_busy;
  logic predict_busy;
  logic satd_busy;
  logic cost_busy;
  logic gate_enable;
  logic engine_open;

  assign gate_enable = !rst_n || item_valid || reference_busy || predict_busy || satd_busy || cost_busy;

  // The gates inside the engine take clk, not gated_clk, so every gate stays
  // one level from the clock root. Each gate sits early in the tree, so its
  // enable comes from a flop. This one holds the gate open for one cycle
  // after the engine empties, and opens it for an item that enters the entry
  // register. In that extra cycle every valid flag is clear, so only
  // unqualified data and the CTU copies below change.
  always_ff @(posedge clk) begin
    engine_open <= gate_enable || item_next;
  end

  ips_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (engine_open),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Values of the CTU
  // ---------------------------------------------------------------------------

  // The picture edge and the rates hold for the whole CTU, and ctu_start
  // comes with the first line item. They are copied on the engine's own
  // clock, which keeps the copies of the three engines apart, so that each
  // copy is placed in its engine and the wires from the search front leave
  // the entry stage and the rate add. The clock runs from the first line
  // item on, long before the first tile item.
  logic [3:0]  inside_columns8_copy;
  logic [3:0]  inside_rows8_copy;
  logic        left_edge_copy;
  logic        top_edge_copy;
  logic [11:0] rate_planar_copy;
  logic [11:0] rate_dc_copy;
  logic [11:0] rate_angular_copy;
  logic        ctu_start_copy;

  always_ff @(posedge gated_clk) begin
    inside_columns8_copy <= inside_columns8;
    inside_rows8_copy    <= inside_rows8;
    left_edge_copy       <= left_edge;
    top_edge_copy        <= top_edge;
    rate_planar_copy     <= rate_planar;
    rate_dc_copy         <= rate_dc;
    rate_angular_copy    <= rate_angular;
    ctu_start_copy       <= ctu_start;
  end

  // busy is registered and covers an item still in the entry register, so
  // the control never sees a gap after its last item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= gate_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // References and window
  // ---------------------------------------------------------------------------

  logic                  window_valid;
  logic [3:0]            window_phase;
  logic                  window_first_tile;
  logic                  window_last_tile;
  logic [WIDTH-1:0][7:0] window;
  logic [3:0][7:0]       left_latch;
  logic [3:0][7:0]       top_latch;

  ips_engine_reference #(
    .LOG2_SIZE (LOG2_SIZE),
    .LANES     (LANES)
  ) u_reference (
    .clk                 (gated_clk),
    .core_clk            (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .item_valid          (item_valid),
    .item_line           (item_line),
    .item_line_index     (item_line_index),
    .item_tile           (item_tile),
    .item_phase          (item_phase),
    .item_next           (item_next),
    .item_next_line      (item_next_line),
    .item_next_tile      (item_next_tile),
    .item_next_phase     (item_next_phase),
    .edge_bottom         (edge_bottom),
    .edge_right          (edge_right),
    .bottom_segment      (bottom_segment),
    .right_segment       (right_segment),
    .inside_columns8     (inside_columns8_copy),
    .inside_rows8        (inside_rows8_copy),
    .left_edge           (left_edge_copy),
    .top_edge            (top_edge_copy),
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
    .out_group           (out_group),
    .out_zero_left       (out_zero_left),
    .out_zero_top        (out_zero_top),
    .out_corner          (out_corner),
    .out_top_sample      (out_top_sample),
    .out_left_sample     (out_left_sample),
    .out_top_segment     (out_top_segment),
    .out_left_segment    (out_left_segment),
    .window_valid        (window_valid),
    .window_phase        (window_phase),
    .window_first_tile   (window_first_tile),
    .window_last_tile    (window_last_tile),
    .window              (window),
    .left_latch          (left_latch),
    .top_latch           (top_latch),
    .busy                (reference_busy)
  );

  // ---------------------------------------------------------------------------
  // Prediction and residual
  // ---------------------------------------------------------------------------

  logic                  predict_valid;
  logic [2:0]            predict_mode;
  logic                  predict_first_tile;
  logic                  predict_last_tile;
  // The whole-tile SATD takes samples, the half-tile SATD residuals
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  predict_half;
  logic [LANES*8-1:0]    predict_original;
  logic [LANES*8-1:0]    predict_samples;
  logic [LANES-1:0][8:0] predict_residual;
  /* verilator lint_on UNUSEDSIGNAL */

  ips_engine_predict #(
    .LANES (LANES)
  ) u_predict (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .in_valid       (window_valid),
    .in_phase       (window_phase),
    .in_first_tile  (window_first_tile),
    .in_last_tile   (window_last_tile),
    .in_window      (window),
    .in_left_latch  (left_latch),
    .in_top_latch   (top_latch),
    .in_original    (original),
    .out_valid      (predict_valid),
    .out_half       (predict_half),
    .out_mode       (predict_mode),
    .out_first_tile (predict_first_tile),
    .out_last_tile  (predict_last_tile),
    .out_original   (predict_original),
    .out_predicted  (predict_samples),
    .out_residual   (predict_residual),
    .busy           (predict_busy)
  );

  // ---------------------------------------------------------------------------
  // Tile cost
  // ---------------------------------------------------------------------------

  // At 8 lanes a tile arrives as two halves and the half-width SATD finishes
  // it five cycles after the second half
  localparam int SATD_STAGES = 5;

  logic        satd_valid;
  logic [12:0] satd;
  logic        tile_valid;

  if (LANES == 16) begin : g_whole_satd
    assign tile_valid = predict_valid;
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
      .clk           (gated_clk),
      .core_clk      (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .in_valid      (predict_valid),
      .in_half       (predict_half),
      .residual      (predict_residual[7:0]),
      .out_valid     (satd_valid),
      .satd          (satd),
      .busy          (satd_busy)
    );
  end

  // ---------------------------------------------------------------------------
  // Unit costs, best candidate and cost word
  // ---------------------------------------------------------------------------

  ips_engine_cost #(
    .LOG2_SIZE   (LOG2_SIZE),
    .LANES       (LANES),
    .SATD_STAGES (SATD_STAGES)
  ) u_cost (
    .clk           (gated_clk),
    .core_clk      (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ctu_start     (ctu_start_copy),
    .tile_valid    (tile_valid),
    .tile_mode     (predict_mode),
    .tile_first    (predict_first_tile),
    .tile_last     (predict_last_tile),
    .satd_valid    (satd_valid),
    .satd          (satd),
    .rate_planar   (rate_planar_copy),
    .rate_dc       (rate_dc_copy),
    .rate_angular  (rate_angular_copy),
    .cost_write    (cost_write),
    .cost_address  (cost_address),
    .cost_data     (cost_data),
    .busy          (cost_busy)
  );

endmodule
