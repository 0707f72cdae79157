// =============================================================================
// ips_repair_rate.sv   Lambda-weighted mode bits of the three candidates
// =============================================================================

module ips_repair_rate
  import ips_pkg::*;
#(
  parameter bit FINAL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  // Only lambda, the bit estimates and the CTU column are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  ips_ctx_t         ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ctu_start,

  // Unit being repaired, and its candidate modes
  // The base revision rates from the configuration alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]       block,
  input  logic [1:0]       size,
  input  logic [2:0][5:0]  candidate,

  // Final modes as they are sent
  input  logic             decided,
  input  logic [5:0]       decided_mode,
  input  logic             ctu_end,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [2:0][11:0] rate
);

  // ---------------------------------------------------------------------------
  // Products of lambda
  // ---------------------------------------------------------------------------

  // The three bit counts that occur are multiplied by lambda at the CTU
  // start, two bits a cycle, before the first unit needs them. Base: the
  // planar, DC and angular estimates. Final: 2, 3 and 6 bits.
  logic [11:0] factor;
  logic [35:0] product;
  logic [2:0]  step;
  logic [1:0]  which;
  logic        upper;

  if (!FINAL) begin : g_base_factor
    assign factor = {ctx.bits_angular, ctx.bits_dc, ctx.bits_planar};
  end else begin : g_final_factor
    assign factor = {4'd6, 4'd3, 4'd2};
  end

  assign which = step[2:1];
  assign upper = step[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd6;
    end else if (ctu_start) begin
      step <= 3'd0;
    end else if (step != 3'd6) begin
      step <= step + 3'd1;
    end
  end

  // One adder serves the three products in turn
  logic [1:0]  pair;
  logic [11:0] partial;
  logic [11:0] accumulated;

  assign pair        = factor[4*which + 2*upper +: 2];
  assign partial     = upper ? product[12*which +: 12] : 12'd0;
  assign accumulated = partial
                     + (pair[0] ? 12'(ctx.lambda) << {upper, 1'b0} : 12'd0)
                     + (pair[1] ? 12'(ctx.lambda) << {upper, 1'b1} : 12'd0);

  for (genvar index = 0; index < 3; index++) begin : g_product
    always_ff @(posedge clk) begin
      if (step != 3'd6 && which == 2'(index)) begin
        product[12*index +: 12] <= accumulated;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bit count of each candidate
  // ---------------------------------------------------------------------------

  logic [5:0]  pick;
  logic [17:0] candidate_bits;

  assign candidate_bits = candidate;

  if (!FINAL) begin : g_base

    for (genvar slot = 0; slot < 3; slot++) begin : g_pick
      always_ff @(posedge clk) begin
        if (candidate_bits[6*slot +: 6] == 6'd0) begin
          pick[2*slot +: 2] <= 2'd0;
        end else if (candidate_bits[6*slot +: 6] == 6'd1) begin
          pick[2*slot +: 2] <= 2'd1;
        end else begin
          pick[2*slot +: 2] <= 2'd2;
        end
      end
    end

  end else begin : g_final

    // Final modes of this CTU, and column 7 of the previous one. A unit is
    // aligned to its size, so its blocks share the upper index bits.
    logic [383:0] final_mode;
    logic [47:0]  previous_column;

    for (genvar index = 0; index < 64; index++) begin : g_entry
      always_ff @(posedge clk) begin
        if (decided && ((6'(index) ^ block) >> {size, 1'b0}) == 6'd0) begin
          final_mode[6*index +: 6] <= decided_mode;
        end
      end
    end

    for (genvar row = 0; row < 8; row++) begin : g_column
      always_ff @(posedge clk) begin
        if (ctu_end) begin
          previous_column[6*row +: 6] <= final_mode[6*block_index(3'd7, 3'(row)) +: 6];
        end
      end
    end

    // A holds sample (x-1, y+N-1) and B sample (x+N-1, y-1)
    logic [2:0] x8;
    logic [2:0] y8;
    logic [2:0] reach;
    logic [5:0] left_mode;
    logic [5:0] above_mode;
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] third;

    assign x8    = block_column(block);
    assign y8    = block_row(block);
    assign reach = 3'((4'd1 << size) - 4'd1);

    logic [5:0] left_block;
    logic [5:0] above_block;
    logic [2:0] left_row;

    assign left_block  = block_index(x8 - 3'd1, y8 + reach);
    assign above_block = block_index(x8 + reach, y8 - 3'd1);
    assign left_row    = y8 + reach;

    always_comb begin
      if (x8 != 3'd0) begin
        left_mode = final_mode[6*left_block +: 6];
      end else if (ctx.ctu_x != 7'd0) begin
        left_mode = previous_column[6*left_row +: 6];
      end else begin
        left_mode = 6'd1;
      end
      if (y8 != 3'd0) begin
        above_mode = final_mode[6*above_block +: 6];
      end else begin
        above_mode = 6'd1;
      end
    end

    always_comb begin
      if (left_mode == above_mode) begin
        if (left_mode < 6'd2) begin
          first  = 6'd0;
          second = 6'd1;
          third  = 6'd26;
        end else begin
          first  = left_mode;
          second = 6'd2 + ((left_mode + 6'd29) & 6'd31);
          third  = 6'd2 + ((left_mode - 6'd1) & 6'd31);
        end
      end else begin
        first  = left_mode;
        second = above_mode;
        if (left_mode != 6'd0 && above_mode != 6'd0) begin
          third = 6'd0;
        end else if (left_mode != 6'd1 && above_mode != 6'd1) begin
          third = 6'd1;
        end else begin
          third = 6'd26;
        end
      end
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_pick
      always_ff @(posedge clk) begin
        if (candidate_bits[6*slot +: 6] == first) begin
          pick[2*slot +: 2] <= 2'd0;
        end else if (candidate_bits[6*slot +: 6] == second || candidate_bits[6*slot +: 6] == third) begin
          pick[2*slot +: 2] <= 2'd1;
        end else begin
          pick[2*slot +: 2] <= 2'd2;
        end
      end
    end

  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_rate
    assign rate[slot] = product[12*pick[2*slot +: 2] +: 12];
  end

endmodule
