// =============================================================================
// ips_repair_gather.sv   Reference samples of a prediction block
// =============================================================================

module ips_repair_gather
  import ips_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // CTU
  input  logic [1:0]            seq,
  input  logic [6:0]            ctu_x,
  input  logic                  ctu_above,
  input  logic [7:0]            ctu_corner,

  // Prediction block, taken at start
  input  logic                  start,
  input  logic                  start_whole,
  input  logic [1:0]            start_span,
  input  logic [2:0]            start_x8,
  input  logic [2:0]            start_y8,
  input  logic [3:0]            start_left_count,
  input  logic [3:0]            start_top_count,
  output logic                  filled,

  // Received blocks
  input  logic [1:0][6:0]       nb_next,
  input  logic [1:0][1:0]       nb_seq,
  input  logic [1:0]            nb_active,

  // Edge records of the reconstructed store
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

  // Above row from the line store
  output logic                  line_request,
  output logic [9:0]            line_address,
  input  logic                  line_grant,
  input  logic [63:0]           line_data,

  // DC of the block being repaired
  input  logic [1:0]            span,
  input  logic                  dc_start,
  output logic [63:0][7:0]      top,
  output logic [63:0][7:0]      left,
  output logic [7:0]            corner,
  output logic [7:0]            dc
);

  // Slots 0 to 7 are the top groups of 8 samples, 8 to 15 the left groups
  // and 16 the corner. Each slot loads from one of two lanes, lane 0 for the
  // even groups and lane 1 for the odd groups and the corner. The blocks of
  // one lane all lie in the same macro. Once every slot is held, one more
  // cycle fills the missing groups that the block uses through both lanes.
  localparam int SLOTS  = 17;
  localparam int CORNER = 16;

  logic [SLOTS-1:0]  need;
  logic              fill_need;
  logic [SLOTS-1:0]  from_line;
  logic [SLOTS-1:0]  done;
  logic [SLOTS-1:0]  held;
  logic [SLOTS-1:0]  flight;
  logic [SLOTS-1:0]  land;
  logic [SLOTS-1:0]  issued;
  logic [SLOTS-1:0]  dropped;
  logic              enable;
  logic              active;
  logic              first;
  logic              whole;
  logic [2:0]        x8;
  logic [2:0]        y8;
  logic [3:0]        left_count;
  logic [3:0]        top_count;
  logic [2:0]        column_left;
  logic [2:0]        row_above;
  logic [7:0]        top_columns;
  logic [7:0]        left_rows;
  logic              swap;
  logic [511:0]      top_bits;
  logic [511:0]      left_bits;
  logic [1:0][127:0] lane;
  logic [7:0]        top_value;
  logic [7:0]        left_value;
  logic [7:0]        corner_value;

  assign top  = top_bits;
  assign left = left_bits;

  // Lane 0 reads macro swap, lane 1 the other one
  assign swap = !(x8[0] ^ y8[0]);

  // Word address of a slot's block: the parity, then the z-order index
  // without its bit 0, which the macro gives
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] address_of(input logic [4:0] slot, input logic [2:0] column8,
                                            input logic [2:0] row8, input logic [2:0] beside,
                                            input logic [2:0] above, input logic parity);
    logic [2:0] column;
    logic [2:0] row;
    logic       previous;
    column   = (slot[4] | slot[3]) ? beside : column8 + slot[2:0];
    row      = slot[4] ? above : slot[3] ? row8 + slot[2:0] : above;
    previous = (slot[4] | slot[3]) && column8 == 3'd0;
    return {parity ^ previous, row[2], column[2], row[1], column[1], row[0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Slots of the block
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      whole      <= start_whole;
      x8         <= start_x8;
      y8         <= start_y8;
      left_count <= start_left_count;
      top_count  <= start_top_count;
    end
  end

  // Columns of the top groups and rows of the left groups, for the fresh
  // record
  always_ff @(posedge clk) begin
    if (start) begin
      column_left <= start_x8 - 3'd1;
      row_above   <= start_y8 - 3'd1;
      for (int index = 0; index < 8; index++) begin
        top_columns[index] <= 3'(index) >= start_x8 && 4'(3'(index) - start_x8) < start_top_count;
        left_rows[index]   <= 3'(index) >= start_y8 && 4'(3'(index) - start_y8) < start_left_count;
      end
    end
  end

  // Slots are read from the cycle after start until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      first  <= 1'b0;
    end else begin
      enable <= enable || start;
      first  <= start;
    end
  end

  assign active = enable && !start;

  // The slots that the block needs are decoded at start, so that the fill
  // and readiness checks start from flops
  always_ff @(posedge clk) begin
    if (start) begin
      for (int group = 0; group < 8; group++) begin
        need[group]   <= 4'(group) < start_top_count;
        need[8+group] <= 4'(group) < start_left_count;
      end
      need[CORNER] <= start_top_count != 4'd0 && start_left_count != 4'd0
                   && (start_x8 != 3'd0 || start_y8 != 3'd0);
      fill_need    <= start_top_count < (4'd2 << start_span) || start_left_count < (4'd2 << start_span);
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      from_line[group]   = y8 == 3'd0;
      from_line[8+group] = 1'b0;
    end
    from_line[CORNER] = y8 == 3'd0;
  end

  // Blocks received, which come in z-order. Inside a 64x64 unit the edges
  // are originals, written before the gather starts.
  logic       current_ok;
  logic       previous_ok;
  logic [6:0] current_next;
  logic [6:0] previous_next;

  assign current_ok    = nb_active[seq[0]] && nb_seq[seq[0]] == seq;
  assign previous_ok   = nb_active[!seq[0]] && nb_seq[!seq[0]] == seq - 2'd1;
  assign current_next  = current_ok ? nb_next[seq[0]] : 7'd0;
  assign previous_next = previous_ok ? nb_next[!seq[0]] : 7'd0;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      done[group] = whole || 7'(block_index(x8 + 3'(group), row_above)) < current_next;
      if (x8 == 3'd0) begin
        done[8+group] = 7'(block_index(3'd7, y8 + 3'(group))) < previous_next;
      end else begin
        done[8+group] = whole || 7'(block_index(column_left, y8 + 3'(group))) < current_next;
      end
    end
    if (x8 == 3'd0) begin
      done[CORNER] = 7'(block_index(3'd7, row_above)) < previous_next;
    end else begin
      done[CORNER] = whole || 7'(block_index(column_left, row_above)) < current_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Store reads
  // ---------------------------------------------------------------------------

  // Each lane reads one slot a cycle, unless its macro takes a write or a
  // line word lands on the lane when the read would. The slot is picked a
  // cycle ahead, which keeps the lookup out of the path to the macros.
  localparam logic [39:0] LANE0_ORDER = {5'd14, 5'd6, 5'd12, 5'd4, 5'd10, 5'd2, 5'd8, 5'd0};
  localparam logic [44:0] LANE1_ORDER = {5'd15, 5'd7, 5'd13, 5'd5, 5'd11, 5'd3, 5'd9, 5'd1, 5'd16};

  logic [SLOTS-1:0]     candidate;
  logic [SLOTS-1:0]     issuing;
  logic [1:0]           store_issue;
  logic [1:0]           store_want;
  logic [1:0][4:0]      store_slot;
  logic [1:0][5:0]      lane_address;
  logic [1:0]           pick_want;
  logic [1:0][4:0]      pick_slot;
  logic [1:0][5:0]      pick_address;
  logic [1:0][1:0]      store_valid;
  logic [1:0][1:0][4:0] store_stage;
  logic [2:0]           line_valid;
  logic [2:0][4:0]      line_stage;

  always_comb begin
    issuing = '0;
    for (int index = 0; index < 2; index++) begin
      store_issue[index] = active && store_want[index] && !edge_busy[1'(index) ^ swap]
                         && !(line_valid[0] && (line_stage[0][4] | line_stage[0][0]) == 1'(index));
      if (store_issue[index]) begin
        issuing[store_slot[index]] = 1'b1;
      end
    end
  end

  assign candidate = need & ~from_line & done & ~held & ~flight & ~issuing;

  // The first candidate of each lane in its order is picked one-hot, and
  // its slot and address are ORed together from the picks
  always_comb begin
    logic [8:0] taken;
    for (int index = 0; index < 2; index++) begin
      pick_want[index]    = 1'b0;
      pick_slot[index]    = '0;
      pick_address[index] = '0;
      taken               = '0;
      for (int rank = 0; rank < 9; rank++) begin
        logic [4:0] slot;
        slot = (index == 0) ? ((rank < 8) ? LANE0_ORDER[5*rank +: 5] : LANE0_ORDER[4:0])
                            : LANE1_ORDER[5*rank +: 5];
        taken[rank]      = candidate[slot] && !pick_want[index] && (index == 1 || rank < 8);
        pick_want[index] = pick_want[index] || taken[rank];
        if (taken[rank]) begin
          pick_slot[index]    = pick_slot[index] | slot;
          pick_address[index] = pick_address[index] | address_of(slot, x8, y8, column_left, row_above, seq[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      store_want <= '0;
    end else begin
      store_want <= pick_want & {2{active}};
    end
  end

  always_ff @(posedge clk) begin
    store_slot   <= pick_slot;
    lane_address <= pick_address;
  end

  assign edge_read[0]    = swap ? store_issue[1] : store_issue[0];
  assign edge_read[1]    = swap ? store_issue[0] : store_issue[1];
  assign edge_address[0] = swap ? lane_address[1] : lane_address[0];
  assign edge_address[1] = swap ? lane_address[0] : lane_address[1];

  // Read data leaves the macro two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid[0] <= '0;
      store_valid[1] <= '0;
    end else begin
      store_valid[0] <= store_issue;
      store_valid[1] <= store_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    store_stage[0] <= store_slot;
    store_stage[1] <= store_stage[0];
  end

  // ---------------------------------------------------------------------------
  // Line reads
  // ---------------------------------------------------------------------------

  // At y = 0 the corner and the top groups are words x8-1 to x8+T-1 of the
  // line store. They are asked for in that order from the start cycle on,
  // which saves a cycle on the first unit of a CTU, and arrive three cycles
  // after the grant.
  logic       line_opening;
  logic [3:0] line_words;
  logic [3:0] line_left;
  logic [4:0] line_slot;
  logic [4:0] line_next_slot;
  logic [9:0] line_next;

  assign line_opening = start && start_y8 == 3'd0 && ctu_above;
  assign line_request = line_opening || (active && line_left != 4'd0);
  assign line_words   = start_top_count + 4'(start_x8 != 3'd0);

  always_comb begin
    if (start) begin
      line_slot    = (start_x8 != 3'd0) ? 5'(CORNER) : 5'd0;
      line_address = {ctu_x, (start_x8 != 3'd0) ? start_x8 - 3'd1 : 3'd0};
    end else begin
      line_slot    = line_next_slot;
      line_address = line_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_left <= '0;
    end else if (line_request && line_grant) begin
      line_left <= (start ? line_words : line_left) - 4'd1;
    end else if (start) begin
      line_left <= line_opening ? line_words : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start || (line_request && line_grant)) begin
      line_next      <= line_address + 10'(line_request && line_grant);
      line_next_slot <= (line_request && line_grant) ? ((line_slot == 5'(CORNER)) ? 5'd0 : line_slot + 5'd1)
                                                     : line_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[1:0], line_request && line_grant};
    end
  end

  always_ff @(posedge clk) begin
    line_stage <= {line_stage[1:0], line_slot};
  end

  // ---------------------------------------------------------------------------
  // Fresh record
  // ---------------------------------------------------------------------------

  // The record of a block completed in this cycle is taken as it is written,
  // which saves the read for the newest neighbour. A block completes only
  // once, so the slot it fills is never held yet.
  logic [2:0] fresh_column;
  logic [2:0] fresh_row;
  logic       fresh_current;
  logic       fresh_beside;
  logic       fresh_above;
  logic       fresh_left;
  logic       fresh_hit;
  logic [4:0] fresh_slot;

  assign fresh_column  = block_column(fresh_block);
  assign fresh_row     = block_row(fresh_block);
  assign fresh_current = fresh_valid && fresh_seq == seq;
  assign fresh_beside  = (x8 == 3'd0) ? fresh_valid && fresh_seq == seq - 2'd1 : fresh_current;
  assign fresh_above   = y8 != 3'd0 && fresh_row == row_above;
  assign fresh_left    = fresh_beside && fresh_column == column_left;

  always_comb begin
    if (fresh_left && fresh_above) begin
      fresh_hit  = need[CORNER];
      fresh_slot = 5'(CORNER);
    end else if (fresh_left) begin
      fresh_hit  = left_rows[fresh_row];
      fresh_slot = {2'b01, fresh_row - y8};
    end else begin
      fresh_hit  = fresh_current && fresh_above && top_columns[fresh_column];
      fresh_slot = {2'b00, fresh_column - x8};
    end
    fresh_hit = fresh_hit && active;
  end

  // ---------------------------------------------------------------------------
  // Landing
  // ---------------------------------------------------------------------------

  // A line word takes its lane first, then a fresh record, then a store
  // read. A read that loses is dropped and asked for again, and a block
  // whose fresh record loses is read from the store.
  logic [1:0] fresh_here;
  logic [1:0] line_here;
  logic [1:0] store_here;

  always_comb begin
    land    = '0;
    dropped = '0;
    for (int index = 0; index < 2; index++) begin
      fresh_here[index] = fresh_hit && (fresh_slot[4] | fresh_slot[0]) == 1'(index);
      line_here[index]  = line_valid[2] && (line_stage[2][4] | line_stage[2][0]) == 1'(index)
                       && flight[line_stage[2]];
      store_here[index] = store_valid[1][index] && flight[store_stage[1][index]];
      if (line_here[index]) begin
        land[line_stage[2]] = 1'b1;
        if (store_here[index]) begin
          dropped[store_stage[1][index]] = 1'b1;
        end
      end else if (fresh_here[index]) begin
        land[fresh_slot] = 1'b1;
        if (store_here[index]) begin
          dropped[store_stage[1][index]] = 1'b1;
        end
      end else if (store_here[index]) begin
        land[store_stage[1][index]] = 1'b1;
      end
    end
  end

  always_comb begin
    issued = issuing;
    if (line_request && line_grant) begin
      issued[line_slot] = 1'b1;
    end
  end

  // Fill and readiness. A line word landing in this cycle counts already,
  // since nothing can take its lane.
  logic             all_held;
  logic             fill;
  logic             fill_done;
  logic [SLOTS-1:0] line_land;

  assign all_held  = &(~need | held);
  assign fill      = active && fill_need && all_held && !fill_done;

  always_comb begin
    line_land = '0;
    if (line_here[0] || line_here[1]) begin
      line_land[line_stage[2]] = 1'b1;
    end
  end

  assign filled = fill_need ? all_held && (fill_done || fill) : &(~need | held | line_land);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= '0;
      flight    <= '0;
      fill_done <= 1'b0;
    end else if (start) begin
      held      <= '0;
      flight    <= (line_opening && line_grant) ? SLOTS'(1) << line_slot : '0;
      fill_done <= 1'b0;
    end else begin
      held      <= held | land;
      flight    <= (flight | issued) & ~land & ~dropped;
      fill_done <= fill_done || fill;
    end
  end

  // Lanes, each an AND-OR of one-hot picks
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic pick_fresh;
      logic pick_line;
      logic pick_store;
      logic pick_0;
      logic pick_1;
      pick_line  = !fill && line_here[index];
      pick_fresh = !fill && !line_here[index] && fresh_here[index];
      pick_store = !fill && !line_here[index] && !fresh_here[index];
      pick_0     = pick_store && (1'(index) ^ swap) == 1'b0;
      pick_1     = pick_store && (1'(index) ^ swap) == 1'b1;
      lane[index] = ({128{pick_0}} & edge_data[0])
                  | ({128{pick_1}} & edge_data[1])
                  | ({128{pick_fresh}} & fresh_record)
                  | {64'd0, {64{pick_line}} & line_data}
                  | ({128{fill}} & {{8{left_value}}, {8{top_value}}});
    end
  end

  // ---------------------------------------------------------------------------
  // Substitution
  // ---------------------------------------------------------------------------

  // A missing group repeats the last sample before it. With no group on one
  // side, the side takes the first sample of the other, or 128 when both
  // are missing.
  logic       has_top;
  logic       has_left;
  logic [2:0] top_last;
  logic [2:0] left_last;

  assign has_top   = top_count != 4'd0;
  assign has_left  = left_count != 4'd0;
  assign top_last  = 3'(top_count - 4'd1);
  assign left_last = 3'(left_count - 4'd1);

  always_comb begin
    if (has_top) begin
      top_value = top_bits[64*top_last+56 +: 8];
    end else if (has_left) begin
      top_value = left_bits[7:0];
    end else begin
      top_value = 8'd128;
    end

    if (has_left) begin
      left_value = left_bits[64*left_last+56 +: 8];
    end else if (has_top) begin
      left_value = top_bits[7:0];
    end else begin
      left_value = 8'd128;
    end

    if (has_left) begin
      corner_value = left_bits[7:0];
    end else if (has_top) begin
      corner_value = top_bits[7:0];
    end else begin
      corner_value = 8'd128;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference registers
  // ---------------------------------------------------------------------------

  // A landing group is known only in its own cycle, too late for a gate
  // that sits early in the clock tree. Every group gate therefore opens in
  // the cycle after the start and stays open until its group lands or is
  // filled. An open group takes whatever its lane carries, which no one reads
  // before the group lands. The earliest landing, a fresh record in the cycle
  // after the start, already overwrites any group at that edge.
  logic [15:0] open;

  // A fresh record can still land on a group after it is held, for example
  // the reconstruction of a 64x64 unit on the original edges of its last
  // 32x32 block. Its slot is decoded a cycle ahead from the beat that the
  // port takes, so the gate opens on that edge too. The decode leaves out
  // the CTU, which can only add edges.
  logic [2:0]  soon_column;
  logic [2:0]  soon_row;
  logic        soon_above;
  logic        soon_left;
  logic [15:0] soon;

  assign soon_column = block_column(fresh_next_block);
  assign soon_row    = block_row(fresh_next_block);
  assign soon_above  = y8 != 3'd0 && soon_row == row_above;
  assign soon_left   = soon_column == column_left;

  always_comb begin
    soon = '0;
    if (soon_above && top_columns[soon_column]) begin
      soon[{1'b0, 3'(soon_column - x8)}] = 1'b1;
    end
    if (soon_left && !soon_above && left_rows[soon_row]) begin
      soon[{1'b1, 3'(soon_row - y8)}] = 1'b1;
    end
    soon = soon & {16{fresh_next_valid}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      open <= '1;
    end else begin
      open <= (open & ~land[15:0] & ~{16{fill}}) | soon;
    end
  end

  // The groups hold the complement of their samples, so that the outputs
  // come straight from the QN pins of the ASAP7 flops
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic        top_clk;
    logic        left_clk;
    logic [63:0] top_group;
    logic [63:0] left_group;

    ips_clock_gate u_top_gate (
      .clk       (clk),
      .enable    (open[group]),
      .test_mode (test_mode),
      .gated_clk (top_clk)
    );

    ips_clock_gate u_left_gate (
      .clk       (clk),
      .enable    (open[8+group]),
      .test_mode (test_mode),
      .gated_clk (left_clk)
    );

    always_ff @(posedge top_clk) begin
      top_group <= ~lane[group%2][63:0];
    end

    always_ff @(posedge left_clk) begin
      left_group <= ~lane[group%2][127:64];
    end

    assign top_bits[64*group +: 64]  = ~top_group;
    assign left_bits[64*group +: 64] = ~left_group;
  end

  // The corner of the first block of a CTU comes from the corner register.
  // A fresh record can land on the corner after it is held, so the corner
  // holds its value by itself and its gate stays open while the gather runs.
  logic corner_fixed;
  logic corner_open;
  logic corner_clk;

  assign corner_fixed = has_top && has_left && !need[CORNER];

  always_ff @(posedge clk) begin
    corner_open <= !rst_n || start || enable;
  end

  ips_clock_gate u_corner_gate (
    .clk       (clk),
    .enable    (corner_open),
    .test_mode (test_mode),
    .gated_clk (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    if (land[CORNER]) begin
      corner <= lane[1][63:56];
    end else if (first && corner_fixed) begin
      corner <= ctu_corner;
    end else if (fill && !(has_top && has_left)) begin
      corner <= corner_value;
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
