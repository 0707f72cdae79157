// =============================================================================
// ips_repair_gather.sv   Reference samples of a prediction block
// =============================================================================

module ips_repair_gather (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Above row of the CTU
  input  logic                  line_write,
  input  logic [3:0]            line_word,
  input  logic [63:0]           line_data,

  // Neighbour registers
  input  logic [1:0][63:0][7:0] nb_top,
  input  logic [1:0][63:0][7:0] nb_left,
  input  logic [1:0][30:0][7:0] nb_corner,
  input  logic [7:0]            ctu_corner,

  // Prediction block
  input  logic                  parity,
  input  logic [2:0]            x8,
  input  logic [2:0]            y8,
  input  logic [1:0]            span,
  input  logic [3:0]            left_count,
  input  logic [3:0]            top_count,

  // Steps
  input  logic                  load,
  input  logic [1:0]            chunk,
  input  logic                  dc_start,

  output logic [63:0][7:0]      top,
  output logic [63:0][7:0]      left,
  output logic [7:0]            corner,
  output logic [7:0]            dc
);

  // Sample arrays are handled as flat vectors, so that every simulator takes
  // a variable index into them
  logic [1023:0] top_source;
  logic [1023:0] left_source;
  logic [495:0]  corner_source;
  logic [767:0]  line;
  logic [511:0]  top_bits;
  logic [511:0]  left_bits;

  assign top_source    = nb_top;
  assign left_source   = nb_left;
  assign corner_source = nb_corner;
  assign top           = top_bits;
  assign left          = left_bits;

  // ---------------------------------------------------------------------------
  // Above row
  // ---------------------------------------------------------------------------

  for (genvar word = 0; word < 12; word++) begin : g_line
    logic        word_clk;
    logic [63:0] word_value;

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    ((line_write && line_word == 4'(word)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= line_data;
    end

    assign line[64*word +: 64] = word_value;
  end

  // ---------------------------------------------------------------------------
  // Chunk selection
  // ---------------------------------------------------------------------------

  // A chunk holds 16 top and 16 left samples. Lane q takes the source sample
  // whose column (or row) is q modulo 16, so every source sample feeds one
  // lane only. Blocks at an odd 8x8 position come out rotated by 8 lanes.
  logic [2:0] top_group_low;
  logic [2:0] top_group_high;
  logic [2:0] left_group_low;
  logic [2:0] left_group_high;
  logic       left_parity;

  // Group of 16 samples where the chunk starts, and the next one
  assign top_group_high  = 3'(x8[2:1]) + 3'(chunk);
  assign top_group_low   = top_group_high + 3'(x8[0]);
  assign left_group_high = 3'(y8[2:1]) + 3'(chunk);
  assign left_group_low  = left_group_high + 3'(y8[0]);

  // Blocks at x = 0 take their left column from the previous CTU
  assign left_parity = (x8 == 3'd0) ? !parity : parity;

  // One-hot group selects, the top ones also by parity and source
  logic [7:0] top_pick_low;
  logic [7:0] top_pick_high;
  logic [5:0] line_pick_low;
  logic [5:0] line_pick_high;
  logic [7:0] left_pick_low;
  logic [7:0] left_pick_high;

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      line_pick_low[group]  = y8 == 3'd0 && top_group_low == 3'(group);
      line_pick_high[group] = y8 == 3'd0 && top_group_high == 3'(group);
    end
    for (int side = 0; side < 2; side++) begin
      for (int group = 0; group < 4; group++) begin
        top_pick_low[4*side+group]   = y8 != 3'd0 && parity == 1'(side) && top_group_low == 3'(group);
        top_pick_high[4*side+group]  = y8 != 3'd0 && parity == 1'(side) && top_group_high == 3'(group);
        left_pick_low[4*side+group]  = left_parity == 1'(side) && left_group_low == 3'(group);
        left_pick_high[4*side+group] = left_parity == 1'(side) && left_group_high == 3'(group);
      end
    end
  end

  logic [127:0] top_lane;
  logic [127:0] left_lane;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [5:0] line_pick;
    logic [7:0] top_pick;
    logic [7:0] left_pick;

    assign line_pick = (lane < 8) ? line_pick_low : line_pick_high;
    assign top_pick  = (lane < 8) ? top_pick_low : top_pick_high;
    assign left_pick = (lane < 8) ? left_pick_low : left_pick_high;

    always_comb begin
      logic [7:0] top_value;
      logic [7:0] left_value;
      top_value  = '0;
      left_value = '0;
      for (int group = 0; group < 6; group++) begin
        top_value = top_value | ({8{line_pick[group]}} & line[8*(16*group+lane) +: 8]);
      end
      for (int pick = 0; pick < 8; pick++) begin
        top_value  = top_value | ({8{top_pick[pick]}} & top_source[8*(16*pick+lane) +: 8]);
        left_value = left_value | ({8{left_pick[pick]}} & left_source[8*(16*pick+lane) +: 8]);
      end
      // The word arriving from the line store replaces its lanes
      if (line_write && line_word[0] == (lane >= 8) && line_pick[line_word[3:1]]) begin
        top_value = line_data[8*(lane%8) +: 8];
      end
      top_lane[8*lane +: 8]  = top_value;
      left_lane[8*lane +: 8] = left_value;
    end
  end

  logic [127:0] top_raw;
  logic [127:0] left_raw;

  assign top_raw  = x8[0] ? {top_lane[63:0], top_lane[127:64]} : top_lane;
  assign left_raw = y8[0] ? {left_lane[63:0], left_lane[127:64]} : left_lane;

  // ---------------------------------------------------------------------------
  // Corner
  // ---------------------------------------------------------------------------

  logic [7:0] corner_raw;
  logic [4:0] diagonal;
  logic [6:0] left_row;
  logic [5:0] line_column;

  assign diagonal    = 5'd15 + {x8, 1'b0} - {y8, 1'b0};
  assign left_row    = {parity ? 1'b0 : 1'b1, y8, 3'b000} - 7'd1;
  assign line_column = {x8, 3'b000} - 6'd1;

  always_comb begin
    corner_raw = ctu_corner;
    if (x8 != 3'd0 && y8 != 3'd0) begin
      corner_raw = corner_source[8*(31*parity+diagonal) +: 8];
    end else if (y8 != 3'd0) begin
      corner_raw = left_source[8*left_row +: 8];
    end else if (x8 != 3'd0) begin
      corner_raw = line[8*line_column +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Substitution
  // ---------------------------------------------------------------------------

  // Availability is decided per 8-sample half of a chunk. A missing half
  // repeats the last available sample before it, which lies in this chunk
  // or at the end of the chunk loaded before.
  logic       has_left;
  logic       has_above;
  logic [3:0] chunk_halves;
  logic       top_low_ok;
  logic       top_high_ok;
  logic       left_low_ok;
  logic       left_high_ok;
  logic [7:0] top_carry;
  logic [7:0] left_carry;
  logic [7:0] top_fill;
  logic [7:0] left_fill;

  assign has_left     = left_count != 4'd0;
  assign has_above    = top_count != 4'd0;
  assign chunk_halves = {1'b0, chunk, 1'b0};
  assign top_low_ok   = top_count > chunk_halves;
  assign top_high_ok  = top_count > chunk_halves + 4'd1;
  assign left_low_ok  = left_count > chunk_halves;
  assign left_high_ok = left_count > chunk_halves + 4'd1;

  always_comb begin
    case (chunk)
      2'd1:    top_carry = top_bits[8*15 +: 8];
      2'd2:    top_carry = top_bits[8*31 +: 8];
      default: top_carry = top_bits[8*47 +: 8];
    endcase
    case (chunk)
      2'd1:    left_carry = left_bits[8*15 +: 8];
      2'd2:    left_carry = left_bits[8*31 +: 8];
      default: left_carry = left_bits[8*47 +: 8];
    endcase
  end

  // With no group on one side, chunk 0 takes the first sample of the other
  always_comb begin
    if (chunk != 2'd0) begin
      top_fill  = top_carry;
      left_fill = left_carry;
    end else begin
      top_fill  = has_left ? left_raw[7:0] : 8'd128;
      left_fill = has_above ? top_raw[7:0] : 8'd128;
    end
  end

  logic [127:0] top_chunk;
  logic [127:0] left_chunk;
  logic [7:0]   corner_value;

  for (genvar lane = 0; lane < 8; lane++) begin : g_fill
    assign top_chunk[8*lane +: 8]      = top_low_ok ? top_raw[8*lane +: 8] : top_fill;
    assign left_chunk[8*lane +: 8]     = left_low_ok ? left_raw[8*lane +: 8] : left_fill;
    assign top_chunk[8*lane+64 +: 8]   = top_high_ok ? top_raw[8*lane+64 +: 8]
                                       : top_low_ok ? top_raw[63:56] : top_fill;
    assign left_chunk[8*lane+64 +: 8]  = left_high_ok ? left_raw[8*lane+64 +: 8]
                                       : left_low_ok ? left_raw[63:56] : left_fill;
  end

  always_comb begin
    if (has_left && has_above) begin
      corner_value = corner_raw;
    end else if (has_left) begin
      corner_value = left_raw[7:0];
    end else if (has_above) begin
      corner_value = top_raw[7:0];
    end else begin
      corner_value = 8'd128;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference registers
  // ---------------------------------------------------------------------------

  for (genvar part = 0; part < 4; part++) begin : g_chunk
    logic         chunk_clk;
    logic [127:0] top_value;
    logic [127:0] left_value;

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    ((load && chunk == 2'(part)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      top_value  <= top_chunk;
      left_value <= left_chunk;
    end

    assign top_bits[128*part +: 128]  = top_value;
    assign left_bits[128*part +: 128] = left_value;

    if (part == 0) begin : g_corner
      always_ff @(posedge chunk_clk) begin
        corner <= corner_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DC
  // ---------------------------------------------------------------------------

  // Sixteen samples per step: top and left 0..7 at 8x8, else top 0..15,
  // left 0..15, then 16..31 of both at 32x32. Each step is summed in four
  // parts, which the next cycle adds to the total.
  logic [1:0] dc_step;
  logic [1:0] dc_last;
  logic       dc_run;
  logic       dc_add;
  logic       dc_clear;

  assign dc_last = (span == 2'd0) ? 2'd0 : (span == 2'd1) ? 2'd1 : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_run   <= 1'b0;
      dc_add   <= 1'b0;
      dc_step  <= '0;
      dc_clear <= 1'b0;
    end else begin
      dc_add   <= dc_run || dc_start;
      dc_clear <= dc_start;
      if (dc_start) begin
        dc_step <= (dc_last != 2'd0) ? 2'd1 : 2'd0;
        dc_run  <= dc_last != 2'd0;
      end else if (dc_run) begin
        dc_step <= (dc_step != dc_last) ? dc_step + 2'd1 : 2'd0;
        dc_run  <= dc_step != dc_last;
      end
    end
  end

  logic [1:0]   dc_group;
  logic [127:0] dc_terms;
  logic [39:0]  dc_part;
  logic [39:0]  dc_part_held;
  logic [13:0]  dc_sum;
  logic [13:0]  dc_total;
  logic [13:0]  dc_rounded;

  // The step is 0 whenever no DC sum runs, so a start reads group 0
  assign dc_group = dc_step;

  always_comb begin
    case (dc_group)
      2'd0:    dc_terms = {(span == 2'd0) ? left_bits[63:0] : top_bits[127:64], top_bits[63:0]};
      2'd1:    dc_terms = left_bits[127:0];
      2'd2:    dc_terms = top_bits[255:128];
      default: dc_terms = left_bits[255:128];
    endcase
  end

  for (genvar part = 0; part < 4; part++) begin : g_dc_part
    assign dc_part[10*part +: 10] = (10'(dc_terms[32*part +: 8]) + 10'(dc_terms[32*part+8 +: 8]))
                                  + (10'(dc_terms[32*part+16 +: 8]) + 10'(dc_terms[32*part+24 +: 8]));
  end

  // The four parts and the total are added in carry-save form
  always_comb begin
    logic [13:0] partial;
    logic [13:0] carry;
    logic [13:0] term;
    logic [13:0] next;
    partial = dc_clear ? 14'd0 : dc_sum;
    carry   = 14'(dc_part_held[9:0]);
    for (int part = 1; part < 4; part++) begin
      term    = 14'(dc_part_held[10*part +: 10]);
      next    = partial ^ carry ^ term;
      carry   = ((partial & carry) | (partial & term) | (carry & term)) << 1;
      partial = next;
    end
    dc_total = partial + carry;
  end

  always_ff @(posedge clk) begin
    dc_part_held <= dc_part;
    if (dc_add) begin
      dc_sum <= dc_total;
    end
  end

  assign dc_rounded = dc_sum + (14'd8 << span);
  assign dc         = dc_rounded[span+4 +: 8];

endmodule
