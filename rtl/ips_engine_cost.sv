// =============================================================================
// ips_engine_cost.sv   Unit cost sums, best candidate and cost word
// =============================================================================

module ips_engine_cost #(
  parameter int LOG2_SIZE   = 3,
  parameter int LANES       = 16,
  parameter int SATD_STAGES = 5
) (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ctu_start,
  input  logic         tile_valid,
  input  logic [2:0]   tile_mode,
  input  logic         tile_first,
  input  logic         tile_last,
  input  logic         satd_valid,
  input  logic [12:0]  satd,
  input  logic [11:0]  rate_planar,
  input  logic [11:0]  rate_dc,
  input  logic [11:0]  rate_angular,
  output logic         cost_write,
  output logic [5:0]   cost_address,
  output logic [255:0] cost_data,
  output logic         busy
);

  localparam int UNIT_BITS = 2 * (6 - LOG2_SIZE);
  localparam bit WHOLE_CTU = (LOG2_SIZE == 5);
  // A unit of N^2/16 tiles costs at most 8,160 a tile, and the 64x64 unit
  // four times a 32x32 one
  localparam int SUM_BITS  = 13 + 2 * (LOG2_SIZE - 2);
  localparam int CTU_BITS  = SUM_BITS + 2;
  localparam int J_BITS    = (WHOLE_CTU ? CTU_BITS : SUM_BITS) + 1;

  // Modes arrive as 18, 10, 26, 2, 34, planar, DC. After the seventh the
  // ring holds arrival a at position 6-a. POSITION gives that position for
  // each mode index of the cost word, INDEX the mode index of each arrival.
  localparam int POSITION [7] = '{1, 0, 3, 5, 6, 4, 2};
  localparam logic [2:0] INDEX [7] = '{3'd4, 3'd3, 3'd5, 3'd2, 3'd6, 3'd0, 3'd1};

  // ---------------------------------------------------------------------------
  // Tags alongside the SATD pipeline
  // ---------------------------------------------------------------------------

  logic [SATD_STAGES-1:0]      tag_valid;
  logic [SATD_STAGES-1:0][2:0] tag_mode;
  logic [SATD_STAGES-1:0]      tag_first;
  logic [SATD_STAGES-1:0]      tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[SATD_STAGES-2:0], tile_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_mode[0]  <= tile_mode;
    tag_first[0] <= tile_first;
    tag_last[0]  <= tile_last;
    for (int stage = 1; stage < SATD_STAGES; stage++) begin
      tag_mode[stage]  <= tag_mode[stage-1];
      tag_first[stage] <= tag_first[stage-1];
      tag_last[stage]  <= tag_last[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Unit accumulators
  // ---------------------------------------------------------------------------

  // Tile costs arrive in the same mode order for every tile, so the seven
  // sums rotate through a ring and the sum of the arriving mode is always last
  logic [6:0][SUM_BITS-1:0] unit_sum;
  logic [SUM_BITS-1:0]      unit_sum_next;
  logic                     sum_open;
  logic                     sum_clk;
  logic                     finished_valid;
  logic [2:0]               finished_mode;

  assign unit_sum_next = (tag_first[SATD_STAGES-1] ? '0 : unit_sum[6]) + SUM_BITS'(satd);

  // The last tag runs level with satd_valid, so the tag before it gives the
  // gate a cycle ahead
  always_ff @(posedge core_clk) begin
    sum_open <= !rst_n || tag_valid[SATD_STAGES-2];
  end

  ips_clock_gate u_sum_gate (
    .clk       (core_clk),
    .enable    (sum_open),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    unit_sum <= {unit_sum[5:0], unit_sum_next};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
    end else begin
      finished_valid <= satd_valid && tag_last[SATD_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    finished_mode <= tag_mode[SATD_STAGES-1];
  end

  // ---------------------------------------------------------------------------
  // Candidate stream
  // ---------------------------------------------------------------------------

  logic                 pass_active;
  logic [2:0]           pass_mode;
  logic [J_BITS-2:0]    replay_cost;
  logic                 candidate_valid;
  logic [J_BITS-2:0]    candidate_cost;
  logic [2:0]           candidate_mode;
  logic [UNIT_BITS-1:0] unit_count;
  logic                 unit_done;

  assign candidate_valid = finished_valid || pass_active;
  assign candidate_cost  = pass_active ? replay_cost : (J_BITS-1)'(unit_sum[0]);
  assign candidate_mode  = pass_active ? pass_mode : finished_mode;
  assign unit_done       = finished_valid && (finished_mode == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n || ctu_start) begin
      unit_count <= '0;
    end else if (unit_done) begin
      unit_count <= unit_count + 1'b1;
    end
  end

  // The rate of the next candidate is looked up a cycle early, to keep the
  // mode decode out of the compare path
  function automatic logic [11:0] mode_rate(input logic [2:0] arrival);
    case (arrival)
      3'd5:    return rate_planar;
      3'd6:    return rate_dc;
      default: return rate_angular;
    endcase
  endfunction

  logic        pass_start;
  logic [11:0] candidate_rate;

  // The replay starts in the cycle after the last unit's DC cost. The start is
  // decoded a cycle ahead from the SATD tags and registered, which keeps the
  // finished flags out of the rate select. Two DC costs never follow each
  // other, so the unit count cannot change in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= WHOLE_CTU && satd_valid && tag_last[SATD_STAGES-1]
                 && (tag_mode[SATD_STAGES-1] == 3'd6) && (unit_count == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      candidate_rate <= mode_rate(3'd0);
    end else if (pass_active) begin
      candidate_rate <= mode_rate(pass_mode + 3'd1);
    end else begin
      candidate_rate <= mode_rate(tag_mode[SATD_STAGES-1]);
    end
  end

  // Candidate gate enable, a cycle ahead
  logic finished_next;
  logic candidate_open;

  assign finished_next = satd_valid && tag_last[SATD_STAGES-1];

  always_ff @(posedge core_clk) begin
    candidate_open <= !rst_n || finished_next || pass_start || (pass_active && pass_mode != 3'd6);
  end

  // 64x64 sums: the 32x32 engine adds the four unit costs mode by mode, then
  // replays the seven sums through the candidate path after the last unit
  logic [6:0][CTU_BITS-1:0] ctu_sum;

  if (WHOLE_CTU) begin : g_whole_ctu
    logic ctu_sum_clk;

    assign replay_cost = (J_BITS-1)'(ctu_sum[6]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_active <= 1'b0;
        pass_mode   <= 3'd0;
      end else if (pass_start) begin
        pass_active <= 1'b1;
        pass_mode   <= 3'd0;
      end else if (pass_active) begin
        pass_active <= (pass_mode != 3'd6);
        pass_mode   <= pass_mode + 3'd1;
      end
    end

    ips_clock_gate u_ctu_sum_gate (
      .clk       (core_clk),
      .enable    (candidate_open),
      .test_mode (test_mode),
      .gated_clk (ctu_sum_clk)
    );

    // A finished unit and the replay never meet, so the ring is steered by
    // finished_valid, which keeps pass_active's load small
    always_ff @(posedge ctu_sum_clk) begin
      if (finished_valid) begin
        ctu_sum <= {ctu_sum[5:0], ((unit_count == '0) ? '0 : ctu_sum[6]) + CTU_BITS'(unit_sum[0])};
      end else begin
        ctu_sum <= {ctu_sum[5:0], ctu_sum[6]};
      end
    end
  end else begin : g_units_only
    assign pass_active = 1'b0;
    assign pass_mode   = 3'd0;
    assign replay_cost = '0;
    assign ctu_sum     = '0;
  end

  // ---------------------------------------------------------------------------
  // Best candidate
  // ---------------------------------------------------------------------------

  // Compare and replace in one cycle, ties to the lower mode index
  logic [J_BITS-1:0] rated_cost;
  logic [J_BITS-1:0] best_cost;
  logic [2:0]        best_index;
  logic [2:0]        candidate_index;
  logic              best_clk;

  assign rated_cost      = J_BITS'(candidate_cost) + J_BITS'(candidate_rate);
  assign candidate_index = INDEX[candidate_mode];

  ips_clock_gate u_best_gate (
    .clk       (core_clk),
    .enable    (candidate_open),
    .test_mode (test_mode),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (candidate_mode == 3'd0 || rated_cost < best_cost
        || (rated_cost == best_cost && candidate_index < best_index)) begin
      best_cost  <= rated_cost;
      best_index <= candidate_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Cost word
  // ---------------------------------------------------------------------------

  logic       last_candidate;
  logic       ctu_word;

  assign last_candidate = candidate_valid && (candidate_mode == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_write <= 1'b0;
    end else begin
      cost_write <= last_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (last_candidate) begin
      cost_address <= pass_active ? 6'd4 : 6'(unit_count);
      ctu_word     <= pass_active;
    end
  end

  // At 8 lanes tile costs come at most every other cycle, so the ring still
  // holds the seven unit costs when the word is written. At 16 lanes the next
  // unit's first cost arrives at once, so the costs are kept a cycle longer.
  logic [6:0][SUM_BITS-1:0] word_sum;

  if (LANES == 8) begin : g_word_from_ring
    assign word_sum = unit_sum;
  end else begin : g_word_register
    logic word_open;
    logic word_clk;

    always_ff @(posedge core_clk) begin
      word_open <= !rst_n || (finished_next && tag_mode[SATD_STAGES-1] == 3'd6);
    end

    ips_clock_gate u_word_gate (
      .clk       (core_clk),
      .enable    (word_open),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_sum <= unit_sum;
    end
  end

  always_comb begin
    cost_data = '0;
    for (int index = 0; index < 7; index++) begin
      if (ctu_word) begin
        cost_data[24*index +: 24] = 24'(ctu_sum[POSITION[index]]);
      end else begin
        cost_data[24*index +: 24] = 24'(word_sum[POSITION[index]]);
      end
    end
    cost_data[170:168] = best_index;
    cost_data[195:172] = 24'(best_cost);
  end

  assign busy = (|tag_valid) || finished_valid || pass_active || cost_write;

endmodule
