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
  // Schedule
  // ---------------------------------------------------------------------------

  // One step per cycle. Unit words arrive in the entry registers three steps
  // after their read, and every node is decided in the step when the J sum
  // of its children and its own unit word are both at hand:
  //   8x8 unit u       read at u             rated at u + 3
  //   16x16 node n     read at 4n + 5        decided at 4n + 8
  //   32x32 node m     read at 16m + 19      decided at 16m + 22
  //   64x64 node       read at 69            decided at 72
  localparam logic [6:0] STEP_RATE8    = 7'd3;
  localparam logic [6:0] STEP_ADD16    = 7'd4;
  localparam logic [6:0] STEP_READ16   = 7'd5;
  localparam logic [6:0] STEP_DECIDE16 = 7'd8;
  localparam logic [6:0] STEP_ADD32    = 7'd9;
  localparam logic [6:0] STEP_READ32   = 7'd19;
  localparam logic [6:0] STEP_DECIDE32 = 7'd22;
  localparam logic [6:0] STEP_ADD64    = 7'd23;
  localparam logic [6:0] STEP_READ64   = 7'd69;
  localparam logic [6:0] STEP_DECIDE64 = 7'd72;
  localparam logic [6:0] STEP_DONE     = 7'd73;

  logic       active;
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= 7'd0;
      done   <= 1'b0;
    end else begin
      done <= active && (step == STEP_DONE);
      if (start) begin
        active <= 1'b1;
        step   <= 7'd0;
      end else if (active) begin
        step <= step + 7'd1;
        if (step == STEP_DONE) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Step offsets of each stage, with the unit or node index they work on
  logic [6:0] read16_offset;
  logic [6:0] read32_offset;
  logic [6:0] rate8_offset;
  logic [6:0] add16_offset;
  logic [6:0] decide16_offset;
  logic [6:0] add32_offset;
  logic [6:0] decide32_offset;
  logic [6:0] add64_offset;

  assign read16_offset   = step - STEP_READ16;
  assign read32_offset   = step - STEP_READ32;
  assign rate8_offset    = step - STEP_RATE8;
  assign add16_offset    = step - STEP_ADD16;
  assign decide16_offset = step - STEP_DECIDE16;
  assign add32_offset    = step - STEP_ADD32;
  assign decide32_offset = step - STEP_DECIDE32;
  assign add64_offset    = step - STEP_ADD64;

  logic rate8;
  logic add16;
  logic decide16;
  logic add32;
  logic decide32;
  logic add64;
  logic decide64;

  assign rate8    = active && (rate8_offset < 7'd64);
  assign add16    = active && (add16_offset < 7'd64);
  assign decide16 = active && (decide16_offset < 7'd64) && (decide16_offset[1:0] == 2'd0);
  assign add32    = active && (add32_offset < 7'd64) && (add32_offset[1:0] == 2'd0);
  assign decide32 = active && (decide32_offset < 7'd64) && (decide32_offset[3:0] == 4'd0);
  assign add64    = active && (add64_offset < 7'd64) && (add64_offset[3:0] == 4'd0);
  assign decide64 = active && (step == STEP_DECIDE64);

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  assign cost8_read     = active && (step < 7'd64);
  assign cost8_address  = step[5:0];
  assign cost16_read    = active && (read16_offset < 7'd64) && (read16_offset[1:0] == 2'd0);
  assign cost16_address = {2'd0, read16_offset[5:2]};
  assign cost32_read    = active && (((read32_offset < 7'd64) && (read32_offset[3:0] == 4'd0)) || (step == STEP_READ64));
  assign cost32_address = (step == STEP_READ64) ? 6'd4 : {4'd0, read32_offset[5:4]};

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
  // Unit ratings
  // ---------------------------------------------------------------------------

  // Best mode index and J of every unit word, registered where the word
  // arrives from the cost banks
  logic [2:0]  unit8_mode;
  logic [23:0] unit8_cost;
  logic [2:0]  unit16_mode;
  logic [23:0] unit16_cost;
  logic [2:0]  unit32_mode;
  logic [23:0] unit32_cost;

  generate
    if (FINAL) begin : g_mpm_rate
      // The final revision rates the seven costs with the MPM rate here
    end else begin : g_fixed_rate
      always_ff @(posedge clk) begin
        unit8_mode  <= cost8_data[170:168];
        unit8_cost  <= cost8_data[195:172];
        unit16_mode <= cost16_data[170:168];
        unit16_cost <= cost16_data[195:172];
        unit32_mode <= cost32_data[170:168];
        unit32_cost <= cost32_data[195:172];
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // 8x8 level
  // ---------------------------------------------------------------------------

  logic [5:0]  unit8;
  logic        inside8;
  logic [23:0] cost8;

  assign unit8   = rate8_offset[5:0];
  assign inside8 = ({1'b0, block_column(unit8)} < blocks_wide) && ({1'b0, block_row(unit8)} < blocks_high);

  always_ff @(posedge clk) begin
    cost8 <= inside8 ? unit8_cost : 24'd0;
  end

  // ---------------------------------------------------------------------------
  // 16x16 level
  // ---------------------------------------------------------------------------

  logic [23:0] children16;
  logic [3:0]  node16;
  node_state_t state16;
  logic        split16;
  logic [23:0] cost16;

  always_ff @(posedge clk) begin
    if (add16) begin
      children16 <= (add16_offset[1:0] == 2'd0) ? cost8 : children16 + cost8;
    end
  end

  assign node16  = decide16_offset[5:2];
  assign state16 = node_state({node16[2], node16[0], 1'b0}, {node16[3], node16[1], 1'b0}, 4'd2,
                              blocks_wide, blocks_high);

  always_comb begin
    case (state16)
      NODE_INSIDE:   split16 = children16 < unit16_cost;
      NODE_CROSSING: split16 = 1'b1;
      default:       split16 = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (decide16) begin
      if (state16 == NODE_OUTSIDE) begin
        cost16 <= 24'd0;
      end else begin
        cost16 <= split16 ? children16 : unit16_cost;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // 32x32 level
  // ---------------------------------------------------------------------------

  logic [23:0] children32;
  logic [1:0]  node32;
  node_state_t state32;
  logic        split32;
  logic [23:0] cost32;

  always_ff @(posedge clk) begin
    if (add32) begin
      children32 <= (add32_offset[3:2] == 2'd0) ? cost16 : children32 + cost16;
    end
  end

  assign node32  = decide32_offset[5:4];
  assign state32 = node_state({node32[0], 2'd0}, {node32[1], 2'd0}, 4'd4, blocks_wide, blocks_high);

  always_comb begin
    case (state32)
      NODE_INSIDE:   split32 = children32 < unit32_cost;
      NODE_CROSSING: split32 = 1'b1;
      default:       split32 = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (decide32) begin
      if (state32 == NODE_OUTSIDE) begin
        cost32 <= 24'd0;
      end else begin
        cost32 <= split32 ? children32 : unit32_cost;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // 64x64 level
  // ---------------------------------------------------------------------------

  // The 64x64 node is never outside, since a CTU holds at least one sample
  // of the picture
  logic [23:0] children64;
  logic        split64;

  always_ff @(posedge clk) begin
    if (add64) begin
      children64 <= (add64_offset[5:4] == 2'd0) ? cost32 : children64 + cost32;
    end
  end

  assign split64 = ((blocks_wide != 4'd8) || (blocks_high != 4'd8)) || (children64 < unit32_cost);

  // ---------------------------------------------------------------------------
  // Maps, one per CTU parity
  // ---------------------------------------------------------------------------

  // Decisions are shifted in from the top in z-order, so every field needs
  // only a clock gate and no write decode
  ips_map_t parity_maps [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_map
    logic             mine;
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

    ips_clock_gate u_gate8 (
      .clk       (clk),
      .enable    ((mine && rate8) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (clock8)
    );

    ips_clock_gate u_gate16 (
      .clk       (clk),
      .enable    ((mine && decide16) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (clock16)
    );

    ips_clock_gate u_gate32 (
      .clk       (clk),
      .enable    ((mine && decide32) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (clock32)
    );

    ips_clock_gate u_gate64 (
      .clk       (clk),
      .enable    ((mine && decide64) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (clock64)
    );

    always_ff @(posedge clock8) begin
      mode8         <= {unit8_mode, mode8[63:1]};
      inside8_flags <= {inside8, inside8_flags[63:1]};
    end

    always_ff @(posedge clock16) begin
      mode16        <= {unit16_mode, mode16[15:1]};
      split16_flags <= {split16, split16_flags[15:1]};
    end

    always_ff @(posedge clock32) begin
      mode32        <= {unit32_mode, mode32[3:1]};
      split32_flags <= {split32, split32_flags[3:1]};
    end

    always_ff @(posedge clock64) begin
      mode64       <= unit32_mode;
      split64_flag <= split64;
    end

    assign parity_maps[parity] = {split64_flag, split32_flags, split16_flags, mode64, mode32, mode16,
                                  mode8, inside8_flags};
  end

  assign map = parity_maps[map_select];

endmodule
