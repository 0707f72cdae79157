// =============================================================================
// ips_repair.sv   Repair of the chosen units from reconstructed neighbours
// =============================================================================

module ips_repair
  import ips_pkg::*;
#(
  parameter bit FINAL = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // CTU control
  input  logic                  ctu_start,
  input  ips_ctx_t              ctx,
  input  ips_edge_t             picture,
  input  ips_map_t              map,
  output logic                  ctu_done,

  // Original store
  output logic                  orig_read,
  output logic [7:0]            orig_tile,
  input  logic [127:0]          orig_data,
  output logic [8:0]            release_count,

  // Line store
  output logic                  line_request,
  output logic [9:0]            line_address,
  input  logic                  line_grant,
  input  logic [63:0]           line_data,

  // Reconstructed store of ips_recon_in
  input  logic [1:0][6:0]       nb_next,
  input  logic [1:0][1:0]       nb_seq,
  input  logic [1:0]            nb_active,
  input  logic [1:0]            nb_copy,
  output logic [1:0]            edge_read,
  output logic [1:0][5:0]       edge_address,
  input  logic [1:0]            edge_busy,
  input  logic [1:0][127:0]     edge_data,
  input  logic                  fresh_valid,
  input  logic [5:0]            fresh_block,
  input  logic [1:0]            fresh_seq,
  input  logic [127:0]          fresh_record,
  input  logic                  fresh_next_valid,
  input  logic [5:0]            fresh_next_block,
  output logic                  orig_update,
  output logic                  orig_update_parity,
  output logic [7:0]            orig_update_tile,
  output logic [127:0]          orig_update_data,

  // Decisions to ips_decision_out
  output logic                  push,
  output logic [63:0]           word,
  output logic [31:0]           record,
  input  logic                  space
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_SETUP,
    STEP_WAIT,
    STEP_TILES,
    STEP_GAP,
    STEP_DRAIN
  } step_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic             start;
  logic             ctu_active;
  logic             first_pending;
  logic             ctu_seen;
  logic             ctu_finished;
  logic             push_accept;
  logic             take;

  logic             walk_found;
  logic             walk_finished;
  logic [5:0]       walk_block;
  logic [1:0]       walk_size;
  logic [2:0]       walk_winner;

  step_t            step;
  logic [5:0]       unit_block;
  logic [1:0]       unit_size;
  logic [2:0]       unit_winner;
  logic             unit_first;
  logic [1:0]       part;
  logic             last_part;
  logic             unit_started;

  logic [2:0]       block_x8;
  logic [2:0]       block_y8;
  logic [1:0]       block_span;
  logic [3:0]       block_left_count;
  logic [3:0]       block_top_count;
  logic [7:0]       block_first_tile;

  logic [1:0]       span;
  logic [7:0]       first_tile;

  logic [5:0]       tile_next;
  logic [5:0]       last_tile;
  logic [1:0]       lead;
  logic [2:0]       gap;
  logic             ready;
  logic             tile_read;
  logic             prefetch_read;
  logic             prefetch_issued;
  logic             opening_read;
  logic             opening;
  logic             reads_done;
  logic             go_pulse;

  logic [2:0]       read_flight;
  logic [2:0][7:0]  read_flight_tile;
  logic [1:0]       read_flight_prefetch;
  logic [2:0]       read_flight_update;
  logic [2:0]       read_flight_last;

  logic             sum_first;
  logic             sum_last;
  // The three candidate pipelines run in step, so one valid is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][23:0] sum;
  logic             compare;

  logic             result_valid;
  logic [5:0]       result_mode;
  logic [23:0]      result_cost;
  logic             unit_last;

  // ---------------------------------------------------------------------------
  // Context copy
  // ---------------------------------------------------------------------------

  // The context, its picture edge and the map's first unit size are copied
  // at ctu_start, the first block's parameters are formed from the copies in
  // the next cycle, and the CTU starts from those registers a cycle later.
  // The two register stages take up the wires from the CTU control and the
  // compare tree. Only release_count follows ctu_start itself, because the
  // pixel port reads it from the next cycle.
  ips_ctx_t   ctx_copy;
  ips_edge_t  picture_copy;
  logic [1:0] opening_size;
  logic       start_copy;

  always_ff @(posedge clk) begin
    if (ctu_start) begin
      ctx_copy     <= ctx;
      picture_copy <= picture;
      if (!map.split64) begin
        opening_size <= 2'd3;
      end else if (!map.split32[0]) begin
        opening_size <= 2'd2;
      end else if (!map.split16[0]) begin
        opening_size <= 2'd1;
      end else begin
        opening_size <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_copy <= ctu_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_copy;
    end
  end

  // The gather takes the start from a flop of its own, placed beside it. It
  // has no reset, which keeps synthesis from merging it with start, and it
  // clears during the reset because ctu_start does.
  logic gather_opening;

  always_ff @(posedge clk) begin
    gather_opening <= start_copy;
  end

  // The first block of a CTU is block 0, part 0, as large as the map leaves it
  logic [1:0] opening_span;
  logic [3:0] opening_left_count;
  logic [3:0] opening_top_count;
  logic [1:0] first_span;
  logic [3:0] first_left_count;
  logic [3:0] first_top_count;

  ips_repair_block u_first_block (
    .picture       (picture_copy),
    .block         (6'd0),
    .size          (opening_size),
    .part          (2'd0),
    // Block 0 lies at the CTU origin
    /* verilator lint_off PINCONNECTEMPTY */
    .x8            (),
    .y8            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .span          (first_span),
    .left_count    (first_left_count),
    .top_count     (first_top_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .current_mask  (),
    .previous_mask (),
    .line_need     (),
    .first_tile    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk) begin
    if (start_copy) begin
      opening_span       <= first_span;
      opening_left_count <= first_left_count;
      opening_top_count  <= first_top_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk of the compare map
  // ---------------------------------------------------------------------------

  ips_repair_walk u_walk (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .take     (take),
    .map      (map),
    .found    (walk_found),
    .finished (walk_finished),
    .block    (walk_block),
    .size     (walk_size),
    .winner   (walk_winner)
  );

  assign take = ctu_active && walk_found && (step == STEP_IDLE || push_accept);

  // ---------------------------------------------------------------------------
  // Prediction block
  // ---------------------------------------------------------------------------

  // Parameters of the block: the unit's first in the setup cycle after it is
  // taken, or the next 32x32 block of a 64x64 unit during the gap. While the
  // unit drains or none is taken, those of the unit the walk has found. In
  // the start cycle the gather takes the registered first block instead.
  logic       walk_side;
  logic [5:0] block_unit;
  logic [1:0] block_size;

  assign walk_side = step == STEP_IDLE || step == STEP_DRAIN;

  always_comb begin
    if (walk_side) begin
      block_unit = walk_block;
      block_size = walk_size;
    end else begin
      block_unit = unit_block;
      block_size = unit_size;
    end
  end

  ips_repair_block u_block (
    .picture       (picture_copy),
    .block         (block_unit),
    .size          (block_size),
    .part          (walk_side ? 2'd0 : part),
    .x8            (block_x8),
    .y8            (block_y8),
    .span          (block_span),
    .left_count    (block_left_count),
    .top_count     (block_top_count),
    // The gather checks each neighbour block itself
    /* verilator lint_off PINCONNECTEMPTY */
    .current_mask  (),
    .previous_mask (),
    .line_need     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .first_tile    (block_first_tile)
  );

  assign last_part  = unit_size != 2'd3 || part == 2'd3;
  assign last_tile  = (span == 2'd0) ? 6'd3 : (span == 2'd1) ? 6'd15 : 6'd63;

  // ---------------------------------------------------------------------------
  // Readiness
  // ---------------------------------------------------------------------------

  // A 64x64 unit writes original records under its own parity, so it first
  // waits until beats of the previous CTU arrive and the bottom-row copy of
  // the CTU before that one is done. From then on no beat of that CTU can
  // reach the store, and its row 7 is no longer read.
  logic        parity;
  logic [1:0]  previous_seq;
  logic        filled;
  logic        quiet_ok;
  logic        held_ok;

  assign parity       = ctx_copy.seq[0];
  assign previous_seq = ctx_copy.seq - 2'd1;

  assign quiet_ok = unit_size != 2'd3 || part != 2'd0 || !ctu_seen
                 || (nb_active[!parity] && nb_seq[!parity] == previous_seq && !nb_copy[parity]);
  // The first tile of an 8x8 unit is needed three cycles after the unit
  // goes, by when a read issued before it has returned
  assign held_ok  = span != 2'd0 || prefetch_issued;

  assign ready = step == STEP_WAIT && filled && quiet_ok && held_ok;

  // ---------------------------------------------------------------------------
  // Unit and block sequence
  // ---------------------------------------------------------------------------

  // A tile's parameters are formed in the cycle before its window step, and
  // its original is read in the window step. An 8x8 unit reads its first
  // tile ahead, so that the tile enters the window step in the cycle after
  // the references are gathered. Tile 0 of a CTU is read in the cycle after
  // the start, since the first unit always starts there, and only an 8x8
  // unit uses it.
  assign prefetch_read = opening_read || (step == STEP_WAIT && span == 2'd0 && !prefetch_issued);
  assign tile_read     = step == STEP_TILES && lead == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step            <= STEP_IDLE;
      unit_started    <= 1'b0;
      opening_read    <= 1'b0;
      opening         <= 1'b0;
      prefetch_issued <= 1'b0;
      reads_done      <= 1'b0;
      go_pulse        <= 1'b0;
      lead            <= '0;
      tile_next       <= '0;
      gap             <= '0;
      part            <= '0;
    end else begin
      go_pulse     <= ready;
      opening_read <= start;
      if (start) begin
        opening <= 1'b1;
      end else if (take) begin
        opening <= 1'b0;
      end

      if (prefetch_read) begin
        prefetch_issued <= 1'b1;
      end
      if (read_flight[2] && read_flight_last[2]) begin
        reads_done <= 1'b1;
      end

      case (step)
        // The block parameters are loaded in this cycle
        STEP_SETUP: begin
          step <= STEP_WAIT;
        end
        STEP_WAIT: begin
          if (ready) begin
            step         <= STEP_TILES;
            unit_started <= 1'b1;
            if (span == 2'd0) begin
              tile_next <= 6'd1;
              lead      <= 2'd0;
            end else begin
              tile_next <= 6'd0;
              lead      <= (span == 2'd2) ? 2'd2 : 2'd0;
            end
          end
        end
        STEP_TILES: begin
          if (lead != 2'd0) begin
            lead <= lead - 2'd1;
          end else begin
            tile_next <= tile_next + 6'd1;
            if (tile_next == last_tile) begin
              if (last_part) begin
                step <= STEP_DRAIN;
              end else begin
                step <= STEP_GAP;
                gap  <= 3'd5;
                part <= part + 2'd1;
              end
            end
          end
        end
        // The last original record of a 32x32 block is written to the store
        // up to six cycles after its tile read, before the gather of the next
        // block, which starts in the last cycle of the gap, reads it
        STEP_GAP: begin
          gap <= gap - 3'd1;
          if (gap == 3'd1) begin
            step <= STEP_WAIT;
          end
        end
        default: begin
        end
      endcase

      if (compare) begin
        unit_started <= 1'b0;
      end

      if (take) begin
        step            <= STEP_SETUP;
        part            <= 2'd0;
        prefetch_issued <= opening;
        reads_done      <= 1'b0;
      end else if (push_accept) begin
        step <= STEP_IDLE;
      end
    end
  end

  // Unit and block registers
  always_ff @(posedge clk) begin
    if (take) begin
      unit_block  <= walk_block;
      unit_size   <= walk_size;
      unit_winner <= walk_winner;
      unit_first  <= first_pending && !push_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_SETUP || step == STEP_GAP) begin
      span          <= block_span;
      first_tile    <= block_first_tile;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile pipeline tags
  // ---------------------------------------------------------------------------

  // Window step, differences, interpolation, then five SATD stages
  logic       window_valid;
  logic [7:0] window_tile;
  logic       window_first;
  logic       window_last;
  logic       window_held;
  logic [1:0] middle_valid;
  logic [1:0] middle_first;
  logic [1:0] middle_last;
  logic [1:0] middle_held;
  logic       satd_start;
  logic       satd_first;
  logic       satd_last;
  logic       satd_held;
  logic [4:0] first_delay;
  logic [4:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      middle_valid <= '0;
      satd_start   <= 1'b0;
    end else begin
      window_valid <= (ready && span == 2'd0) || tile_read;
      middle_valid <= {middle_valid[0], window_valid};
      satd_start   <= middle_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      window_tile  <= first_tile;
      window_first <= 1'b1;
      window_last  <= 1'b0;
      window_held  <= 1'b1;
    end else begin
      window_tile  <= first_tile | 8'(tile_next);
      window_first <= part == 2'd0 && tile_next == 6'd0;
      window_last  <= tile_next == last_tile && last_part;
      window_held  <= 1'b0;
    end
    middle_first <= {middle_first[0], window_first};
    middle_last  <= {middle_last[0], window_last};
    middle_held  <= {middle_held[0], window_held};
    satd_first   <= middle_first[1];
    satd_last    <= middle_last[1];
    satd_held    <= middle_held[1];
    first_delay  <= {first_delay[3:0], satd_first};
    last_delay   <= {last_delay[3:0], satd_last};
  end

  assign sum_first = first_delay[4];
  assign sum_last  = last_delay[4];

  // ---------------------------------------------------------------------------
  // Original reads
  // ---------------------------------------------------------------------------

  logic tile_fetch;

  assign tile_fetch = window_valid && !window_held;
  assign orig_read  = prefetch_read || tile_fetch;

  always_comb begin
    if (opening_read) begin
      orig_tile = 8'd0;
    end else if (prefetch_read) begin
      orig_tile = first_tile;
    end else begin
      orig_tile = window_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1:0], orig_read};
    end
  end

  always_ff @(posedge clk) begin
    read_flight_tile     <= {read_flight_tile[1:0], orig_tile};
    read_flight_prefetch <= {read_flight_prefetch[0], prefetch_read};
    read_flight_update   <= {read_flight_update[1:0], tile_fetch && unit_size == 2'd3};
    read_flight_last     <= {read_flight_last[1:0], tile_fetch && window_last};
  end

  // Originals of a 64x64 unit become the neighbours of its later blocks
  assign orig_update        = read_flight[2] && read_flight_update[2];
  assign orig_update_parity = parity;
  assign orig_update_tile   = read_flight_tile[2];
  assign orig_update_data   = orig_data;

  logic         held_open;
  logic         held_clk;
  logic [127:0] held;

  always_ff @(posedge clk) begin
    held_open <= !rst_n || (read_flight[1] && read_flight_prefetch[1]);
  end

  ips_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_open),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= orig_data;
  end

  // ---------------------------------------------------------------------------
  // Reference gather
  // ---------------------------------------------------------------------------

  logic [63:0][7:0] reference_top;
  logic [63:0][7:0] reference_left;
  logic [7:0]       reference_corner;
  logic [7:0]       dc;

  // The gather starts on the first unit of a CTU in the start cycle, on the
  // unit the walk has found once the unit before it has formed the window of
  // its last tile, two cycles into the drain, and on each later 32x32 block
  // of a 64x64 unit after the gap
  logic gather_start;
  logic gather_next;
  logic drained;
  logic prepared;

  assign gather_next  = gather_opening
                     || (ctu_active && walk_found && !prepared
                         && (take || (step == STEP_DRAIN && drained)));
  assign gather_start = gather_next || (step == STEP_GAP && gap == 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained  <= 1'b0;
      prepared <= 1'b0;
    end else begin
      drained <= step == STEP_DRAIN;
      if (take) begin
        prepared <= 1'b0;
      end else if (gather_next) begin
        prepared <= 1'b1;
      end
    end
  end

  ips_repair_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .seq              (ctx_copy.seq),
    .ctu_x            (ctx_copy.ctu_x),
    .ctu_above        (picture_copy.above),
    .ctu_corner       (ctx_copy.corner),
    .start            (gather_start),
    .start_whole      (gather_opening ? opening_size == 2'd3 : block_size == 2'd3),
    .start_span       (gather_opening ? opening_span : block_span),
    .start_x8         (gather_opening ? 3'd0 : block_x8),
    .start_y8         (gather_opening ? 3'd0 : block_y8),
    .start_left_count (gather_opening ? opening_left_count : block_left_count),
    .start_top_count  (gather_opening ? opening_top_count : block_top_count),
    .filled           (filled),
    .nb_next          (nb_next),
    .nb_seq           (nb_seq),
    .nb_active        (nb_active),
    .edge_read        (edge_read),
    .edge_address     (edge_address),
    .edge_busy        (edge_busy),
    .edge_data        (edge_data),
    .fresh_valid      (fresh_valid),
    .fresh_block      (fresh_block),
    .fresh_seq        (fresh_seq),
    .fresh_record     (fresh_record),
    .fresh_next_valid (fresh_next_valid),
    .fresh_next_block (fresh_next_block),
    .line_request     (line_request),
    .line_address     (line_address),
    .line_grant       (line_grant),
    .line_data        (line_data),
    .span             (span),
    .dc_start         (go_pulse),
    .top              (reference_top),
    .left             (reference_left),
    .corner           (reference_corner),
    .dc               (dc)
  );

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  logic [127:0]     original;
  logic             busy_next;
  logic [2:0][5:0]  mode;
  logic [2:0][11:0] rate;

  assign original = satd_held ? held : orig_data;

  // The candidates run from the cycle that the unit goes until its compare.
  // ready is too late to reach a gate that sits early in the clock tree, so
  // each gate opens from the block setup on and waits with the unit.
  assign busy_next = unit_started || step == STEP_SETUP || step == STEP_WAIT;

  for (genvar slot = 0; slot < 3; slot++) begin : g_candidate
    ips_repair_candidate #(
      .SLOT (slot)
    ) u_candidate (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .enable_next (busy_next),
      .winner      (unit_winner),
      .span        (span),
      .tile        ((step == STEP_TILES) ? tile_next : 6'd0),
      .top         (reference_top),
      .left        (reference_left),
      .corner      (reference_corner),
      .dc          (dc),
      .satd_start  (satd_start),
      .original    (original),
      .sum_first   (sum_first),
      .rate        (rate[slot]),
      .mode        (mode[slot]),
      .sum_valid   (sum_valid[slot]),
      .sum         (sum[slot])
    );
  end

  ips_repair_rate #(
    .FINAL (FINAL)
  ) u_rate (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctx          (ctx_copy),
    .ctu_start    (start),
    .block        (unit_block),
    .size         (unit_size),
    .candidate    (mode),
    .decided      (push_accept),
    .decided_mode (result_mode),
    .ctu_end      (ctu_finished),
    .rate         (rate)
  );

  // ---------------------------------------------------------------------------
  // Choice
  // ---------------------------------------------------------------------------

  // The sums are compared in the cycle after the last tile was added. Ties
  // go to the earlier candidate in tie order, which puts DC before planar
  // when DC won the compare.
  logic       below_10;
  logic       below_20;
  logic       below_21;
  logic       below_01;
  logic [1:0] choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= sum_valid[0] && sum_last;
    end
  end

  assign below_10 = sum[1] < sum[0];
  assign below_20 = sum[2] < sum[0];
  assign below_21 = sum[2] < sum[1];
  assign below_01 = sum[0] < sum[1];

  always_comb begin
    if (unit_winner == 3'd1) begin
      if (!below_01 && !below_21) begin
        choice = 2'd1;
      end else if (!below_20) begin
        choice = 2'd0;
      end else begin
        choice = 2'd2;
      end
    end else begin
      if (!below_10 && !below_20) begin
        choice = 2'd0;
      end else if (!below_21) begin
        choice = 2'd1;
      end else begin
        choice = 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (compare) begin
      result_valid <= 1'b1;
    end else if (push_accept) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      case (choice)
        2'd0:    result_mode <= mode[0];
        2'd1:    result_mode <= mode[1];
        default: result_mode <= mode[2];
      endcase
      case (choice)
        2'd0:    result_cost <= sum[0];
        2'd1:    result_cost <= sum[1];
        default: result_cost <= sum[2];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // The walk has settled whether another unit follows before a decision
  // leaves, so ctu_last is known.
  logic [9:0] height8;
  logic [6:0] last_row;
  logic       copy;

  assign unit_last   = !walk_found;
  assign push        = result_valid && (walk_found || walk_finished);
  assign push_accept = push && space;

  assign height8  = ctx_copy.height8 == 10'd0 ? 10'd1 : ctx_copy.height8;
  assign last_row = 7'((height8 - 10'd1) >> 3);
  assign copy     = ctx_copy.ctu_y != last_row;

  assign word = {8'd0, result_cost,
                 2'b00, ctx_copy.ctu_y, ctx_copy.ctu_x,
                 ctx_copy.pic_first && unit_first, unit_first,
                 block_row(unit_block), block_column(unit_block),
                 unit_size, result_mode};

  assign record = {11'd0, ctx_copy.pic_tag, ctx_copy.ctu_x, copy, unit_last, ctx_copy.seq,
                   unit_size, block_row(unit_block), block_column(unit_block)};

  // ---------------------------------------------------------------------------
  // CTU
  // ---------------------------------------------------------------------------

  // ctu_done is given in the cycle the last decision is taken, so that the
  // next CTU can start one cycle earlier
  assign ctu_done = push_accept && unit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_active    <= 1'b0;
      first_pending <= 1'b0;
      ctu_seen      <= 1'b0;
      ctu_finished  <= 1'b0;
      release_count <= '0;
    end else begin
      ctu_finished <= ctu_done;

      if (start) begin
        ctu_active    <= 1'b1;
        first_pending <= 1'b1;
      end else if (push_accept && unit_last) begin
        ctu_active    <= 1'b0;
        ctu_seen      <= 1'b1;
      end

      if (ctu_start) begin
        release_count <= '0;
      end else if (push_accept && unit_last) begin
        release_count <= 9'd256;
      end else if (step != STEP_IDLE && reads_done && (walk_found || walk_finished)) begin
        release_count <= walk_found ? {1'b0, walk_block, 2'b00} : 9'd256;
      end

      if (push_accept) begin
        first_pending <= 1'b0;
      end
    end
  end

endmodule
