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

  logic signed [8:0] residual [4][4];
  logic signed [9:0] row_pair [4][4];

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
  // Stage 2: second row butterfly, first column butterfly and magnitude
  // ---------------------------------------------------------------------------

  // The last column butterfly is never formed. With a and b the two inputs of
  // one of its pairs, |a+b| + |a-b| = 2*max(|a|,|b|), so the SATD is the sum
  // of the eight pair maxima and needs no rounding. |a| is kept as a XOR sign,
  // one short for a negative a, and the maximum adds the right sign back.
  logic signed [10:0] row_done [4][4];
  logic signed [11:0] column_pair [4][4];
  logic        [10:0] magnitude [4][4];
  logic        [3:0]  negative [4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_done[row][0] = row_pair[row][0] + row_pair[row][2];
      row_done[row][1] = row_pair[row][1] + row_pair[row][3];
      row_done[row][2] = row_pair[row][0] - row_pair[row][2];
      row_done[row][3] = row_pair[row][1] - row_pair[row][3];
    end
    for (int column = 0; column < 4; column++) begin
      column_pair[0][column] = row_done[0][column] + row_done[1][column];
      column_pair[1][column] = row_done[0][column] - row_done[1][column];
      column_pair[2][column] = row_done[2][column] + row_done[3][column];
      column_pair[3][column] = row_done[2][column] - row_done[3][column];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int column = 0; column < 4; column++) begin
        magnitude[pair][column] <= 11'(column_pair[pair][column]) ^ {11{column_pair[pair][column][11]}};
        negative[pair][column]  <= column_pair[pair][column][11];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: pair maxima, summed by column
  // ---------------------------------------------------------------------------

  // Pairs are (column_pair 0, 2) and (1, 3) of each column
  logic [11:0] column_sum [4];
  logic [7:0]  correction;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      logic [10:0] larger [2];
      for (int pair = 0; pair < 2; pair++) begin
        logic [10:0] first;
        logic [10:0] second;
        logic        greater;
        logic        equal;
        first   = magnitude[pair][column];
        second  = magnitude[pair+2][column];
        greater = first > second;
        equal   = first == second;
        larger[pair] = greater ? first : second;
        if (equal) begin
          correction[2*column+pair] <= negative[pair][column] | negative[pair+2][column];
        end else if (greater) begin
          correction[2*column+pair] <= negative[pair][column];
        end else begin
          correction[2*column+pair] <= negative[pair+2][column];
        end
      end
      column_sum[column] <= 12'(larger[0]) + 12'(larger[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: total
  // ---------------------------------------------------------------------------

  // The total is at most 8,160 (spec bound), so 13 bits hold it
  logic [12:0] total;

  always_ff @(posedge clk) begin
    total <= 13'(column_sum[0]) + 13'(column_sum[1]) + 13'(column_sum[2]) + 13'(column_sum[3])
           + 13'(correction[0]) + 13'(correction[1]) + 13'(correction[2]) + 13'(correction[3])
           + 13'(correction[4]) + 13'(correction[5]) + 13'(correction[6]) + 13'(correction[7]);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    satd <= total;
  end

endmodule
