// =============================================================================
// ips_repair_candidate.sv   Predictor, SATD and cost of one candidate
// =============================================================================

module ips_repair_candidate
  import ips_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             enable,

  input  logic [2:0]       winner,
  // Only the planar candidate reads the block size
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       span,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]       tile,

  input  logic [63:0][7:0] top,
  input  logic [63:0][7:0] left,
  input  logic [7:0]       corner,
  // Only the DC candidate reads the DC value
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       dc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             satd_start,
  input  logic [127:0]     original,
  input  logic             sum_first,
  input  logic [11:0]      rate,

  output logic [5:0]       mode,
  output logic             sum_valid,
  output logic [23:0]      sum
);

  // ---------------------------------------------------------------------------
  // Mode tables
  // ---------------------------------------------------------------------------

  // Candidate modes of a winner. Planar always sits in slot 0 and DC in
  // slot 1, and the compare restores their tie order. The winner index is
  // 0..6, so its upper bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int candidate_mode(input int slot, input int index);
    int winner_number;
    int lower;
    int upper;
    winner_number = int'(mode_number(3'(index)));
    if (winner_number < 2) begin
      return (slot == 0) ? 0 : (slot == 1) ? 1 : 26;
    end
    lower = 2 + ((winner_number + 29) % 32);
    upper = 2 + ((winner_number - 1) % 32);
    if (lower > upper) begin
      int swap;
      swap  = lower;
      lower = upper;
      upper = swap;
    end
    return (slot == 0) ? winner_number : (slot == 1) ? lower : upper;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Angle A of modes 2 to 34
  function automatic int angle_of(input int number);
    case (number)
      2, 34:   return 32;
      3, 33:   return 26;
      4, 32:   return 21;
      5, 31:   return 17;
      6, 30:   return 13;
      7, 29:   return 9;
      8, 28:   return 5;
      9, 27:   return 2;
      11, 25:  return -2;
      12, 24:  return -5;
      13, 23:  return -9;
      14, 22:  return -13;
      15, 21:  return -17;
      16, 20:  return -21;
      17, 19:  return -26;
      18:      return -32;
      default: return 0;
    endcase
  endfunction

  // Inverse angle B of the negative angles
  function automatic int inverse_of(input int angle);
    case (angle)
      -2:      return -4096;
      -5:      return -1638;
      -9:      return -910;
      -13:     return -630;
      -17:     return -482;
      -21:     return -390;
      -26:     return -315;
      default: return -256;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Main reference
  // ---------------------------------------------------------------------------

  // Entry p of the main reference holds ref[p-32]. The source of each entry
  // is fixed per winner: top sample i is code i, left sample i is 64 + i.
  localparam int POSITIONS     = 98;
  localparam int SOURCE_CORNER = 128;
  localparam int SOURCE_ZERO   = 129;
  localparam int SOURCE_NONE   = -1;

  function automatic int raw_source(input int slot, input int index, input int position);
    int number;
    int k;
    int angle;
    int main_side;
    int other_side;
    number = candidate_mode(slot, index);
    if (number < 2) begin
      return SOURCE_NONE;
    end
    k          = position - 32;
    angle      = angle_of(number);
    main_side  = (number >= 18) ? 0 : 64;
    other_side = (number >= 18) ? 64 : 0;
    if (k > 64) begin
      return SOURCE_ZERO;
    end
    if (k > 0) begin
      return main_side + k - 1;
    end
    if (k == 0) begin
      return SOURCE_CORNER;
    end
    // Negative-angle extension, as far as a 32x32 block reaches
    if (angle < -1 && -k <= -angle) begin
      return other_side + (((-k) * (-inverse_of(angle)) + 128) >>> 8) - 1;
    end
    return SOURCE_NONE;
  endfunction

  // Entries that no winner uses take the source of another winner
  function automatic int source_of(input int slot, input int index, input int position);
    int source;
    source = raw_source(slot, index, position);
    if (source != SOURCE_NONE) begin
      return source;
    end
    for (int other = 0; other < 7; other++) begin
      if (raw_source(slot, other, position) != SOURCE_NONE) begin
        return raw_source(slot, other, position);
      end
    end
    return SOURCE_ZERO;
  endfunction

  function automatic bit first_user(input int slot, input int index, input int position);
    for (int other = 0; other < index; other++) begin
      if (source_of(slot, other, position) == source_of(slot, index, position)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [6:0] users(input int slot, input int index, input int position);
    logic [6:0] mask;
    mask = '0;
    for (int other = 0; other < 7; other++) begin
      if (source_of(slot, other, position) == source_of(slot, index, position)) begin
        mask[other] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic bit slot_has(input int slot, input int number);
    for (int index = 0; index < 7; index++) begin
      if (candidate_mode(slot, index) == number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Power of two that divides every angle of the slot, up to 32
  function automatic int angle_step(input int slot);
    int step;
    step = 32;
    for (int index = 0; index < 7; index++) begin
      int number;
      number = candidate_mode(slot, index);
      if (number >= 2) begin
        while (angle_of(number) % step != 0) begin
          step = step / 2;
        end
      end
    end
    return step;
  endfunction

  // N*sample + (4*x+1)*difference, added as carry-save rows. The difference
  // is signed, the result lies in 0..8160.
  function automatic logic [12:0] scaled_sum(input logic [7:0] sample, input logic [8:0] difference,
                                             input logic [2:0] x, input logic [1:0] size);
    logic [12:0] partial;
    logic [12:0] carry;
    logic [12:0] term;
    logic [12:0] next;
    logic [12:0] extended;
    extended = 13'($signed(difference));
    partial  = 13'(sample) << (3'(size) + 3'd3);
    carry    = extended;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      term    = x[bit_index] ? extended << (bit_index + 2) : 13'd0;
      next    = partial ^ carry ^ term;
      carry   = ((partial & carry) | (partial & term) | (carry & term)) << 1;
      partial = next;
    end
    return partial + carry;
  endfunction

  localparam bit HAS_PLANAR = slot_has(SLOT, 0);
  localparam bit HAS_DC     = slot_has(SLOT, 1);
  localparam int STEP       = angle_step(SLOT);
  localparam bit FRACTIONAL = STEP < 32;

  // A fraction is a multiple of STEP, so only its upper bits are kept
  localparam int FRACTION = FRACTIONAL ? $clog2(32 / STEP) : 1;

  // Without a fractional angle, a tile needs 7 samples of the main
  // reference, else 8
  localparam int WINDOW = FRACTIONAL ? 8 : 7;

  // ---------------------------------------------------------------------------
  // Winner decode
  // ---------------------------------------------------------------------------

  logic [6:0]        winner_select;
  logic [41:0]       mode_table;
  logic [48:0]       angle_table;
  logic [6:0]        vertical_table;
  logic signed [6:0] angle;
  logic              vertical;
  logic              planar;
  logic              flat;

  for (genvar index = 0; index < 7; index++) begin : g_winner
    localparam int NUMBER = candidate_mode(SLOT, index);

    assign winner_select[index]        = winner == 3'(index);
    assign mode_table[6*index +: 6]    = 6'(NUMBER);
    assign angle_table[7*index +: 7]   = (NUMBER >= 2) ? 7'(angle_of(NUMBER)) : 7'd0;
    assign vertical_table[index]       = NUMBER >= 18;
  end

  assign mode     = mode_table[6*winner +: 6];
  assign angle    = $signed(angle_table[7*winner +: 7]);
  assign vertical = vertical_table[winner];
  assign planar   = HAS_PLANAR && mode == 6'd0;
  assign flat     = HAS_DC && mode == 6'd1;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;

  ips_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable || !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Tile parameters
  // ---------------------------------------------------------------------------

  // A fractional slot forms its window in the cycle after the parameters,
  // then takes differences, then interpolates. A slot of whole angles only
  // copies samples, so it starts one cycle later and needs no such step.
  logic [5:0] parameter_tile;

  if (FRACTIONAL) begin : g_now
    assign parameter_tile = tile;
  end else begin : g_later
    always_ff @(posedge gated_clk) begin
      parameter_tile <= tile;
    end
  end

  // In the horizontal class the tile is predicted transposed: along runs on
  // the main reference and across over the rows of Q.
  logic [2:0]  along;
  logic [2:0]  across;
  logic [27:0] index_row;
  // Whole angles leave the fractions unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] fraction_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  index_least;
  logic [6:0]  base;
  logic [7:0]  offset;
  logic        transpose;

  assign along  = vertical ? {parameter_tile[4], parameter_tile[2], parameter_tile[0]}
                           : {parameter_tile[5], parameter_tile[3], parameter_tile[1]};
  assign across = vertical ? {parameter_tile[5], parameter_tile[3], parameter_tile[1]}
                           : {parameter_tile[4], parameter_tile[2], parameter_tile[0]};

  // (4*across + row + 1) * A, as across * 4A plus (row + 1) * A, which is a
  // constant of the winner
  logic signed [11:0] across_product;

  assign across_product = $signed({1'b0, across}) * $signed({angle, 2'b00});

  for (genvar row = 0; row < 4; row++) begin : g_row_parameter
    logic [83:0] constant_table;
    logic [11:0] product;

    for (genvar index = 0; index < 7; index++) begin : g_constant
      localparam int NUMBER = candidate_mode(SLOT, index);
      localparam int ANGLE  = (NUMBER >= 2) ? angle_of(NUMBER) : 0;

      assign constant_table[12*index +: 12] = 12'((row + 1) * ANGLE);
    end

    assign product                  = 12'(across_product) + constant_table[12*winner +: 12];
    assign index_row[7*row +: 7]    = product[11:5];
    assign fraction_row[5*row +: 5] = product[4:0];

    always_ff @(posedge gated_clk) begin
      offset[2*row +: 2] <= 2'(index_row[7*row +: 7] - index_least);
    end
  end

  assign index_least = (angle < 0) ? index_row[27:21] : index_row[6:0];

  always_ff @(posedge gated_clk) begin
    base      <= 7'({along, 2'b00}) + index_least + 7'd33;
    transpose <= !vertical;
  end

  // ---------------------------------------------------------------------------
  // Main reference and window
  // ---------------------------------------------------------------------------

  logic [8*POSITIONS-1:0] reference;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_reference
    logic [55:0] term;

    for (genvar index = 0; index < 7; index++) begin : g_term
      localparam int         SOURCE = source_of(SLOT, index, position);
      localparam bit         FIRST  = first_user(SLOT, index, position);
      localparam logic [6:0] USERS  = users(SLOT, index, position);

      if (!FIRST || SOURCE == SOURCE_ZERO) begin : g_none
        assign term[8*index +: 8] = '0;
      end else if (SOURCE == SOURCE_CORNER) begin : g_corner
        assign term[8*index +: 8] = |(winner_select & USERS) ? corner : '0;
      end else if (SOURCE >= 64) begin : g_left
        assign term[8*index +: 8] = |(winner_select & USERS) ? left[SOURCE-64] : '0;
      end else begin : g_top
        assign term[8*index +: 8] = |(winner_select & USERS) ? top[SOURCE] : '0;
      end
    end

    assign reference[8*position +: 8] = term[7:0] | term[15:8] | term[23:16] | term[31:24]
                                      | term[39:32] | term[47:40] | term[55:48];
  end

  logic [8*WINDOW-1:0] window;
  logic [7:0]          window_offset;
  logic                window_transpose;

  always_ff @(posedge gated_clk) begin
    window           <= reference[8*base +: 8*WINDOW];
    window_offset    <= offset;
    window_transpose <= transpose;
  end

  // ---------------------------------------------------------------------------
  // Angular prediction
  // ---------------------------------------------------------------------------

  // Q(a, b) for a along and b across the main reference, at bits
  // 8*(4*b+a)
  logic [127:0] angular;
  logic         angular_transpose;

  if (FRACTIONAL) begin : g_fraction
    // Differences of neighbouring window samples, then per row the four
    // pairs at its offset
    logic [4*FRACTION-1:0]   fraction;
    logic [4*FRACTION-1:0]   window_fraction;
    logic [4*FRACTION-1:0]   rise_fraction;
    logic [9*(WINDOW-1)-1:0] step;
    logic                    rise_transpose;

    for (genvar row = 0; row < 4; row++) begin : g_row_fraction
      always_ff @(posedge gated_clk) begin
        fraction[FRACTION*row +: FRACTION] <= fraction_row[5*row+5-FRACTION +: FRACTION];
      end
    end

    always_ff @(posedge gated_clk) begin
      window_fraction <= fraction;
      rise_fraction   <= window_fraction;
      rise_transpose  <= window_transpose;
    end

    for (genvar position = 0; position < WINDOW - 1; position++) begin : g_step
      assign step[9*position +: 9] = {1'b0, window[8*position+8 +: 8]} - {1'b0, window[8*position +: 8]};
    end

    // ((32 - f) * near + f * far + 16) >> 5 with f = STEP * fraction, as
    // (near << F) + fraction * rise + half, shifted by F = log2(32 / STEP)
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_sample
        logic [7:0]          near;
        logic [8:0]          rise;
        logic [FRACTION-1:0] weight;
        // The fraction bits below the result and the sign above it are dropped
        /* verilator lint_off UNUSEDSIGNAL */
        logic [12:0]         total;
        /* verilator lint_on UNUSEDSIGNAL */

        always_ff @(posedge gated_clk) begin
          near <= window[8*({1'b0, window_offset[2*row +: 2]} + 3'(column)) +: 8];
          rise <= step[9*({1'b0, window_offset[2*row +: 2]} + 3'(column)) +: 9];
        end

        assign weight = rise_fraction[FRACTION*row +: FRACTION];

        // Rows are added in carry-save form, then once with carry
        always_comb begin
          logic [12:0] partial;
          logic [12:0] carry;
          logic [12:0] term;
          logic [12:0] next;
          partial = (13'(near) << FRACTION) | (13'd1 << (FRACTION - 1));
          carry   = weight[0] ? 13'($signed(rise)) : 13'd0;
          for (int bit_index = 1; bit_index < FRACTION; bit_index++) begin
            term    = weight[bit_index] ? 13'($signed(rise)) << bit_index : 13'd0;
            next    = partial ^ carry ^ term;
            carry   = ((partial & carry) | (partial & term) | (carry & term)) << 1;
            partial = next;
          end
          total = partial + carry;
        end

        assign angular[8*(4*row+column) +: 8] = total[FRACTION +: 8];
      end
    end

    assign angular_transpose = rise_transpose;
  end else begin : g_copy
    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_sample
        assign angular[8*(4*row+column) +: 8] = window[8*({1'b0, window_offset[2*row +: 2]} + 3'(column)) +: 8];
      end
    end

    assign angular_transpose = window_transpose;
  end

  // ---------------------------------------------------------------------------
  // Planar
  // ---------------------------------------------------------------------------

  logic [127:0] planar_tile;

  if (HAS_PLANAR) begin : g_planar
    // Per row j: N*left(j) + (i0+1)*(top(N) - left(j)), per column i the
    // same with top and left exchanged. The samples of the tile then add i
    // and j steps of the row and column slopes.
    logic [2:0]   select_x;
    logic [2:0]   select_y;
    logic [2:0]   slope_x;
    logic [2:0]   slope_y;
    logic [511:0] top_bits;
    logic [511:0] left_bits;
    logic [7:0]   top_size;
    logic [7:0]   left_size;
    logic [51:0]  row_base;
    logic [51:0]  column_base;
    logic [35:0]  row_slope;
    logic [35:0]  column_slope;

    assign top_bits  = top;
    assign left_bits = left;

    always_ff @(posedge gated_clk) begin
      select_x <= {tile[4], tile[2], tile[0]};
      select_y <= {tile[5], tile[3], tile[1]};
      slope_x  <= select_x;
      slope_y  <= select_y;
    end

    always_comb begin
      case (span)
        2'd0:    top_size = top[8];
        2'd1:    top_size = top[16];
        default: top_size = top[32];
      endcase
      case (span)
        2'd0:    left_size = left[8];
        2'd1:    left_size = left[16];
        default: left_size = left[32];
      endcase
    end

    // Edge samples of the tile and their slopes, then the bases in
    // carry-save form
    for (genvar index = 0; index < 4; index++) begin : g_line
      logic [7:0] top_part;
      logic [7:0] left_part;
      logic [8:0] row_difference;
      logic [8:0] column_difference;

      always_ff @(posedge gated_clk) begin
        top_part          <= top_bits[8*({select_x, 2'b00} + 5'(index)) +: 8];
        left_part         <= left_bits[8*({select_y, 2'b00} + 5'(index)) +: 8];
        row_difference    <= {1'b0, top_size} - {1'b0, left_bits[8*({select_y, 2'b00} + 5'(index)) +: 8]};
        column_difference <= {1'b0, left_size} - {1'b0, top_bits[8*({select_x, 2'b00} + 5'(index)) +: 8]};
      end

      always_ff @(posedge gated_clk) begin
        row_slope[9*index +: 9]     <= row_difference;
        column_slope[9*index +: 9]  <= column_difference;
        row_base[13*index +: 13]    <= scaled_sum(left_part, row_difference, slope_x, span);
        column_base[13*index +: 13] <= scaled_sum(top_part, column_difference, slope_y, span);
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_row
      for (genvar i = 0; i < 4; i++) begin : g_sample
        logic [14:0] partial;
        logic [14:0] carry;
        logic [14:0] total;

        // Rows: both bases, i and j slope steps, and N for rounding
        always_comb begin
          logic [14:0] term [5];
          logic [14:0] next;
          term[0] = 15'(column_base[13*i +: 13]);
          term[1] = (i % 2 == 1) ? 15'($signed(row_slope[9*j +: 9])) : 15'd0;
          term[2] = (i >= 2) ? 15'($signed(row_slope[9*j +: 9])) << 1 : 15'd0;
          term[3] = (j % 2 == 1) ? 15'($signed(column_slope[9*i +: 9])) : 15'd0;
          term[4] = (j >= 2) ? 15'($signed(column_slope[9*i +: 9])) << 1 : 15'd0;
          partial = 15'(row_base[13*j +: 13]);
          carry   = 15'd8 << span;
          for (int row = 0; row < 5; row++) begin
            next    = partial ^ carry ^ term[row];
            carry   = ((partial & carry) | (partial & term[row]) | (carry & term[row])) << 1;
            partial = next;
          end
        end

        assign total = partial + carry;

        assign planar_tile[8*(4*j+i) +: 8] = 8'(total >> (3'(span) + 3'd4));
      end
    end
  end else begin : g_no_planar
    assign planar_tile = '0;
  end

  // ---------------------------------------------------------------------------
  // Prediction register
  // ---------------------------------------------------------------------------

  logic [127:0] prediction;
  logic [127:0] prediction_next;

  for (genvar j = 0; j < 4; j++) begin : g_prediction_row
    for (genvar i = 0; i < 4; i++) begin : g_prediction
      always_comb begin
        if (planar) begin
          prediction_next[8*(4*j+i) +: 8] = planar_tile[8*(4*j+i) +: 8];
        end else if (flat) begin
          prediction_next[8*(4*j+i) +: 8] = dc;
        end else if (angular_transpose) begin
          prediction_next[8*(4*j+i) +: 8] = angular[8*(4*i+j) +: 8];
        end else begin
          prediction_next[8*(4*j+i) +: 8] = angular[8*(4*j+i) +: 8];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    prediction <= prediction_next;
  end

  // ---------------------------------------------------------------------------
  // SATD and unit sum
  // ---------------------------------------------------------------------------

  logic [12:0] satd;

  ips_satd4x4 u_satd (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (satd_start),
    .original  (original),
    .predicted (prediction),
    .out_valid (sum_valid),
    .satd      (satd)
  );

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      sum <= (sum_first ? 24'(rate) : sum) + 24'(satd);
    end
  end

endmodule
