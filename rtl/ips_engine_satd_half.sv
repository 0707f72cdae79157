// =============================================================================
// ips_engine_satd_half.sv   4x4 Hadamard SATD fed two rows per cycle
// =============================================================================

module ips_engine_satd_half (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_half,
  input  logic [63:0] original,
  input  logic [63:0] predicted,
  output logic        out_valid,
  output logic [12:0] satd,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Stage 1: residual and first row butterfly
  // ---------------------------------------------------------------------------

  logic signed [8:0] residual [2][4];
  logic signed [9:0] row_pair [2][4];
  logic              first_valid;
  logic              first_half;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 4; column++) begin
        residual[row][column] = $signed({1'b0, original[8*(4*row+column) +: 8]})
                              - $signed({1'b0, predicted[8*(4*row+column) +: 8]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      row_pair[row][0] <= residual[row][0] + residual[row][1];
      row_pair[row][1] <= residual[row][0] - residual[row][1];
      row_pair[row][2] <= residual[row][2] + residual[row][3];
      row_pair[row][3] <= residual[row][2] - residual[row][3];
    end
    first_half <= in_half;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: second row butterfly and the column butterfly inside the half
  // ---------------------------------------------------------------------------

  logic signed [10:0] row_done [2][4];
  logic signed [11:0] pair_sum [4];
  logic signed [11:0] pair_difference [4];
  logic               second_valid;
  logic               second_half;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      row_done[row][0] = row_pair[row][0] + row_pair[row][2];
      row_done[row][1] = row_pair[row][1] + row_pair[row][3];
      row_done[row][2] = row_pair[row][0] - row_pair[row][2];
      row_done[row][3] = row_pair[row][1] - row_pair[row][3];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      pair_sum[column]        <= row_done[0][column] + row_done[1][column];
      pair_difference[column] <= row_done[0][column] - row_done[1][column];
    end
    second_half <= first_half;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: last column butterfly, columns 0-1 then columns 2-3
  // ---------------------------------------------------------------------------

  // The first half waits in the upper registers. When the second half
  // arrives, columns 0 and 1 are finished at once and its columns 2 and 3 wait
  // one cycle in the late registers. The next tile's first half may overwrite
  // the upper registers in that cycle, because they are read before the edge.
  logic signed [11:0] upper_sum [4];
  logic signed [11:0] upper_difference [4];
  logic signed [11:0] late_sum [2];
  logic signed [11:0] late_difference [2];
  logic               late_pending;
  logic               tile_arrives;
  logic signed [11:0] top_sum [2];
  logic signed [11:0] top_difference [2];
  logic signed [11:0] bottom_sum [2];
  logic signed [11:0] bottom_difference [2];
  logic signed [12:0] coefficient [4][2];
  logic        [11:0] magnitude [8];
  logic        [7:0]  negative;
  logic               third_valid;
  logic               third_last;

  assign tile_arrives = second_valid && second_half;

  always_ff @(posedge clk) begin
    if (second_valid && !second_half) begin
      upper_sum        <= pair_sum;
      upper_difference <= pair_difference;
    end
    if (tile_arrives) begin
      late_sum[0]        <= pair_sum[2];
      late_sum[1]        <= pair_sum[3];
      late_difference[0] <= pair_difference[2];
      late_difference[1] <= pair_difference[3];
    end
  end

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      if (late_pending) begin
        top_sum[column]           = upper_sum[column + 2];
        top_difference[column]    = upper_difference[column + 2];
        bottom_sum[column]        = late_sum[column];
        bottom_difference[column] = late_difference[column];
      end else begin
        top_sum[column]           = upper_sum[column];
        top_difference[column]    = upper_difference[column];
        bottom_sum[column]        = pair_sum[column];
        bottom_difference[column] = pair_difference[column];
      end
      coefficient[0][column] = top_sum[column] + bottom_sum[column];
      coefficient[1][column] = top_difference[column] + bottom_difference[column];
      coefficient[2][column] = top_sum[column] - bottom_sum[column];
      coefficient[3][column] = top_difference[column] - bottom_difference[column];
    end
  end

  // Magnitude as c XOR sign, the negative count is added back at the end
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 2; column++) begin
        magnitude[2*row+column] <= 12'(coefficient[row][column]) ^ {12{coefficient[row][column][12]}};
        negative[2*row+column]  <= coefficient[row][column][12];
      end
    end
    third_last <= late_pending;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sum of eight
  // ---------------------------------------------------------------------------

  logic [13:0] part_sum;
  logic [3:0]  negative_count;
  logic        fourth_valid;
  logic        fourth_last;

  always_comb begin
    negative_count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      negative_count = negative_count + 4'(negative[index]);
    end
  end

  always_ff @(posedge clk) begin
    part_sum <= (14'(magnitude[0]) + 14'(magnitude[1])) + (14'(magnitude[2]) + 14'(magnitude[3]))
              + (14'(magnitude[4]) + 14'(magnitude[5])) + (14'(magnitude[6]) + 14'(magnitude[7]))
              + 14'(negative_count);
    fourth_last <= third_last;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: both parts and rounding halve
  // ---------------------------------------------------------------------------

  logic [13:0] first_part;
  logic [13:0] total;

  assign total = first_part + part_sum;

  always_ff @(posedge clk) begin
    if (fourth_valid && !fourth_last) begin
      first_part <= part_sum;
    end
    satd <= 13'((total + 14'd1) >> 1);
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      late_pending <= 1'b0;
      third_valid  <= 1'b0;
      fourth_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
      late_pending <= tile_arrives;
      third_valid  <= tile_arrives || late_pending;
      fourth_valid <= third_valid;
      out_valid    <= fourth_valid && fourth_last;
    end
  end

  assign busy = first_valid || second_valid || late_pending || third_valid || fourth_valid || out_valid;

endmodule
