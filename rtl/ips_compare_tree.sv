// =============================================================================
// ips_compare_tree.sv   Mode and split decisions of a CTU, bottom-up
// =============================================================================

module ips_compare_tree #(
  parameter bit FINAL = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               start,
  // The base revision reads the position, size and parity of the CTU, and
  // only the best mode and J of each cost word
  /* verilator lint_off UNUSEDSIGNAL */
  input  ips_pkg::ips_ctx_t  ctx,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               cost8_read,
  output logic [5:0]         cost8_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       cost8_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cost16_read,
  output logic [5:0]         cost16_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       cost16_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cost32_read,
  output logic [5:0]         cost32_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       cost32_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               done,
  input  logic               map_select,
  output ips_pkg::ips_map_t  map
);

  import ips_pkg::*;

  // ---------------------------------------------------------------------------
  // Picture edge
  // ---------------------------------------------------------------------------

  // Blocks of 8 left of the right edge and above the bottom edge, at most 8
  logic [3:0] blocks_wide;
  logic [3:0] blocks_high;

  logic [9:0] width_left;
  logic [9:0] height_left;

  assign width_left  = ctx.width8 - {ctx.ctu_x, 3'd0};
  assign height_left = ctx.height8 - {ctx.ctu_y, 3'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      blocks_wide <= (width_left > 10'd8) ? 4'd8 : width_left[3:0];
      blocks_high <= (height_left > 10'd8) ? 4'd8 : height_left[3:0];
    end
  end

  typedef enum logic [1:0] {
    NODE_INSIDE,
    NODE_CROSSING,
    NODE_OUTSIDE
  } node_state_t;

  function automatic node_state_t node_state(input logic [2:0] column, input logic [2:0] row,
                                             input logic [3:0] size8,
                                             input logic [3:0] wide, input logic [3:0] high);
    if (({1'b0, column} >= wide) || ({1'b0, row} >= high)) begin
      return NODE_OUTSIDE;
    end
    if (({1'b0, column} + size8 <= wide) && ({1'b0, row} + size8 <= high)) begin
      return NODE_INSIDE;
    end
    return NODE_CROSSING;
  endfunction

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  // Each level hands its decisions over in z-order. Its strobe comes a cycle
  // ahead, for the map gates.
  logic       store8_next;
  logic [2:0] store8_mode;
  logic       store8_inside;
  logic       store16_next;
  logic [2:0] store16_mode;
  logic       store16_split;
  logic       store32_next;
  logic [2:0] store32_mode;
  logic       store32_split;
  logic       store64_next;
  logic [2:0] store64_mode;
  logic       store64_split;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  generate
    if (FINAL) begin : g_mpm_rate

      // =======================================================================
      // Final revision: MPM rate, one unit every four cycles
      // =======================================================================

      // Units are rated one at a time in the order of the recursion, because
      // each one reads the modes decided before it. A unit is read in phase
      // 0, its neighbours give the rates in phase 2, the rated costs are
      // reduced in phases 3 and 0, and the decision is written in phase 1,
      // just before the next unit reads its neighbours.
      typedef enum logic [1:0] {
        LEVEL8,
        LEVEL16,
        LEVEL32,
        LEVEL64
      } level_t;

      logic       active;
      logic [1:0] phase;
      logic       current_valid;
      level_t     current_level;
      logic [5:0] current_unit;
      logic       previous_valid;
      level_t     previous_level;
      logic [5:0] previous_unit;

      // Next unit of the recursion: four children, then their parent
      level_t     next_level;
      logic [5:0] next_unit;
      logic       last_unit;

      always_comb begin
        next_level = LEVEL8;
        next_unit  = 6'd0;
        last_unit  = 1'b0;
        case (current_level)
          LEVEL8: begin
            if (current_unit[1:0] == 2'd3) begin
              next_level = LEVEL16;
              next_unit  = {2'd0, current_unit[5:2]};
            end else begin
              next_unit = current_unit + 6'd1;
            end
          end
          LEVEL16: begin
            if (current_unit[1:0] == 2'd3) begin
              next_level = LEVEL32;
              next_unit  = {4'd0, current_unit[3:2]};
            end else begin
              next_unit = {current_unit[3:0] + 4'd1, 2'd0};
            end
          end
          LEVEL32: begin
            if (current_unit[1:0] == 2'd3) begin
              next_level = LEVEL64;
            end else begin
              next_unit = {current_unit[1:0] + 2'd1, 4'd0};
            end
          end
          default: begin
            last_unit = 1'b1;
          end
        endcase
      end

      assign finish = active && previous_valid && (previous_level == LEVEL64) && (phase == 2'd1);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          active         <= 1'b0;
          phase          <= 2'd0;
          current_valid  <= 1'b0;
          previous_valid <= 1'b0;
        end else if (start) begin
          active         <= 1'b1;
          phase          <= 2'd0;
          current_valid  <= 1'b1;
          previous_valid <= 1'b0;
        end else if (active) begin
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            previous_valid <= current_valid;
            current_valid  <= current_valid && !last_unit;
          end
          if (finish) begin
            active <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (start) begin
          current_level <= LEVEL8;
          current_unit  <= 6'd0;
        end else if (phase == 2'd3) begin
          previous_level <= current_level;
          previous_unit  <= current_unit;
          current_level  <= next_level;
          current_unit   <= next_unit;
        end
      end

      // -----------------------------------------------------------------------
      // Reads
      // -----------------------------------------------------------------------

      logic read_now;

      assign read_now = active && current_valid && (phase == 2'd0);

      assign cost8_read     = read_now && (current_level == LEVEL8);
      assign cost8_address  = current_unit;
      assign cost16_read    = read_now && (current_level == LEVEL16);
      assign cost16_address = current_unit;
      assign cost32_read    = read_now && ((current_level == LEVEL32) || (current_level == LEVEL64));
      assign cost32_address = (current_level == LEVEL64) ? 6'd4 : current_unit;

      // The seven costs of the word, taken in phase 2
      logic [6:0][23:0] costs;

      always_ff @(posedge clk) begin
        case (current_level)
          LEVEL8:  costs <= cost8_data[167:0];
          LEVEL16: costs <= cost16_data[167:0];
          default: costs <= cost32_data[167:0];
        endcase
      end

      // -----------------------------------------------------------------------
      // Unit positions in blocks of 8
      // -----------------------------------------------------------------------

      function automatic logic [2:0] unit_column(input level_t level, input logic [5:0] unit);
        case (level)
          LEVEL8:  return block_column(unit);
          LEVEL16: return {unit[2], unit[0], 1'b0};
          LEVEL32: return {unit[0], 2'b00};
          default: return 3'd0;
        endcase
      endfunction

      function automatic logic [2:0] unit_row(input level_t level, input logic [5:0] unit);
        case (level)
          LEVEL8:  return block_row(unit);
          LEVEL16: return {unit[3], unit[1], 1'b0};
          LEVEL32: return {unit[1], 2'b00};
          default: return 3'd0;
        endcase
      endfunction

      function automatic logic [3:0] unit_size(input level_t level);
        case (level)
          LEVEL8:  return 4'd1;
          LEVEL16: return 4'd2;
          LEVEL32: return 4'd4;
          default: return 4'd8;
        endcase
      endfunction

      // -----------------------------------------------------------------------
      // Mode map of the CTU and the right column of the previous one
      // -----------------------------------------------------------------------

      localparam logic [2:0] INDEX_PLANAR   = 3'd0;
      localparam logic [2:0] INDEX_DC       = 3'd1;
      localparam logic [2:0] INDEX_VERTICAL = 3'd5;

      logic [63:0][2:0] mode_map;
      logic [7:0][2:0]  previous_column;

      logic             map_write;
      logic [2:0]       map_mode;

      // -----------------------------------------------------------------------
      // Phase 2: neighbours and rates
      // -----------------------------------------------------------------------

      // Neighbour addresses are registered a phase ahead of the map read
      logic [2:0] column;
      logic [2:0] row;
      logic [3:0] size8;
      logic [2:0] left_row;
      logic [2:0] above_column;
      logic [5:0] left_block;
      logic [5:0] above_block;
      logic [2:0] left_line;
      logic       left_inside;
      logic       left_outside;
      logic       above_inside;
      logic [2:0] left_mode;
      logic [2:0] above_mode;
      logic [2:0] third_mode;

      assign column       = unit_column(current_level, current_unit);
      assign row          = unit_row(current_level, current_unit);
      assign size8        = unit_size(current_level);
      assign left_row     = row + 3'(size8 - 4'd1);
      assign above_column = column + 3'(size8 - 4'd1);

      always_ff @(posedge clk) begin
        left_block   <= block_index(column - 3'd1, left_row);
        above_block  <= block_index(above_column, row - 3'd1);
        left_line    <= left_row;
        left_inside  <= column != 3'd0;
        left_outside <= (column == 3'd0) && (ctx.ctu_x != 7'd0);
        above_inside <= row != 3'd0;
      end

      always_comb begin
        if (left_inside) begin
          left_mode = mode_map[left_block];
        end else if (left_outside) begin
          left_mode = previous_column[left_line];
        end else begin
          left_mode = INDEX_DC;
        end
        if (above_inside) begin
          above_mode = mode_map[above_block];
        end else begin
          above_mode = INDEX_DC;
        end
      end

      always_comb begin
        if ((left_mode != INDEX_PLANAR) && (above_mode != INDEX_PLANAR)) begin
          third_mode = INDEX_PLANAR;
        end else if ((left_mode != INDEX_DC) && (above_mode != INDEX_DC)) begin
          third_mode = INDEX_DC;
        end else begin
          third_mode = INDEX_VERTICAL;
        end
      end

      // Rate of each mode as lambda times 2, 3 or 6 bits. Equal angular
      // neighbours give two MPMs that no search mode can match.
      logic [10:0] lambda_two;
      logic [10:0] lambda_three;
      logic [10:0] lambda_six;

      always_ff @(posedge clk) begin
        if (start) begin
          lambda_two   <= {2'd0, ctx.lambda, 1'b0};
          lambda_three <= {3'd0, ctx.lambda} + {2'd0, ctx.lambda, 1'b0};
          lambda_six   <= {1'b0, ctx.lambda, 2'b00} + {2'd0, ctx.lambda, 1'b0};
        end
      end

      logic [6:0][10:0] rates;

      always_ff @(posedge clk) begin
        for (int mode = 0; mode < 7; mode++) begin
          if (left_mode == above_mode) begin
            if (left_mode <= INDEX_DC) begin
              if (3'(mode) == INDEX_PLANAR) begin
                rates[mode] <= lambda_two;
              end else if ((3'(mode) == INDEX_DC) || (3'(mode) == INDEX_VERTICAL)) begin
                rates[mode] <= lambda_three;
              end else begin
                rates[mode] <= lambda_six;
              end
            end else if (3'(mode) == left_mode) begin
              rates[mode] <= lambda_two;
            end else begin
              rates[mode] <= lambda_six;
            end
          end else if (3'(mode) == left_mode) begin
            rates[mode] <= lambda_two;
          end else if ((3'(mode) == above_mode) || (3'(mode) == third_mode)) begin
            rates[mode] <= lambda_three;
          end else begin
            rates[mode] <= lambda_six;
          end
        end
      end

      // -----------------------------------------------------------------------
      // Phases 3 and 0: rated costs and the lowest, ties to the lower index
      // -----------------------------------------------------------------------

      logic [6:0][23:0] rated;
      logic [3:0][23:0] pair_cost;
      logic [3:0][2:0]  pair_mode;

      always_comb begin
        for (int mode = 0; mode < 7; mode++) begin
          rated[mode] = costs[mode] + {13'd0, rates[mode]};
        end
      end

      always_ff @(posedge clk) begin
        for (int pair = 0; pair < 3; pair++) begin
          if (rated[2 * pair + 1] < rated[2 * pair]) begin
            pair_cost[pair] <= rated[2 * pair + 1];
            pair_mode[pair] <= 3'(2 * pair + 1);
          end else begin
            pair_cost[pair] <= rated[2 * pair];
            pair_mode[pair] <= 3'(2 * pair);
          end
        end
        pair_cost[3] <= rated[6];
        pair_mode[3] <= 3'd6;
      end

      logic [23:0] low_cost;
      logic [2:0]  low_mode;
      logic [23:0] high_cost;
      logic [2:0]  high_mode;
      logic [23:0] best_cost;
      logic [2:0]  best_mode;

      always_comb begin
        if (pair_cost[1] < pair_cost[0]) begin
          low_cost = pair_cost[1];
          low_mode = pair_mode[1];
        end else begin
          low_cost = pair_cost[0];
          low_mode = pair_mode[0];
        end
        if (pair_cost[3] < pair_cost[2]) begin
          high_cost = pair_cost[3];
          high_mode = pair_mode[3];
        end else begin
          high_cost = pair_cost[2];
          high_mode = pair_mode[2];
        end
      end

      always_ff @(posedge clk) begin
        if (high_cost < low_cost) begin
          best_cost <= high_cost;
          best_mode <= high_mode;
        end else begin
          best_cost <= low_cost;
          best_mode <= low_mode;
        end
      end

      // -----------------------------------------------------------------------
      // Phase 1: decision of the previous unit
      // -----------------------------------------------------------------------

      logic        decide;
      node_state_t state;
      logic [23:0] children;
      logic        split;
      logic [23:0] node_cost;
      logic [23:0] children16;
      logic [23:0] children32;
      logic [23:0] children64;
      logic        first_child;

      assign decide = active && previous_valid && (phase == 2'd1);
      assign state  = node_state(unit_column(previous_level, previous_unit), unit_row(previous_level, previous_unit),
                                 unit_size(previous_level), blocks_wide, blocks_high);

      always_comb begin
        case (previous_level)
          LEVEL16: children = children16;
          LEVEL32: children = children32;
          default: children = children64;
        endcase
        case (state)
          NODE_INSIDE:   split = (previous_level != LEVEL8) && (children < best_cost);
          NODE_CROSSING: split = 1'b1;
          default:       split = 1'b0;
        endcase
        if (state == NODE_OUTSIDE) begin
          node_cost = 24'd0;
        end else if (split) begin
          node_cost = children;
        end else begin
          node_cost = best_cost;
        end
      end

      // The node's J joins the sum of its parent's children in the cycle
      // after the decision, well before the parent is decided
      logic        added;
      level_t      added_level;
      logic        added_first;
      logic [23:0] added_cost;

      assign first_child = previous_unit[1:0] == 2'd0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          added <= 1'b0;
        end else begin
          added <= decide;
        end
      end

      always_ff @(posedge clk) begin
        added_level <= previous_level;
        added_first <= first_child;
        added_cost  <= node_cost;
      end

      always_ff @(posedge clk) begin
        if (added) begin
          case (added_level)
            LEVEL8:  children16 <= added_first ? added_cost : children16 + added_cost;
            LEVEL16: children32 <= added_first ? added_cost : children32 + added_cost;
            LEVEL32: children64 <= added_first ? added_cost : children64 + added_cost;
            default: ;
          endcase
        end
      end

      assign map_write = decide && (state == NODE_INSIDE) && !split;
      assign map_mode  = best_mode;

      // A decided node writes its mode into every block it covers. The map
      // starts each CTU at DC.
      always_ff @(posedge clk) begin
        for (int block = 0; block < 64; block++) begin
          if (start) begin
            mode_map[block] <= INDEX_DC;
          end else if (map_write) begin
            case (previous_level)
              LEVEL8: begin
                if (6'(block) == previous_unit) begin
                  mode_map[block] <= map_mode;
                end
              end
              LEVEL16: begin
                if (4'(block >> 2) == previous_unit[3:0]) begin
                  mode_map[block] <= map_mode;
                end
              end
              LEVEL32: begin
                if (2'(block >> 4) == previous_unit[1:0]) begin
                  mode_map[block] <= map_mode;
                end
              end
              default: begin
                mode_map[block] <= map_mode;
              end
            endcase
          end
        end
      end

      // Column 7 of the map is kept for the next CTU, once the 64x64 node
      // has written it
      always_ff @(posedge clk) begin
        if (done) begin
          for (int line = 0; line < 8; line++) begin
            previous_column[line] <= mode_map[block_index(3'd7, 3'(line))];
          end
        end
      end

      assign store8_mode   = best_mode;
      assign store8_inside = state == NODE_INSIDE;
      assign store16_mode  = best_mode;
      assign store16_split = split;
      assign store32_mode  = best_mode;
      assign store32_split = split;
      assign store64_mode  = best_mode;
      assign store64_split = split;

      // A decision follows phase 0 of an active unit, and the level only
      // changes in phase 3
      logic decide_next;

      assign decide_next  = active && !start && previous_valid && (phase == 2'd0);
      assign store8_next  = decide_next && (previous_level == LEVEL8);
      assign store16_next = decide_next && (previous_level == LEVEL16);
      assign store32_next = decide_next && (previous_level == LEVEL32);
      assign store64_next = decide_next && (previous_level == LEVEL64);

    end else begin : g_fixed_rate

      // =======================================================================
      // Base revision: fixed bit estimates, one unit word a cycle
      // =======================================================================

      // Unit words arrive in the entry registers three steps after their
      // read. Each node is compared in the step when the J sum of its
      // children and its own unit word are both at hand, and decided from
      // copies in the step after, since the compare and the cost select do
      // not fit one cycle together:
      //   8x8 unit u       read at u             rated at u + 3
      //   16x16 node n     read at 4n + 5        compared at 4n + 8, decided at 4n + 9
      //   32x32 node m     read at 16m + 20      compared at 16m + 23, decided at 16m + 24
      //   64x64 node       read at 71            compared at 74, decided at 75
      localparam logic [6:0] STEP_RATE8     = 7'd3;
      localparam logic [6:0] STEP_ADD16     = 7'd4;
      localparam logic [6:0] STEP_READ16    = 7'd5;
      localparam logic [6:0] STEP_COMPARE16 = 7'd8;
      localparam logic [6:0] STEP_DECIDE16  = 7'd9;
      localparam logic [6:0] STEP_ADD32     = 7'd10;
      localparam logic [6:0] STEP_READ32    = 7'd20;
      localparam logic [6:0] STEP_COMPARE32 = 7'd23;
      localparam logic [6:0] STEP_DECIDE32  = 7'd24;
      localparam logic [6:0] STEP_ADD64     = 7'd25;
      localparam logic [6:0] STEP_READ64    = 7'd71;
      localparam logic [6:0] STEP_COMPARE64 = 7'd74;
      localparam logic [6:0] STEP_DECIDE64  = 7'd75;
      localparam logic [6:0] STEP_DONE      = 7'd76;

      logic       active;
      logic [6:0] step;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          active <= 1'b0;
          step   <= 7'd0;
        end else if (start) begin
          active <= 1'b1;
          step   <= 7'd0;
        end else if (active) begin
          step <= step + 7'd1;
          if (step == STEP_DONE) begin
            active <= 1'b0;
          end
        end
      end

      assign finish = active && (step == STEP_DONE);

      // Step offsets of the reads, which take their unit index from them
      logic [6:0] read16_offset;
      logic [6:0] read32_offset;

      assign read16_offset = step - STEP_READ16;
      assign read32_offset = step - STEP_READ32;

      // Stage strobes and first-child flags are decoded a step ahead and
      // registered, because each one drives a whole cost register
      logic       next_active;
      logic [6:0] next_step;

      assign next_active = start || (active && (step != STEP_DONE));
      assign next_step   = start ? 7'd0 : step + 7'd1;

      function automatic logic due(input logic [6:0] at, input logic [6:0] first, input logic [6:0] spacing);
        logic [6:0] offset;
        offset = at - first;
        return (offset < 7'd64) && ((offset & (spacing - 7'd1)) == 7'd0);
      endfunction

      logic add16;
      logic add16_first;
      logic compare16;
      logic decide16;
      logic add32;
      logic add32_first;
      logic compare32;
      logic decide32;
      logic add64;
      logic add64_first;
      logic compare64;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          add16     <= 1'b0;
          compare16 <= 1'b0;
          decide16  <= 1'b0;
          add32     <= 1'b0;
          compare32 <= 1'b0;
          decide32  <= 1'b0;
          add64     <= 1'b0;
          compare64 <= 1'b0;
        end else begin
          add16     <= next_active && due(next_step, STEP_ADD16, 7'd1);
          compare16 <= next_active && due(next_step, STEP_COMPARE16, 7'd4);
          decide16  <= next_active && due(next_step, STEP_DECIDE16, 7'd4);
          add32     <= next_active && due(next_step, STEP_ADD32, 7'd4);
          compare32 <= next_active && due(next_step, STEP_COMPARE32, 7'd16);
          decide32  <= next_active && due(next_step, STEP_DECIDE32, 7'd16);
          add64     <= next_active && due(next_step, STEP_ADD64, 7'd16);
          compare64 <= next_active && (next_step == STEP_COMPARE64);
        end
      end

      assign store8_next  = next_active && due(next_step, STEP_RATE8, 7'd1);
      assign store16_next = next_active && due(next_step, STEP_DECIDE16, 7'd4);
      assign store32_next = next_active && due(next_step, STEP_DECIDE32, 7'd16);
      assign store64_next = next_active && (next_step == STEP_DECIDE64);

      always_ff @(posedge clk) begin
        add16_first <= due(next_step, STEP_ADD16, 7'd4);
        add32_first <= due(next_step, STEP_ADD32, 7'd16);
        add64_first <= due(next_step, STEP_ADD64, 7'd64);
      end

      // -----------------------------------------------------------------------
      // Reads
      // -----------------------------------------------------------------------

      assign cost8_read     = active && (step < 7'd64);
      assign cost8_address  = step[5:0];
      assign cost16_read    = active && (read16_offset < 7'd64) && (read16_offset[1:0] == 2'd0);
      assign cost16_address = {2'd0, read16_offset[5:2]};
      assign cost32_read    = active && (((read32_offset < 7'd64) && (read32_offset[3:0] == 4'd0)) || (step == STEP_READ64));
      assign cost32_address = (step == STEP_READ64) ? 6'd4 : {4'd0, read32_offset[5:4]};

      // Best mode index and J of every unit word, registered where the word
      // arrives from the cost banks
      logic [2:0]  unit8_mode;
      logic [23:0] unit8_cost;
      logic [2:0]  unit16_mode;
      logic [23:0] unit16_cost;
      logic [2:0]  unit32_mode;
      logic [23:0] unit32_cost;

      always_ff @(posedge clk) begin
        unit8_mode  <= cost8_data[170:168];
        unit8_cost  <= cost8_data[195:172];
        unit16_mode <= cost16_data[170:168];
        unit16_cost <= cost16_data[195:172];
        unit32_mode <= cost32_data[170:168];
        unit32_cost <= cost32_data[195:172];
      end

      // -----------------------------------------------------------------------
      // 8x8 level
      // -----------------------------------------------------------------------

      logic [5:0]  unit8;
      logic        inside8;
      logic [23:0] cost8;

      assign unit8   = 6'(step - STEP_RATE8);
      assign inside8 = ({1'b0, block_column(unit8)} < blocks_wide) && ({1'b0, block_row(unit8)} < blocks_high);

      always_ff @(posedge clk) begin
        cost8 <= inside8 ? unit8_cost : 24'd0;
      end

      // -----------------------------------------------------------------------
      // 16x16 level
      // -----------------------------------------------------------------------

      logic [23:0] children16;
      logic [3:0]  node16;
      node_state_t state16;
      logic        split16;
      logic        outside16;
      logic [23:0] children16_held;
      logic [23:0] unit16_cost_held;
      logic [2:0]  unit16_mode_held;
      logic [23:0] cost16;

      always_ff @(posedge clk) begin
        if (add16) begin
          children16 <= add16_first ? cost8 : children16 + cost8;
        end
      end

      assign node16  = 4'((step - STEP_COMPARE16) >> 2);
      assign state16 = node_state({node16[2], node16[0], 1'b0}, {node16[3], node16[1], 1'b0}, 4'd2,
                                  blocks_wide, blocks_high);

      always_ff @(posedge clk) begin
        if (compare16) begin
          case (state16)
            NODE_INSIDE:   split16 <= children16 < unit16_cost;
            NODE_CROSSING: split16 <= 1'b1;
            default:       split16 <= 1'b0;
          endcase
          outside16        <= state16 == NODE_OUTSIDE;
          children16_held  <= children16;
          unit16_cost_held <= unit16_cost;
          unit16_mode_held <= unit16_mode;
        end
      end

      always_ff @(posedge clk) begin
        if (decide16) begin
          if (outside16) begin
            cost16 <= 24'd0;
          end else begin
            cost16 <= split16 ? children16_held : unit16_cost_held;
          end
        end
      end

      // -----------------------------------------------------------------------
      // 32x32 level
      // -----------------------------------------------------------------------

      logic [23:0] children32;
      logic [1:0]  node32;
      node_state_t state32;
      logic        split32;
      logic        outside32;
      logic [23:0] children32_held;
      logic [23:0] unit32_cost_held;
      logic [2:0]  unit32_mode_held;
      logic [23:0] cost32;

      always_ff @(posedge clk) begin
        if (add32) begin
          children32 <= add32_first ? cost16 : children32 + cost16;
        end
      end

      assign node32  = 2'((step - STEP_COMPARE32) >> 4);
      assign state32 = node_state({node32[0], 2'd0}, {node32[1], 2'd0}, 4'd4, blocks_wide, blocks_high);

      always_ff @(posedge clk) begin
        if (compare32) begin
          case (state32)
            NODE_INSIDE:   split32 <= children32 < unit32_cost;
            NODE_CROSSING: split32 <= 1'b1;
            default:       split32 <= 1'b0;
          endcase
          outside32        <= state32 == NODE_OUTSIDE;
          children32_held  <= children32;
          unit32_cost_held <= unit32_cost;
          unit32_mode_held <= unit32_mode;
        end
      end

      always_ff @(posedge clk) begin
        if (decide32) begin
          if (outside32) begin
            cost32 <= 24'd0;
          end else begin
            cost32 <= split32 ? children32_held : unit32_cost_held;
          end
        end
      end

      // -----------------------------------------------------------------------
      // 64x64 level
      // -----------------------------------------------------------------------

      // The 64x64 node is never outside, since a CTU holds at least one
      // sample of the picture
      logic [23:0] children64;
      logic        split64;
      logic [2:0]  unit64_mode_held;

      always_ff @(posedge clk) begin
        if (add64) begin
          children64 <= add64_first ? cost32 : children64 + cost32;
        end
      end

      always_ff @(posedge clk) begin
        if (compare64) begin
          split64          <= ((blocks_wide != 4'd8) || (blocks_high != 4'd8)) || (children64 < unit32_cost);
          unit64_mode_held <= unit32_mode;
        end
      end

      assign store8_mode   = unit8_mode;
      assign store8_inside = inside8;
      assign store16_mode  = unit16_mode_held;
      assign store16_split = split16;
      assign store32_mode  = unit32_mode_held;
      assign store32_split = split32;
      assign store64_mode  = unit64_mode_held;
      assign store64_split = split64;

    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Maps, one per CTU parity
  // ---------------------------------------------------------------------------

  // Decisions are shifted in from the top in z-order, so every field needs
  // only a clock gate and no write decode. The context holds still for the
  // whole compare, so each gate takes its parity a cycle ahead.
  ips_map_t parity_maps [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_map
    logic             mine;
    logic             open8;
    logic             open16;
    logic             open32;
    logic             open64;
    logic             clock8;
    logic             clock16;
    logic             clock32;
    logic             clock64;
    logic             split64_flag;
    logic [3:0]       split32_flags;
    logic [15:0]      split16_flags;
    logic [2:0]       mode64;
    logic [3:0][2:0]  mode32;
    logic [15:0][2:0] mode16;
    logic [63:0][2:0] mode8;
    logic [63:0]      inside8_flags;

    assign mine = ctx.seq[0] == 1'(parity);

    always_ff @(posedge clk) begin
      open8  <= !rst_n || (mine && store8_next);
      open16 <= !rst_n || (mine && store16_next);
      open32 <= !rst_n || (mine && store32_next);
      open64 <= !rst_n || (mine && store64_next);
    end

    ips_clock_gate u_gate8 (
      .clk       (clk),
      .enable    (open8),
      .test_mode (test_mode),
      .gated_clk (clock8)
    );

    ips_clock_gate u_gate16 (
      .clk       (clk),
      .enable    (open16),
      .test_mode (test_mode),
      .gated_clk (clock16)
    );

    ips_clock_gate u_gate32 (
      .clk       (clk),
      .enable    (open32),
      .test_mode (test_mode),
      .gated_clk (clock32)
    );

    ips_clock_gate u_gate64 (
      .clk       (clk),
      .enable    (open64),
      .test_mode (test_mode),
      .gated_clk (clock64)
    );

    always_ff @(posedge clock8) begin
      mode8         <= {store8_mode, mode8[63:1]};
      inside8_flags <= {store8_inside, inside8_flags[63:1]};
    end

    always_ff @(posedge clock16) begin
      mode16        <= {store16_mode, mode16[15:1]};
      split16_flags <= {store16_split, split16_flags[15:1]};
    end

    always_ff @(posedge clock32) begin
      mode32        <= {store32_mode, mode32[3:1]};
      split32_flags <= {store32_split, split32_flags[3:1]};
    end

    always_ff @(posedge clock64) begin
      mode64       <= store64_mode;
      split64_flag <= store64_split;
    end

    assign parity_maps[parity] = {split64_flag, split32_flags, split16_flags, mode64, mode32, mode16,
                                  mode8, inside8_flags};
  end

  assign map = parity_maps[map_select];

endmodule
