// =============================================================================
// ips_satd4x4.sv   4x4 Hadamard SATD, five-stage pipeline
// =============================================================================

module ips_satd4x4 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] original,
  input  logic [127:0] predicted,
  output logic         out_valid,
  output logic [12:0]  satd
);

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  logic [4:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], in_valid};
    end
  end

  assign out_valid = valid_stage[4];

  // ---------------------------------------------------------------------------
  // Stage 1: residual and first row butterfly
  // ---------------------------------------------------------------------------

  logic signed [8:0]  residual [4][4];
  logic signed [9:0]  row_pair [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        residual[row][column] = $signed({1'b0, original[8*(4*row+column) +: 8]})
                              - $signed({1'b0, predicted[8*(4*row+column) +: 8]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      row_pair[row][0] <= residual[row][0] + residual[row][1];
      row_pair[row][1] <= residual[row][0] - residual[row][1];
      row_pair[row][2] <= residual[row][2] + residual[row][3];
      row_pair[row][3] <= residual[row][2] - residual[row][3];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: second row butterfly and first column butterfly
  // ---------------------------------------------------------------------------

  logic signed [10:0] row_done [4][4];
  logic signed [11:0] column_pair [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_done[row][0] = row_pair[row][0] + row_pair[row][2];
      row_done[row][1] = row_pair[row][1] + row_pair[row][3];
      row_done[row][2] = row_pair[row][0] - row_pair[row][2];
      row_done[row][3] = row_pair[row][1] - row_pair[row][3];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      column_pair[0][column] <= row_done[0][column] + row_done[1][column];
      column_pair[1][column] <= row_done[0][column] - row_done[1][column];
      column_pair[2][column] <= row_done[2][column] + row_done[3][column];
      column_pair[3][column] <= row_done[2][column] - row_done[3][column];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: second column butterfly and magnitude
  // ---------------------------------------------------------------------------

  // |c| is kept as c XOR sign, which is one short for a negative c, and the
  // count of negative coefficients is added back in the last stage. A
  // coefficient never exceeds 16 * 255 in magnitude, so 12 bits hold it.
  logic signed [12:0] coefficient [4][4];
  logic        [11:0] magnitude [16];
  logic        [15:0] negative;
  logic        [4:0]  negative_count;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      coefficient[0][column] = column_pair[0][column] + column_pair[2][column];
      coefficient[1][column] = column_pair[1][column] + column_pair[3][column];
      coefficient[2][column] = column_pair[0][column] - column_pair[2][column];
      coefficient[3][column] = column_pair[1][column] - column_pair[3][column];
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        magnitude[4*row+column] <= 12'(coefficient[row][column]) ^ {12{coefficient[row][column][12]}};
        negative[4*row+column]  <= coefficient[row][column][12];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sums of four
  // ---------------------------------------------------------------------------

  logic [13:0] quarter_sum [4];

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      quarter_sum[group] <= 14'(magnitude[4*group])   + 14'(magnitude[4*group+1])
                          + 14'(magnitude[4*group+2]) + 14'(magnitude[4*group+3]);
    end
    negative_count <= 5'(negative[0])  + 5'(negative[1])  + 5'(negative[2])  + 5'(negative[3])
                    + 5'(negative[4])  + 5'(negative[5])  + 5'(negative[6])  + 5'(negative[7])
                    + 5'(negative[8])  + 5'(negative[9])  + 5'(negative[10]) + 5'(negative[11])
                    + 5'(negative[12]) + 5'(negative[13]) + 5'(negative[14]) + 5'(negative[15]);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: total and rounding halve
  // ---------------------------------------------------------------------------

  // The total is at most 16,320 (spec bound), so 14 bits hold it
  logic [13:0] total;

  assign total = quarter_sum[0] + quarter_sum[1] + quarter_sum[2] + quarter_sum[3] + 14'(negative_count);

  always_ff @(posedge clk) begin
    satd <= 13'((total + 14'd1) >> 1);
  end

endmodule
