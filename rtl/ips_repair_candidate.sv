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
  input  logic             enable_next,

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

  // Carry-propagate add of two carry-save rows, one bit after the other.
  // It is smaller than a prefix adder and fits the stage after the rows.
  function automatic logic [13:0] ripple_sum(input logic [13:0] first, input logic [13:0] second);
    logic [13:0] total;
    logic        carry;
    carry = 1'b0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      total[bit_index] = first[bit_index] ^ second[bit_index] ^ carry;
      carry            = (first[bit_index] & second[bit_index]) | (first[bit_index] & carry)
                       | (second[bit_index] & carry);
    end
    return total;
  endfunction

  // 32*sample + (4*x+1)*step + 16 for a signed step already scaled to
  // N = 32, added as carry-save rows. Each step row enters with its sign
  // bit inverted, which the constant row takes back.
  function automatic logic [12:0] scaled_sum(input logic [7:0] sample, input logic [10:0] step,
                                             input logic [2:0] x);
    logic [12:0] partial;
    logic [12:0] carry;
    logic [12:0] term;
    logic [12:0] next;
    partial = {sample, 5'd0};
    carry   = 13'({~step[10], step[9:0]});
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      term    = 13'({~(x[bit_index] & step[10]), {10{x[bit_index]}} & step[9:0]}) << (bit_index + 2);
      next    = partial ^ carry ^ term;
      carry   = ((partial & carry) | (partial & term) | (carry & term)) << 1;
      partial = next;
    end
    term    = 13'(16 - 1024 * (1 + 4 + 8 + 16));
    next    = partial ^ carry ^ term;
    carry   = ((partial & carry) | (partial & term) | (carry & term)) << 1;
    partial = next;
    return 13'(ripple_sum(14'(partial), 14'(carry)));
  endfunction

  localparam bit HAS_PLANAR = slot_has(SLOT, 0);
  localparam bit HAS_DC     = slot_has(SLOT, 1);
  localparam int STEP       = angle_step(SLOT);
  localparam bit FRACTIONAL = STEP < 32;

  // A fraction is a multiple of STEP, so only its upper bits are kept
  localparam int FRACTION = FRACTIONAL ? $clog2(32 / STEP) : 1;

  // ---------------------------------------------------------------------------
  // Tile geometry
  // ---------------------------------------------------------------------------

  // The line holds the corner at position 0, top sample i at i + 1 and left
  // sample j at -(j + 1). A vertical mode reads its main reference forwards
  // along the line, a horizontal one backwards. Each tile takes one window
  // of consecutive line samples, and each of its rows starts at an offset of
  // 0 to 3 in that window.

  // Row r of a tile at across position b: (4*b + r + 1) * A in 1/32 steps
  function automatic int row_index(input int angle, input int across, input int row);
    return ((4 * across + row + 1) * angle) >>> 5;
  endfunction

  function automatic int row_fraction(input int angle, input int across, input int row);
    return ((4 * across + row + 1) * angle) & 31;
  endfunction

  function automatic int least_index(input int angle, input int across);
    return row_index(angle, across, (angle < 0) ? 3 : 0);
  endfunction

  // A backward window starts one sample later when a row with no fraction
  // begins at the least index, so that every row offset stays within 0 to 3
  function automatic int late_start(input int number, input int across);
    int angle;
    angle = angle_of(number);
    if (number >= 18) begin
      return 0;
    end
    for (int row = 0; row < 4; row++) begin
      if (row_index(angle, across, row) == least_index(angle, across)
          && row_fraction(angle, across, row) == 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // First line position of the window
  function automatic int window_start(input int number, input int along, input int across);
    int start;
    start = 4 * along + least_index(angle_of(number), across) + 1;
    return (number >= 18) ? start : late_start(number, across) - start - 7;
  endfunction

  // Window position of sample 0 of a row. A backward row is formed in
  // reverse, from the far sample of each pair with the weight 32 - f.
  function automatic int row_offset(input int number, input int across, input int row);
    int angle;
    int offset;
    angle  = angle_of(number);
    offset = row_index(angle, across, row) - least_index(angle, across);
    if (number >= 18) begin
      return offset;
    end
    return ((row_fraction(angle, across, row) != 0) ? 3 : 4) - offset - late_start(number, across);
  endfunction

  function automatic int row_weight(input int number, input int across, input int row);
    int fraction;
    fraction = row_fraction(angle_of(number), across, row);
    if (!FRACTIONAL || fraction == 0) begin
      return 0;
    end
    return (number >= 18) ? fraction / STEP : (32 - fraction) / STEP;
  endfunction

  // ---------------------------------------------------------------------------
  // Window reach
  // ---------------------------------------------------------------------------

  // A copying slot never reads the far sample of the last position
  localparam int WIDTH = FRACTIONAL ? 8 : 7;

  // Line positions that the rows of each winner read, position u at bit
  // 64 + u
  function automatic logic [6:0][128:0] reach(input int slot);
    logic [6:0][128:0] used;
    used = '0;
    for (int index = 0; index < 7; index++) begin
      int number;
      number = candidate_mode(slot, index);
      if (number >= 2) begin
        for (int across = 0; across < 8; across++) begin
          for (int row = 0; row < 4; row++) begin
            int offset;
            int far;
            offset = row_offset(number, across, row);
            far    = (row_weight(number, across, row) != 0) ? 1 : 0;
            for (int along = 0; along < 8; along++) begin
              int first;
              first = window_start(number, along, across) + offset;
              for (int column = 0; column <= 3 + far; column++) begin
                used[index][64 + first + column] = 1'b1;
              end
            end
          end
        end
      end
    end
    return used;
  endfunction

  // Lowest or highest window start of the slot
  function automatic int start_bound(input int slot, input bit highest);
    int bound;
    bound = highest ? -1000 : 1000;
    for (int index = 0; index < 7; index++) begin
      int number;
      number = candidate_mode(slot, index);
      if (number >= 2) begin
        for (int across = 0; across < 8; across++) begin
          for (int along = 0; along < 8; along++) begin
            int start;
            start = window_start(number, along, across);
            if (highest ? start > bound : start < bound) begin
              bound = start;
            end
          end
        end
      end
    end
    return bound;
  endfunction

  // Line position that feeds entry u for a winner. A projected entry of a
  // negative angle takes the other side at ((m*B + 128) >> 8), which differs
  // from the plain line except at A = -32.
  function automatic int line_source(input int slot, input int index, input int position);
    int number;
    int angle;
    int projected;
    number = candidate_mode(slot, index);
    angle  = angle_of(number);
    if (number < 2 || angle >= 0) begin
      return position;
    end
    projected = (number >= 18) ? -position : position;
    if (projected < 1 || projected > -angle) begin
      return position;
    end
    projected = (projected * (-inverse_of(angle)) + 128) >>> 8;
    return (number >= 18) ? -projected : projected;
  endfunction

  localparam logic [6:0][128:0] USED = reach(SLOT);
  localparam int START_LOW  = start_bound(SLOT, 1'b0);
  localparam int START_HIGH = start_bound(SLOT, 1'b1);
  localparam int ENTRIES    = START_HIGH - START_LOW + WIDTH;
  localparam int SHIFT      = $clog2(START_HIGH - START_LOW + 1);

  // ---------------------------------------------------------------------------
  // Winner decode
  // ---------------------------------------------------------------------------

  logic [41:0] mode_table;
  logic [6:0]  vertical_table;
  logic        vertical;
  logic        planar;
  logic        flat;

  for (genvar index = 0; index < 7; index++) begin : g_winner
    localparam int NUMBER = candidate_mode(SLOT, index);

    assign mode_table[6*index +: 6] = 6'(NUMBER);
    assign vertical_table[index]    = NUMBER >= 18;
  end

  assign mode     = mode_table[6*winner +: 6];
  assign vertical = vertical_table[winner];
  assign planar   = HAS_PLANAR && mode == 6'd0;
  assign flat     = HAS_DC && mode == 6'd1;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    enable <= enable_next || !rst_n;
  end

  ips_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Window start
  // ---------------------------------------------------------------------------

  // A fractional slot selects its window in the cycle after the start, holds
  // it for one cycle, then interpolates. A slot of whole angles only copies
  // samples, so it starts one cycle later and copies straight from the
  // window. The references are therefore read one cycle after the start by a
  // fractional slot and two cycles after it by the copying slot.
  logic [5:0] parameter_tile;

  if (FRACTIONAL) begin : g_now
    assign parameter_tile = tile;
  end else begin : g_later
    always_ff @(posedge gated_clk) begin
      parameter_tile <= tile;
    end
  end

  // In the horizontal class the tile is predicted transposed: along runs on
  // the main reference and across over the rows
  logic [2:0]             along;
  logic [2:0]             across;
  logic [63:0][SHIFT-1:0] base_table;
  logic [SHIFT-1:0]       base;
  logic [SHIFT-1:0]       shift;
  logic [2:0]             shift_across;
  logic                   shift_transpose;

  assign along  = vertical ? {parameter_tile[4], parameter_tile[2], parameter_tile[0]}
                           : {parameter_tile[5], parameter_tile[3], parameter_tile[1]};
  assign across = vertical ? {parameter_tile[5], parameter_tile[3], parameter_tile[1]}
                           : {parameter_tile[4], parameter_tile[2], parameter_tile[0]};

  // Start above the lowest of the slot at along 0, which every along step
  // moves by four samples
  for (genvar index = 0; index < 8; index++) begin : g_base
    for (genvar position = 0; position < 8; position++) begin : g_across
      localparam int NUMBER = (index < 7) ? candidate_mode(SLOT, index) : 0;
      localparam int START  = (NUMBER >= 2) ? window_start(NUMBER, 0, position) - START_LOW : 0;

      assign base_table[8*index+position] = SHIFT'(START);
    end
  end

  assign base = base_table[{winner, across}];

  always_ff @(posedge gated_clk) begin
    shift           <= vertical ? base + SHIFT'({along, 2'b00}) : base - SHIFT'({along, 2'b00});
    shift_across    <= across;
    shift_transpose <= !vertical;
  end

  // ---------------------------------------------------------------------------
  // Line and window
  // ---------------------------------------------------------------------------

  // Entries that no winner reads stay zero. An entry read by winners with
  // different sources takes the source of the current winner.
  function automatic int source_count(input int position);
    int count;
    count = 0;
    for (int index = 0; index < 7; index++) begin
      if (USED[index][64 + position]) begin
        bit seen;
        seen = 1'b0;
        for (int other = 0; other < index; other++) begin
          if (USED[other][64 + position]
              && line_source(SLOT, other, position) == line_source(SLOT, index, position)) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic logic [6:0] sharers(input int index, input int position);
    logic [6:0] mask;
    mask = '0;
    for (int other = 0; other < 7; other++) begin
      if (USED[other][64 + position]
          && line_source(SLOT, other, position) == line_source(SLOT, index, position)) begin
        mask[other] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [8*ENTRIES-1:0] line;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_line
    localparam int POSITION = START_LOW + entry;
    localparam int COUNT    = source_count(POSITION);

    logic [55:0] term;

    for (genvar index = 0; index < 7; index++) begin : g_term
      localparam int         SOURCE = line_source(SLOT, index, POSITION);
      localparam logic [7:0] USERS  = {1'b0, sharers(index, POSITION)};
      localparam bit         FIRST  = USED[index][64 + POSITION]
                                   && (USERS & ((8'd1 << index) - 8'd1)) == 8'd0;

      if (!FIRST) begin : g_none
        assign term[8*index +: 8] = '0;
      end else begin : g_source
        logic [7:0] sample;

        if (SOURCE == 0) begin : g_corner
          assign sample = corner;
        end else if (SOURCE > 0) begin : g_top
          assign sample = top[SOURCE-1];
        end else begin : g_left
          assign sample = left[-SOURCE-1];
        end

        if (COUNT == 1) begin : g_only
          assign term[8*index +: 8] = sample;
        end else begin : g_shared
          assign term[8*index +: 8] = USERS[winner] ? sample : '0;
        end
      end
    end

    assign line[8*entry +: 8] = term[7:0] | term[15:8] | term[23:16] | term[31:24]
                              | term[39:32] | term[47:40] | term[55:48];
  end

  // Log shifter, largest step first
  logic [8*WIDTH-1:0] window_next;

  always_comb begin
    logic [8*ENTRIES-1:0] slide;
    slide = line;
    for (int bit_index = SHIFT - 1; bit_index >= 0; bit_index--) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (shift[bit_index]) begin
          if (entry + (1 << bit_index) < ENTRIES) begin
            slide[8*entry +: 8] = slide[8*(entry + (1 << bit_index)) +: 8];
          end else begin
            slide[8*entry +: 8] = '0;
          end
        end
      end
    end
    window_next = slide[8*WIDTH-1:0];
  end

  logic [8*WIDTH-1:0] window;
  logic [2:0]         window_across;
  logic               window_transpose;

  always_ff @(posedge gated_clk) begin
    window           <= window_next;
    window_across    <= shift_across;
    window_transpose <= shift_transpose;
  end

  // ---------------------------------------------------------------------------
  // Row offsets and weights
  // ---------------------------------------------------------------------------

  logic [63:0][7:0]            offset_table;
  logic [63:0][4*FRACTION-1:0] weight_table;
  logic [2:0]                  row_across;
  logic [7:0]                  offset_next;
  logic [7:0]                  offset;
  // Whole angles leave the weights at zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*FRACTION-1:0]       weight;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        transpose;

  for (genvar index = 0; index < 8; index++) begin : g_row_table
    for (genvar position = 0; position < 8; position++) begin : g_across
      localparam int NUMBER = (index < 7) ? candidate_mode(SLOT, index) : 0;

      for (genvar row = 0; row < 4; row++) begin : g_row
        localparam int OFFSET = (NUMBER >= 2) ? row_offset(NUMBER, position, row) : 0;
        localparam int WEIGHT = (NUMBER >= 2) ? row_weight(NUMBER, position, row) : 0;

        assign offset_table[8*index+position][2*row +: 2]               = 2'(OFFSET);
        assign weight_table[8*index+position][FRACTION*row +: FRACTION] = FRACTION'(WEIGHT);
      end
    end
  end

  assign row_across  = FRACTIONAL ? window_across : shift_across;
  assign offset_next = offset_table[{winner, row_across}];

  always_ff @(posedge gated_clk) begin
    offset    <= offset_next;
    weight    <= weight_table[{winner, row_across}];
    transpose <= FRACTIONAL ? window_transpose : shift_transpose;
  end

  // ---------------------------------------------------------------------------
  // Angular prediction
  // ---------------------------------------------------------------------------

  // Sample k of row r sits at window position offset(r) + k, and its far
  // sample one after. Each row shifts by two, then by one. The fractional
  // candidates shift each row as they hold the window, so that their
  // interpolation has the cycle before the prediction register to itself.
  localparam int REACH = FRACTIONAL ? 5 : 4;

  logic [127:0] angular;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [1:0]             row_shift;
    logic [8*(REACH+1)-1:0] half;
    logic [8*REACH-1:0]     shifted;
    logic [8*REACH-1:0]     taken;

    assign row_shift = FRACTIONAL ? offset_next[2*row +: 2] : offset[2*row +: 2];

    for (genvar position = 0; position < REACH + 1; position++) begin : g_half
      assign half[8*position +: 8] = row_shift[1] ? window[8*position+16 +: 8] : window[8*position +: 8];
    end

    for (genvar position = 0; position < REACH; position++) begin : g_reach
      assign shifted[8*position +: 8] = row_shift[0] ? half[8*position+8 +: 8] : half[8*position +: 8];
    end

    if (FRACTIONAL) begin : g_hold
      always_ff @(posedge gated_clk) begin
        taken <= shifted;
      end
    end else begin : g_direct
      assign taken = shifted;
    end

    for (genvar column = 0; column < 4; column++) begin : g_sample
      if (FRACTIONAL) begin : g_fraction
        logic [7:0]          near;
        logic [7:0]          far;
        logic [FRACTION-1:0] part;
        // The fraction bits below the result are dropped
        /* verilator lint_off UNUSEDSIGNAL */
        logic [12:0]         total;
        /* verilator lint_on UNUSEDSIGNAL */

        assign near = taken[8*column +: 8];
        assign far  = taken[8*column+8 +: 8];
        assign part = weight[FRACTION*row +: FRACTION];

        // (2^F - w)*near + w*far + half, as near plus one row per weight
        // bit, which takes far where the bit is set and near elsewhere
        always_comb begin
          logic [12:0] partial;
          logic [12:0] carry;
          logic [12:0] term;
          logic [12:0] next;
          partial = 13'(near);
          carry   = 13'd1 << (FRACTION - 1);
          for (int bit_index = 0; bit_index < FRACTION; bit_index++) begin
            term    = 13'(part[bit_index] ? far : near) << bit_index;
            next    = partial ^ carry ^ term;
            carry   = ((partial & carry) | (partial & term) | (carry & term)) << 1;
            partial = next;
          end
          total = 13'(ripple_sum(14'(partial), 14'(carry)));
        end

        assign angular[8*(4*row+column) +: 8] = total[FRACTION +: 8];
      end else begin : g_copy
        assign angular[8*(4*row+column) +: 8] = taken[8*column +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Planar
  // ---------------------------------------------------------------------------

  logic [127:0] planar_tile;

  if (HAS_PLANAR) begin : g_planar
    // Per row j: N*left(j) + (i0+1)*(top(N) - left(j)), per column i the
    // same with top and left exchanged. The samples of the tile then add i
    // and j steps of the row and column slopes.
    logic [2:0] select_x;
    logic [2:0] select_y;
    logic [2:0] slope_x;
    logic [2:0] slope_y;
    logic [7:0] top_size;
    logic [7:0] left_size;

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

    // Edge samples of the tile and their slopes. Everything is scaled to
    // N = 32, so the result always sits at bits 13:6.
    logic [31:0] top_part;
    logic [31:0] left_part;
    logic [43:0] row_step;
    logic [43:0] column_step;

    for (genvar index = 0; index < 4; index++) begin : g_line
      logic [63:0] top_choice;
      logic [63:0] left_choice;
      logic [7:0]  top_sample;
      logic [7:0]  left_sample;
      logic [8:0]  row_difference;
      logic [8:0]  column_difference;

      for (genvar position = 0; position < 8; position++) begin : g_choice
        assign top_choice[8*position +: 8]  = top[4*position+index];
        assign left_choice[8*position +: 8] = left[4*position+index];
      end

      assign top_sample  = top_choice[8*select_x +: 8];
      assign left_sample = left_choice[8*select_y +: 8];

      assign row_difference    = {1'b0, top_size} - {1'b0, left_sample};
      assign column_difference = {1'b0, left_size} - {1'b0, top_sample};

      always_ff @(posedge gated_clk) begin
        top_part[8*index +: 8]      <= top_sample;
        left_part[8*index +: 8]     <= left_sample;
        row_step[11*index +: 11]    <= 11'($signed(row_difference)) << (2'd2 - span);
        column_step[11*index +: 11] <= 11'($signed(column_difference)) << (2'd2 - span);
      end
    end

    // A signed row enters with its sign bit inverted, and a constant per sum
    // takes the inversions back
    logic [43:0] row_slope;
    logic [43:0] column_slope;
    logic [51:0] row_base;
    logic [51:0] column_base;

    for (genvar index = 0; index < 4; index++) begin : g_base
      always_ff @(posedge gated_clk) begin
        row_slope[11*index +: 11]    <= row_step[11*index +: 11];
        column_slope[11*index +: 11] <= column_step[11*index +: 11];
        row_base[13*index +: 13]     <= scaled_sum(left_part[8*index +: 8], row_step[11*index +: 11], slope_x);
        column_base[13*index +: 13]  <= scaled_sum(top_part[8*index +: 8], column_step[11*index +: 11], slope_y);
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_row
      for (genvar i = 0; i < 4; i++) begin : g_sample
        // Slope rows of the sample: i steps of the row slope, j of the column
        localparam int ROWS = (i % 2) + (i / 2) + (j % 2) + (j / 2);
        localparam int FIX  = -1024 * (i + j);

        // The bits below the result only carry
        /* verilator lint_off UNUSEDSIGNAL */
        logic [13:0] total;
        /* verilator lint_on UNUSEDSIGNAL */

        always_comb begin
          logic [13:0] term [4];
          logic [13:0] partial;
          logic [13:0] carry;
          logic [13:0] next;
          logic [10:0] row_rise;
          logic [10:0] column_rise;
          int          count;
          row_rise    = row_slope[11*j +: 11] ^ 11'h400;
          column_rise = column_slope[11*i +: 11] ^ 11'h400;
          count = 0;
          term  = '{default: '0};
          if (i % 2 == 1) begin
            term[count] = 14'(row_rise);
            count++;
          end
          if (i >= 2) begin
            term[count] = 14'(row_rise) << 1;
            count++;
          end
          if (j % 2 == 1) begin
            term[count] = 14'(column_rise);
            count++;
          end
          if (j >= 2) begin
            term[count] = 14'(column_rise) << 1;
            count++;
          end
          partial = 14'(row_base[13*j +: 13]);
          carry   = 14'(column_base[13*i +: 13]);
          next    = partial ^ carry ^ 14'(FIX);
          carry   = ((partial & carry) | (partial & 14'(FIX)) | (carry & 14'(FIX))) << 1;
          partial = next;
          for (int row = 0; row < ROWS; row++) begin
            next    = partial ^ carry ^ term[row];
            carry   = ((partial & carry) | (partial & term[row]) | (carry & term[row])) << 1;
            partial = next;
          end
          total = ripple_sum(partial, carry);
        end

        assign planar_tile[8*(4*j+i) +: 8] = total[13:6];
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
        end else if (transpose) begin
          prediction_next[8*(4*j+i) +: 8] = angular[8*(4*i+3-j) +: 8];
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
