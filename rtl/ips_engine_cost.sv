// =============================================================================
// ips_engine_cost.sv   Unit cost sums, best candidate and cost word
// =============================================================================

module ips_engine_cost #(
  parameter int LOG2_SIZE   = 3,
  parameter int SATD_STAGES = 5
) (
  input  logic         clk,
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

  localparam int UNIT_BITS   = 2 * (6 - LOG2_SIZE);
  localparam bit WHOLE_CTU   = (LOG2_SIZE == 5);

  // ---------------------------------------------------------------------------
  // Tags alongside the SATD pipeline
  // ---------------------------------------------------------------------------

  logic [SATD_STAGES-1:0] tag_valid;
  logic [2:0]             tag_mode  [SATD_STAGES];
  logic                   tag_first [SATD_STAGES];
  logic                   tag_last  [SATD_STAGES];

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

  // Tile costs arrive in mode order 0..6 for every tile, so the seven sums
  // rotate through a ring and the sum of the arriving mode is always last
  logic [23:0] unit_sum [7];
  logic [23:0] unit_sum_next;
  logic        finished_valid;
  logic [2:0]  finished_mode;

  assign unit_sum_next = (tag_first[SATD_STAGES-1] ? 24'd0 : unit_sum[6]) + 24'(satd);

  logic sum_clk;

  ips_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (satd_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    unit_sum[0] <= unit_sum_next;
    for (int mode = 1; mode < 7; mode++) begin
      unit_sum[mode] <= unit_sum[mode-1];
    end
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
  logic [23:0]          replay_cost;
  logic                 candidate_valid;
  logic [23:0]          candidate_cost;
  logic [2:0]           candidate_mode;
  logic [UNIT_BITS-1:0] unit_count;
  logic                 unit_done;

  assign candidate_valid = finished_valid || pass_active;
  assign candidate_cost  = pass_active ? replay_cost : unit_sum[0];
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
  function automatic logic [11:0] mode_rate(input logic [2:0] mode);
    case (mode)
      3'd0:    return rate_planar;
      3'd1:    return rate_dc;
      default: return rate_angular;
    endcase
  endfunction

  logic        pass_start;
  logic [11:0] candidate_rate;

  assign pass_start = WHOLE_CTU && unit_done && (unit_count == '1);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      candidate_rate <= rate_planar;
    end else if (pass_active) begin
      candidate_rate <= mode_rate(pass_mode + 3'd1);
    end else begin
      candidate_rate <= mode_rate(tag_mode[SATD_STAGES-1]);
    end
  end

  // 64x64 sums: the 32x32 engine adds the four unit costs mode by mode, then
  // replays the seven sums through the candidate path after the last unit
  if (WHOLE_CTU) begin : g_whole_ctu
    logic [23:0] ctu_sum [7];

    assign replay_cost = ctu_sum[6];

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

    logic ctu_sum_clk;

    ips_clock_gate u_ctu_sum_gate (
      .clk       (clk),
      .enable    (finished_valid || pass_active || !rst_n),
      .test_mode (test_mode),
      .gated_clk (ctu_sum_clk)
    );

    always_ff @(posedge ctu_sum_clk) begin
      if (pass_active) begin
        ctu_sum[0] <= ctu_sum[6];
      end else begin
        ctu_sum[0] <= ((unit_count == '0) ? 24'd0 : ctu_sum[6]) + unit_sum[0];
      end
      for (int mode = 1; mode < 7; mode++) begin
        ctu_sum[mode] <= ctu_sum[mode-1];
      end
    end
  end else begin : g_units_only
    assign pass_active = 1'b0;
    assign pass_mode   = 3'd0;
    assign replay_cost = 24'd0;
  end

  // ---------------------------------------------------------------------------
  // Best candidate and cost word
  // ---------------------------------------------------------------------------

  logic [23:0]  rated_cost;
  logic [167:0] mode_costs;
  logic [2:0]   best_index;
  logic [23:0]  best_cost;

  assign rated_cost = candidate_cost + 24'(candidate_rate);

  logic word_clk;

  ips_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (candidate_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    mode_costs <= {candidate_cost, mode_costs[167:24]};
  end

  // Compare and replace in one cycle, ties to the lower index
  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      if (candidate_mode == 3'd0 || rated_cost < best_cost) begin
        best_cost  <= rated_cost;
        best_index <= candidate_mode;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_write <= 1'b0;
    end else begin
      cost_write <= candidate_valid && (candidate_mode == 3'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      cost_address <= pass_active ? 6'd4 : 6'(unit_count);
    end
  end

  assign cost_data = {60'd0, best_cost, 1'b0, best_index, mode_costs};

  assign busy = (|tag_valid) || finished_valid || pass_active || cost_write;

endmodule
