// =============================================================================
// ips_engine_satd_half.sv   4x4 Hadamard SATD fed two residual rows per cycle
// =============================================================================

module ips_engine_satd_half (
  input  logic           clk,
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           in_valid,
  input  logic           in_half,
  input  logic [7:0][8:0] residual,
  output logic           out_valid,
  output logic [12:0]    satd,
  output logic           busy
);

  // ---------------------------------------------------------------------------
  // Stage 1: row butterflies of both rows
  // ---------------------------------------------------------------------------

  logic signed [10:0] row_done [2][4];
  logic               first_valid;
  logic               first_half;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      logic signed [9:0] pair [4];
      pair[0] = $signed(residual[4*row])     + $signed(residual[4*row + 1]);
      pair[1] = $signed(residual[4*row])     - $signed(residual[4*row + 1]);
      pair[2] = $signed(residual[4*row + 2]) + $signed(residual[4*row + 3]);
      pair[3] = $signed(residual[4*row + 2]) - $signed(residual[4*row + 3]);
      row_done[row][0] <= pair[0] + pair[2];
      row_done[row][1] <= pair[1] + pair[3];
      row_done[row][2] <= pair[0] - pair[2];
      row_done[row][3] <= pair[1] - pair[3];
    end
    first_half <= in_half;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: column butterfly inside the half and magnitude, one bank a half
  // ---------------------------------------------------------------------------

  // With a from the upper half and b from the lower half of a column pair,
  // the last butterfly level would give a+b and a-b, and |a+b| + |a-b| =
  // 2*max(|a|,|b|). So the SATD is the sum of eight maxima and needs no
  // rounding. |a| is kept as a XOR sign, one short for a negative a.
  logic [7:0][10:0] magnitude;
  logic [7:0]       negative;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic signed [11:0] sum;
      logic signed [11:0] difference;
      sum                  = row_done[0][column] + row_done[1][column];
      difference           = row_done[0][column] - row_done[1][column];
      magnitude[2*column]     = 11'(sum) ^ {11{sum[11]}};
      magnitude[2*column + 1] = 11'(difference) ^ {11{difference[11]}};
      negative[2*column]      = sum[11];
      negative[2*column + 1]  = difference[11];
    end
  end

  logic [7:0][10:0] upper_magnitude;
  logic [7:0]       upper_negative;
  logic [7:0][10:0] lower_magnitude;
  logic [7:0]       lower_negative;
  logic             upper_open;
  logic             lower_open;
  logic             upper_clk;
  logic             lower_clk;
  logic             second_valid;

  always_ff @(posedge core_clk) begin
    upper_open <= !rst_n || (in_valid && !in_half);
    lower_open <= !rst_n || (in_valid && in_half);
  end

  ips_clock_gate u_upper_gate (
    .clk       (core_clk),
    .enable    (upper_open),
    .test_mode (test_mode),
    .gated_clk (upper_clk)
  );

  ips_clock_gate u_lower_gate (
    .clk       (core_clk),
    .enable    (lower_open),
    .test_mode (test_mode),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_magnitude <= magnitude;
    upper_negative  <= negative;
  end

  always_ff @(posedge lower_clk) begin
    lower_magnitude <= magnitude;
    lower_negative  <= negative;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: pair maxima and their corrections
  // ---------------------------------------------------------------------------

  logic [7:0][10:0] larger;
  logic [7:0]       correction;
  logic             third_valid;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      logic [10:0] upper;
      logic [10:0] lower;
      logic        greater;
      upper   = upper_magnitude[pair];
      lower   = lower_magnitude[pair];
      greater = upper > lower;
      larger[pair] <= greater ? upper : lower;
      if (upper == lower) begin
        correction[pair] <= upper_negative[pair] | lower_negative[pair];
      end else if (greater) begin
        correction[pair] <= upper_negative[pair];
      end else begin
        correction[pair] <= lower_negative[pair];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: column sums and correction count
  // ---------------------------------------------------------------------------

  logic [3:0][11:0] column_sum;
  logic [3:0]       correction_count;
  logic             fourth_valid;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      column_sum[column] <= 12'(larger[2*column]) + 12'(larger[2*column + 1]);
    end
    correction_count <= 4'(correction[0]) + 4'(correction[1]) + 4'(correction[2]) + 4'(correction[3])
                      + 4'(correction[4]) + 4'(correction[5]) + 4'(correction[6]) + 4'(correction[7]);
  end

  // ---------------------------------------------------------------------------
  // Stage 5: total
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    satd <= 13'(column_sum[0]) + 13'(column_sum[1]) + 13'(column_sum[2]) + 13'(column_sum[3])
          + 13'(correction_count);
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
      fourth_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid && first_half;
      third_valid  <= second_valid;
      fourth_valid <= third_valid;
      out_valid    <= fourth_valid;
    end
  end

  assign busy = first_valid || second_valid || third_valid || fourth_valid || out_valid;

endmodule
