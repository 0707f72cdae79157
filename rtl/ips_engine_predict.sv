// =============================================================================
// ips_engine_predict.sv   Predicted samples of an item and their residual
// =============================================================================

module ips_engine_predict #(
  parameter int LANES = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   in_valid,
  input  logic [3:0]                             in_phase,
  input  logic                                   in_first_tile,
  input  logic                                   in_last_tile,
  input  logic [((LANES == 8) ? 9 : 16)-1:0][7:0] in_window,
  input  logic [3:0][7:0]                        in_left_latch,
  input  logic [3:0][7:0]                        in_top_latch,
  input  logic [LANES*8-1:0]                     in_original,
  output logic                                   out_valid,
  output logic                                   out_half,
  output logic [2:0]                             out_mode,
  output logic                                   out_first_tile,
  output logic                                   out_last_tile,
  output logic [LANES*8-1:0]                     out_original,
  output logic [LANES*8-1:0]                     out_predicted,
  output logic [LANES-1:0][8:0]                  out_residual,
  output logic                                   busy
);

  localparam int ROWS = LANES / 4;

  // Items of a tile come in the mode order 18, 10, 26, 2, 34, planar, DC
  localparam logic [2:0] ORDER_18     = 3'd0;
  localparam logic [2:0] ORDER_10     = 3'd1;
  localparam logic [2:0] ORDER_26     = 3'd2;
  localparam logic [2:0] ORDER_PLANAR = 3'd5;
  localparam logic [2:0] ORDER_DC     = 3'd6;

  logic [2:0] order;
  logic       half;

  assign order = (LANES == 8) ? in_phase[3:1] : in_phase[2:0];
  assign half  = (LANES == 8) && in_phase[0];

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Copy modes read the window: mode 18 at 4 + i - j, modes 2 and 34 at
  // 1 + i + j, with j the row in the tile. Modes 10 and 26 read the left and
  // top latches, planar the window in raster order, DC its first sample.
  logic [LANES-1:0][7:0] predicted;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 4; column++) begin
        logic [2:0] tile_row;
        tile_row = {1'b0, half, 1'b0} + 3'(row);
        case (order)
          ORDER_18:     predicted[4*row + column] = in_window[4'd4 + 4'(column) - 4'(tile_row)];
          ORDER_10:     predicted[4*row + column] = in_left_latch[2'(tile_row)];
          ORDER_26:     predicted[4*row + column] = in_top_latch[column];
          ORDER_PLANAR: predicted[4*row + column] = in_window[4*row + column];
          ORDER_DC:     predicted[4*row + column] = in_window[0];
          default:      predicted[4*row + column] = in_window[4'd1 + 4'(column) + 4'(tile_row)];
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers to the SATD
  // ---------------------------------------------------------------------------

  // At 8 lanes the samples take a register of their own before the
  // residual, because the window select and the subtraction do not fit one
  // cycle together. The original arrives a cycle after the window.
  if (LANES == 8) begin : g_residual
    logic                  select_valid;
    logic                  select_half;
    logic [2:0]            select_mode;
    logic                  select_first_tile;
    logic                  select_last_tile;
    logic [LANES-1:0][7:0] select_predicted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
        out_valid    <= 1'b0;
      end else begin
        select_valid <= in_valid;
        out_valid    <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      select_half       <= half;
      select_mode       <= order;
      select_first_tile <= in_first_tile;
      select_last_tile  <= in_last_tile;
      select_predicted  <= predicted;
    end

    always_ff @(posedge clk) begin
      out_half       <= select_half;
      out_mode       <= select_mode;
      out_first_tile <= select_first_tile;
      out_last_tile  <= select_last_tile;
      for (int lane = 0; lane < LANES; lane++) begin
        out_residual[lane] <= 9'(in_original[8*lane +: 8]) - 9'(select_predicted[lane]);
      end
    end

    assign out_original  = '0;
    assign out_predicted = '0;
    assign busy          = select_valid || out_valid;
  end else begin : g_samples
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_half       <= half;
      out_mode       <= order;
      out_first_tile <= in_first_tile;
      out_last_tile  <= in_last_tile;
      out_original   <= in_original;
      out_predicted  <= predicted;
    end

    assign out_residual = '0;
    assign busy         = out_valid;
  end

endmodule
