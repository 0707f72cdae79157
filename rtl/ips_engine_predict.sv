// =============================================================================
// ips_engine_predict.sv   Seven-mode prediction, one item per cycle
// =============================================================================

module ips_engine_predict #(
  parameter int LOG2_SIZE = 3,
  parameter int LANES     = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [2:0]       in_mode,
  input  logic             in_half,
  input  logic [LOG2_SIZE-3:0] in_tile_column,
  input  logic [LOG2_SIZE-3:0] in_tile_row,
  input  logic [1:0]       in_diagonal,
  input  logic             in_first_tile,
  input  logic             in_last_tile,
  input  logic [3:0][7:0]  in_a,
  input  logic [3:0][7:0]  in_b,
  input  logic [7:0]       in_corner,
  input  logic [7:0]       in_top_far,
  input  logic [7:0]       in_left_far,
  input  logic [10:0]      in_dc_sum [(1 << LOG2_SIZE)/4],
  input  logic [LANES*8-1:0] in_original,
  output logic             out_valid,
  output logic             out_half,
  output logic [2:0]       out_mode,
  output logic             out_first_tile,
  output logic             out_last_tile,
  output logic [LANES*8-1:0] out_original,
  output logic [LANES*8-1:0] out_predicted,
  output logic             busy
);

  localparam int SIZE        = 1 << LOG2_SIZE;
  localparam int ROWS        = LANES / 4;
  localparam int SPAN_BITS   = LOG2_SIZE - 2;
  localparam int PLANAR_BITS = LOG2_SIZE + 9;

  localparam logic [1:0] DIAGONAL_POSITIVE = 2'd1;
  localparam logic [1:0] DIAGONAL_NEGATIVE = 2'd2;

  // ---------------------------------------------------------------------------
  // Stage 1: DC value and planar bases
  // ---------------------------------------------------------------------------

  // With H(i,j) = (N-1-i)*left(j) + (i+1)*top(N) and V alike, planar is
  // (H + V + N) >> (n+1). Each row keeps H at the tile's first column with
  // the step top(N) - left(j), and each column keeps V at the item's first
  // row with the step left(N) - top(i). H and V never go negative and
  // H + V + N stays below 2^(n+9), so they are kept unsigned in n+9 bits and
  // the signed steps are added modulo that width.
  logic [14:0]              dc_total;
  logic [7:0]               dc_value;
  logic [1:0]               first_row;
  logic [SPAN_BITS+1:0]     column_weight;
  logic [SPAN_BITS+1:0]     row_weight;
  logic [LOG2_SIZE-1:0]     column_rest;
  logic [LOG2_SIZE-1:0]     row_rest;
  logic signed [8:0]        row_step [ROWS];
  logic [PLANAR_BITS-1:0]   row_base [ROWS];
  logic signed [8:0]        column_step [4];
  logic [PLANAR_BITS-1:0]   column_base [4];

  always_comb begin
    dc_total = 15'(SIZE);
    for (int segment = 0; segment < SIZE / 4; segment++) begin
      dc_total = dc_total + 15'(in_dc_sum[segment]);
    end
  end

  assign dc_value      = 8'(dc_total >> (LOG2_SIZE + 1));
  assign first_row     = (LANES == 8) ? {in_half, 1'b0} : 2'd0;

  // Weights i0+1 and N-1-i0 of the tile's first column, and j0+1 and N-1-j0
  // of the item's first row
  assign column_weight  = {in_tile_column, 2'b01};
  assign row_weight     = {in_tile_row, first_row} + 1'b1;
  assign column_rest    = LOG2_SIZE'(SIZE - 1) - LOG2_SIZE'({in_tile_column, 2'b00});
  assign row_rest       = LOG2_SIZE'(SIZE - 1) - LOG2_SIZE'({in_tile_row, first_row});
  // Products as explicit partial products, so that synthesis builds one
  // carry-save tree per base instead of an array multiplier and an adder
  function automatic logic [PLANAR_BITS-1:0] base_sum(
    input logic [7:0]             sample,
    input logic [LOG2_SIZE-1:0]   sample_weight,
    input logic [7:0]             far,
    input logic [SPAN_BITS+1:0]   far_weight,
    input logic [PLANAR_BITS-1:0] offset
  );
    logic [PLANAR_BITS-1:0] total;
    total = offset;
    for (int bit_index = 0; bit_index < LOG2_SIZE; bit_index++) begin
      total = total + (sample_weight[bit_index] ? PLANAR_BITS'(sample) << bit_index : '0);
    end
    for (int bit_index = 0; bit_index < SPAN_BITS + 2; bit_index++) begin
      total = total + (far_weight[bit_index] ? PLANAR_BITS'(far) << bit_index : '0);
    end
    return total;
  endfunction

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [7:0] left_sample;
      left_sample   = in_a[first_row + 2'(row)];
      row_step[row] = $signed({1'b0, in_top_far}) - $signed({1'b0, left_sample});
      row_base[row] = base_sum(left_sample, column_rest, in_top_far, column_weight, '0);
    end
    for (int column = 0; column < 4; column++) begin
      column_step[column] = $signed({1'b0, in_left_far}) - $signed({1'b0, in_b[column]});
      column_base[column] = base_sum(in_b[column], row_rest, in_left_far, row_weight, PLANAR_BITS'(SIZE));
    end
  end

  logic               stage_valid;
  logic [2:0]         stage_mode;
  logic               stage_half;
  logic [1:0]         stage_diagonal;
  logic               stage_first_tile;
  logic               stage_last_tile;
  logic [3:0][7:0]    stage_a;
  logic [3:0][7:0]    stage_b;
  logic [7:0]         stage_corner;
  logic [7:0]         stage_dc;
  logic signed [8:0]      stage_row_step [ROWS];
  logic [PLANAR_BITS-1:0] stage_row_base [ROWS];
  logic signed [8:0]      stage_column_step [4];
  logic [PLANAR_BITS-1:0] stage_column_base [4];
  logic [LANES*8-1:0] stage_original;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_mode        <= in_mode;
    stage_half        <= in_half;
    stage_diagonal    <= in_diagonal;
    stage_first_tile  <= in_first_tile;
    stage_last_tile   <= in_last_tile;
    stage_a           <= in_a;
    stage_b           <= in_b;
    stage_corner      <= in_corner;
    stage_dc          <= dc_value;
    stage_row_step    <= row_step;
    stage_row_base    <= row_base;
    stage_column_step <= column_step;
    stage_column_base <= column_base;
    stage_original    <= in_original;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: samples of every lane
  // ---------------------------------------------------------------------------

  // Planar along each row and down each column by repeated steps
  logic [PLANAR_BITS-1:0] across [ROWS][4];
  logic [PLANAR_BITS-1:0] down [4][ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [PLANAR_BITS-1:0] step;
      step           = PLANAR_BITS'(stage_row_step[row]);
      across[row][0] = stage_row_base[row];
      across[row][1] = stage_row_base[row] + step;
      for (int column = 2; column < 4; column++) begin
        across[row][column] = across[row][column-2] + (step << 1);
      end
    end
    for (int column = 0; column < 4; column++) begin
      logic [PLANAR_BITS-1:0] step;
      step            = PLANAR_BITS'(stage_column_step[column]);
      down[column][0] = stage_column_base[column];
      down[column][1] = stage_column_base[column] + step;
      for (int row = 2; row < ROWS; row++) begin
        down[column][row] = down[column][row-2] + (step << 1);
      end
    end
  end

  // Window samples 0-3 are group a, 4-7 group b and 8 the corner
  logic [8:0][7:0]        window;
  logic [1:0]             stage_first_row;
  logic [ROWS*4-1:0][7:0] lane_sample;

  assign window          = {stage_corner, stage_b, stage_a};
  assign stage_first_row = (LANES == 8) ? {stage_half, 1'b0} : 2'd0;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 4; column++) begin
        logic [PLANAR_BITS-1:0] planar_sum;
        logic [3:0]             tile_row;
        logic [3:0]             index;
        planar_sum = across[row][column] + down[column][row];
        tile_row   = {2'b00, stage_first_row} + 4'(row);
        case (stage_mode)
          3'd3:    index = tile_row;
          3'd5:    index = 4'd4 + 4'(column);
          3'd4: begin
            if (stage_diagonal == DIAGONAL_POSITIVE) begin
              index = 4'd3 + 4'(column) - tile_row;
            end else if (stage_diagonal == DIAGONAL_NEGATIVE) begin
              index = 4'd3 + tile_row - 4'(column);
            end else if (4'(column) > tile_row) begin
              index = 4'd3 + 4'(column) - tile_row;
            end else if (4'(column) < tile_row) begin
              index = tile_row - 4'(column) - 4'd1;
            end else begin
              index = 4'd8;
            end
          end
          default: index = 4'd1 + 4'(column) + tile_row;
        endcase
        if (stage_mode == 3'd0) begin
          lane_sample[4*row + column] = 8'(planar_sum >> (LOG2_SIZE + 1));
        end else if (stage_mode == 3'd1) begin
          lane_sample[4*row + column] = stage_dc;
        end else begin
          lane_sample[4*row + column] = window[index];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: samples to the SATD
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_half       <= stage_half;
    out_mode       <= stage_mode;
    out_first_tile <= stage_first_tile;
    out_last_tile  <= stage_last_tile;
    out_original   <= stage_original;
    out_predicted  <= lane_sample;
  end

  assign busy = stage_valid || out_valid;

endmodule
