// =============================================================================
// tb_ips_recon_in.sv   Unit testbench of the reconstructed and decision ports
// =============================================================================

`timescale 1ns/1ps

module tb_ips_recon_in;
  import ips_pkg::*;

  localparam int MAX_UNITS    = 8192;
  localparam int MAX_CTUS     = 512;
  localparam int MAX_PICTURES = 16;
  localparam int WATCHDOG     = 4000;

  // ---------------------------------------------------------------------------
  // Clock, reset and random numbers
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [31:0] random_state;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  // xorshift32, so that a seed gives the same run on every simulator
  function automatic logic [31:0] random32();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         push = 1'b0;
  logic [63:0]  word = '0;
  logic [31:0]  record = '0;
  logic         space;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_ready = 1'b0;
  logic [1:0]   queue_free;
  logic         record_push;
  logic [20:0]  record_data;
  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic         rec_ready;
  logic         orig_update = 1'b0;
  logic         orig_update_parity = 1'b0;
  logic [7:0]   orig_update_tile = '0;
  logic [127:0] orig_update_data = '0;
  logic [1:0][6:0]  nb_next;
  logic [1:0][1:0]  nb_seq;
  logic [1:0]       nb_active;
  logic [1:0]       nb_copy;
  logic [1:0]       read_want = '0;
  logic [1:0][5:0]  read_address = '0;
  logic [1:0]       edge_read;
  logic [1:0]       edge_busy;
  logic [1:0][127:0] edge_data;
  logic             fresh_valid;
  logic [5:0]       fresh_block;
  logic [1:0]       fresh_seq;
  logic [127:0]     fresh_record;
  logic             fresh_next_valid;
  logic [5:0]       fresh_next_block;
  logic         copy_request;
  logic [9:0]   copy_address;
  logic [63:0]  copy_data;
  logic         copy_grant;
  logic         grant_enable = 1'b0;
  logic         line_done;
  logic [1:0]   line_done_tag;

  // Line store stand-in: grants combinationally, at random
  assign copy_grant = copy_request & grant_enable;

  // Gather stand-in: reads only a macro that no write takes
  assign edge_read = read_want & ~edge_busy;

  ips_decision_out u_decision_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .word        (word),
    .record      (record),
    .space       (space),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .queue_free  (queue_free),
    .record_push (record_push),
    .record_data (record_data)
  );

  ips_recon_in u_recon_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_ready          (rec_ready),
    .record_push        (record_push),
    .record_data        (record_data),
    .queue_free         (queue_free),
    .orig_update        (orig_update),
    .orig_update_parity (orig_update_parity),
    .orig_update_tile   (orig_update_tile),
    .orig_update_data   (orig_update_data),
    .nb_next            (nb_next),
    .nb_seq             (nb_seq),
    .nb_active          (nb_active),
    .nb_copy            (nb_copy),
    .edge_read          (edge_read),
    .edge_address       (read_address),
    .edge_busy          (edge_busy),
    .edge_data          (edge_data),
    .fresh_valid        (fresh_valid),
    .fresh_block        (fresh_block),
    .fresh_seq          (fresh_seq),
    .fresh_record       (fresh_record),
    .fresh_next_valid   (fresh_next_valid),
    .fresh_next_block   (fresh_next_block),
    .copy_request       (copy_request),
    .copy_address       (copy_address),
    .copy_data          (copy_data),
    .copy_grant         (copy_grant),
    .line_done          (line_done),
    .line_done_tag      (line_done_tag)
  );

  // ---------------------------------------------------------------------------
  // Decision stream
  // ---------------------------------------------------------------------------

  logic [20:0] unit_record [MAX_UNITS];
  logic [63:0] unit_word   [MAX_UNITS];
  int          unit_ctu    [MAX_UNITS];
  bit          unit_orig   [MAX_UNITS];
  int          unit_count = 0;

  int          ctu_picture    [MAX_CTUS];
  int          ctu_last_unit  [MAX_CTUS];
  int          ctu_count = 0;
  int          picture_first  [MAX_PICTURES];
  int          picture_count = 0;

  function automatic int unit_beats(input int unit);
    return 4 << (2 * int'(unit_record[unit][7:6]));
  endfunction

  function automatic logic [7:0] unit_tile(input int unit, input int beat);
    return {block_index(unit_record[unit][2:0], unit_record[unit][5:3]), 2'b00} + 8'(beat);
  endfunction

  // Quadtree of one CTU: crossing nodes split, outside nodes dropped, inside
  // nodes kept by style (0 detailed, 1 flat, 2 mixed)
  task automatic add_ctu(input int picture, input int width, input int height,
                         input int cx, input int cy, input int last_row, input int style);
    bit covered [64];
    int first;
    first = unit_count;
    foreach (covered[block]) covered[block] = 1'b0;
    for (int block = 0; block < 64; block++) begin
      int level;
      if (covered[block]) continue;
      level = (block == 0) ? 3 : (block % 16 == 0) ? 2 : (block % 4 == 0) ? 1 : 0;
      forever begin
        int span;
        int x;
        int y;
        bit in_picture;
        bit keep;
        span = 1 << level;
        x = 64 * cx + 8 * int'(block_column(6'(block)));
        y = 64 * cy + 8 * int'(block_row(6'(block)));
        if (x >= width || y >= height) begin
          for (int b = block; b < block + span * span; b++) covered[b] = 1'b1;
          break;
        end
        in_picture = x + 8 * span <= width && y + 8 * span <= height;
        keep = level == 0 || (style == 1) || (style == 2 && chance(40));
        if (in_picture && keep) begin
          logic [20:0] value;
          value = '0;
          value[2:0]   = block_column(6'(block));
          value[5:3]   = block_row(6'(block));
          value[7:6]   = 2'(level);
          value[9:8]   = 2'(ctu_count);
          value[11]    = cy != last_row;
          value[18:12] = 7'(cx);
          value[20:19] = 2'(picture);
          unit_record[unit_count] = value;
          unit_word[unit_count]   = {random32(), 2'b00, 7'(cy), 7'(cx), 1'b0, 1'b0,
                                     value[5:3], value[2:0], value[7:6], 6'(random_below(35))};
          unit_ctu[unit_count]    = ctu_count;
          unit_orig[unit_count]   = level == 3;
          unit_count++;
          for (int b = block; b < block + span * span; b++) covered[b] = 1'b1;
          break;
        end
        level--;
      end
    end
    unit_record[unit_count - 1][10] = 1'b1;
    unit_word[first][14] = 1'b1;
    ctu_picture[ctu_count]   = picture;
    ctu_last_unit[ctu_count] = unit_count - 1;
    ctu_count++;
  endtask

  task automatic add_picture(input int width, input int height);
    int columns;
    int rows;
    columns = (width + 63) / 64;
    rows    = (height + 63) / 64;
    picture_first[picture_count] = unit_count;
    for (int cy = 0; cy < rows; cy++) begin
      for (int cx = 0; cx < columns; cx++) begin
        add_ctu(picture_count, width, height, cx, cy, rows - 1, random_below(3));
      end
    end
    unit_word[picture_first[picture_count]][15] = 1'b1;
    picture_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  // Edge records by parity and block: bottom row in bits 63:0, right column
  // in bits 127:64
  logic [127:0] ref_record [2][64];
  bit           ref_known  [2][64];
  logic [1:0][6:0]  ref_next;
  logic [1:0][1:0]  ref_seq;
  logic [1:0]       ref_active;

  // Rows and columns of tiles 1 and 2 of the block being received
  logic [31:0]  staged_column;
  logic [31:0]  staged_row;

  // Original record assembled from tiles 1, 2 and 3, written in the cycle
  // after tile 3 unless a beat takes the store
  logic [31:0]  orig_parts [4];
  bit           orig_pending = 1'b0;
  int           orig_parity;
  int           orig_block;

  // Beat accepted one cycle earlier, written at the next edge
  bit           late_valid;
  logic [7:0]   late_tile;
  logic [1:0]   late_seq;
  logic [127:0] late_data;

  // Reads of the gather stand-in, two cycles long
  bit           read_pipe_valid [2][2];
  logic [127:0] read_pipe_data  [2][2];
  bit           read_pipe_known [2][2];
  int           read_pipe_block [2][2];

  function automatic logic [31:0] right_of(input logic [127:0] tile);
    return {tile[127:120], tile[95:88], tile[63:56], tile[31:24]};
  endfunction

  function automatic int macro_of(input int block);
    return (block ^ (block >> 1)) & 1;
  endfunction

  function automatic logic [5:0] address_of(input int parity, input int block);
    return 6'((parity << 5) | (block >> 1));
  endfunction

  task automatic write_record(input int parity, input int block, input logic [127:0] value);
    ref_record[parity][block] = value;
    ref_known[parity][block]  = 1'b1;
    store_dirty = 1'b1;
    settle      = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboards
  // ---------------------------------------------------------------------------

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  int progress_cycle = 0;

  // Repair stand-in
  int  next_unit = 0;
  int  push_gap = 0;
  int  orig_left = -1;
  int  orig_tile = -1;
  bit  orig_open = 1'b0;
  int  epoch_ctu = 0;
  bit  ctu_complete [MAX_CTUS];
  int  dec_expected [$];
  logic [63:0] held_dec_data;

  // Transform stand-in
  int  transform_queue [$];
  int  transform_beat = 0;
  int  ready_mode = 0;
  int  beat_mode = 0;
  int  grant_mode = 0;
  int  read_mode = 0;
  int  max_outstanding = 0;

  // Completions awaiting line_done
  int           done_queue [$];
  int           done_parity [MAX_CTUS];
  logic [63:0]  done_words [MAX_CTUS][8];
  bit           done_known [MAX_CTUS][8];
  bit           done_seen  [MAX_CTUS][8];
  int           done_cycle [MAX_CTUS];
  int           done_ahead [MAX_CTUS];
  int           capture_ctu = -1;

  // Copy request waiting for its grant
  bit           copy_held = 1'b0;
  logic [9:0]   held_address;
  logic [63:0]  held_data;

  // Reset schedule
  int  reset_unit = -1;
  int  reset_cycles = 4;
  bit  in_reset_previous = 1'b1;
  int  reset_age = 0;
  int  resets_done = 0;

  int  beats_accepted = 0;
  int  copies_checked = 0;
  int  line_dones = 0;
  int  store_checks = 0;
  int  reads_checked = 0;
  int  fresh_checked = 0;
  int  quiet = 0;
  bit  store_dirty = 1'b0;
  int  settle = 0;
  int  hold_cycles = 0;

  // Coverage of the rare paths
  int  full_cycles = 0;
  int  space_cycles = 0;
  int  copy_hold_cycles = 0;
  int  order_hold_cycles = 0;
  int  orig_updates = 0;
  int  orig_deferred = 0;
  int  copy_blocked = 0;

  task automatic clear_world();
    dec_expected.delete();
    transform_queue.delete();
    transform_beat = 0;
    done_queue.delete();
    capture_ctu = -1;
    late_valid = 1'b0;
    orig_pending = 1'b0;
    orig_left = -1;
    orig_tile = -1;
    orig_open = 1'b0;
    ref_active = '0;
    ref_next = '0;
    foreach (ref_known[parity, block]) ref_known[parity][block] = 1'b0;
    foreach (read_pipe_valid[macro, stage]) read_pipe_valid[macro][stage] = 1'b0;
    copy_held = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Checks of one cycle
  // ---------------------------------------------------------------------------

  task automatic check_blocks();
    logic [1:0] copy_expected;
    checks++;
    for (int parity = 0; parity < 2; parity++) begin
      if (nb_next[parity] !== ref_next[parity]) begin
        fail($sformatf("nb_next[%0d] %0d, expected %0d", parity, nb_next[parity], ref_next[parity]));
      end
      if (ref_active[parity] && nb_seq[parity] !== ref_seq[parity]) begin
        fail($sformatf("nb_seq[%0d] %0d, expected %0d", parity, nb_seq[parity], ref_seq[parity]));
      end
    end
    if (nb_active !== ref_active) begin
      fail($sformatf("nb_active %b, expected %b", nb_active, ref_active));
    end

    // A copy is pending from the cycle after the last beat up to its last grant
    copy_expected = '0;
    if (done_queue.size() != 0 && done_cycle[done_queue[0]] < cycle && line_done !== 1'b1
        && unit_record[ctu_last_unit[done_queue[0]]][11]) begin
      copy_expected[done_parity[done_queue[0]]] = 1'b1;
    end
    if (nb_copy !== copy_expected) begin
      fail($sformatf("nb_copy %b, expected %b", nb_copy, copy_expected));
    end
  endtask

  // Reads that return in this cycle, then reads issued in it, which see
  // every write of the cycles before
  task automatic check_reads();
    for (int macro = 0; macro < 2; macro++) begin
      if (read_pipe_valid[macro][1] && read_pipe_known[macro][1]) begin
        reads_checked++;
        if (edge_data[macro] !== read_pipe_data[macro][1]) begin
          fail($sformatf("read of block %0d from macro %0d returned %h, expected %h",
                         read_pipe_block[macro][1], macro, edge_data[macro], read_pipe_data[macro][1]));
        end
      end
      read_pipe_valid[macro][1] = read_pipe_valid[macro][0];
      read_pipe_data[macro][1]  = read_pipe_data[macro][0];
      read_pipe_known[macro][1] = read_pipe_known[macro][0];
      read_pipe_block[macro][1] = read_pipe_block[macro][0];
      read_pipe_valid[macro][0] = edge_read[macro];
      if (edge_read[macro]) begin
        int parity;
        int block;
        parity = int'(read_address[macro][5]);
        block  = (int'(read_address[macro][4:0]) << 1) | (macro ^ int'(read_address[macro][0]));
        read_pipe_block[macro][0] = block;
        read_pipe_known[macro][0] = ref_known[parity][block];
        read_pipe_data[macro][0]  = ref_record[parity][block];
      end
    end
  endtask

  // Writes of this cycle: the beat in the input flop, then a pending original
  task automatic apply_writes();
    logic [1:0] busy_expected;
    bit         beat_write;
    busy_expected = '0;
    beat_write    = late_valid && late_tile[1:0] == 2'b11;

    if (late_valid) begin
      int parity;
      parity = int'(late_seq[0]);
      if (!ref_active[parity] || ref_seq[parity] != late_seq) begin
        ref_next[parity] = '0;
      end
      ref_active[parity] = 1'b1;
      ref_seq[parity]    = late_seq;
      case (late_tile[1:0])
        2'b01:   staged_column = right_of(late_data);
        2'b10:   staged_row    = late_data[127:96];
        default: ;
      endcase
      if (beat_write) begin
        logic [127:0] value;
        int           block;
        block = int'(late_tile[7:2]);
        value = {right_of(late_data), staged_column, late_data[127:96], staged_row};
        ref_next[parity] = 7'(block + 1);
        busy_expected[macro_of(block)] = 1'b1;
        fresh_checked++;
        if (fresh_valid !== 1'b1 || fresh_block !== 6'(block) || fresh_seq !== late_seq
            || fresh_record !== value) begin
          fail($sformatf("fresh record %b block %0d seq %0d %h, expected block %0d seq %0d %h",
                         fresh_valid, fresh_block, fresh_seq, fresh_record, block, late_seq, value));
        end
        write_record(parity, block, value);
      end
      late_valid = 1'b0;
    end
    if (!beat_write && fresh_valid !== 1'b0) begin
      fail("fresh record without a completed block");
    end

    if (orig_pending) begin
      if (beat_write) begin
        orig_deferred++;
      end else begin
        busy_expected[macro_of(orig_block)] = 1'b1;
        write_record(orig_parity, orig_block,
                     {orig_parts[3], orig_parts[2], orig_parts[1], orig_parts[0]});
        orig_pending = 1'b0;
      end
    end

    if (edge_busy !== busy_expected) begin
      fail($sformatf("edge_busy %b, expected %b", edge_busy, busy_expected));
    end
  endtask

  // Originals of the inner blocks of a 64x64 unit
  task automatic take_original();
    int block;
    block = int'(orig_update_tile[7:2]);
    if (block_column(6'(block)) != 3'd3 && block_row(6'(block)) != 3'd3) return;
    case (orig_update_tile[1:0])
      2'b01: orig_parts[2] = right_of(orig_update_data);
      2'b10: orig_parts[0] = orig_update_data[127:96];
      2'b11: begin
        orig_parts[3] = right_of(orig_update_data);
        orig_parts[1] = orig_update_data[127:96];
        orig_pending  = 1'b1;
        orig_parity   = int'(orig_update_parity);
        orig_block    = block;
      end
      default: ;
    endcase
  endtask

  task automatic check_store();
    store_checks++;
    for (int parity = 0; parity < 2; parity++) begin
      for (int block = 0; block < 64; block++) begin
        logic [255:0] value;
        logic [5:0]   address;
        if (!ref_known[parity][block]) continue;
        address = address_of(parity, block);
        if (macro_of(block) == 1) begin
          value = u_recon_in.u_ram_1.u_macro.memory[address];
        end else begin
          value = u_recon_in.u_ram_0.u_macro.memory[address];
        end
        if (value !== {128'd0, ref_record[parity][block]}) begin
          fail($sformatf("store record of parity %0d block %0d holds %h, expected %h",
                         parity, block, value, ref_record[parity][block]));
        end
      end
    end
  endtask

  task automatic note_completion(input int ctu);
    done_parity[ctu] = int'(unit_record[ctu_last_unit[ctu]][8]);
    done_cycle[ctu]  = cycle;
    done_ahead[ctu]  = done_queue.size();
    done_queue.push_back(ctu);
    ctu_complete[ctu] = 1'b1;
    capture_ctu = ctu;
  endtask

  // Bottom rows of block row 7, once the last beat has been written
  task automatic capture_rows(input int ctu);
    for (int i = 0; i < 8; i++) begin
      int block;
      block = int'(block_index(3'(i), 3'd7));
      done_words[ctu][i] = ref_record[done_parity[ctu]][block][63:0];
      done_known[ctu][i] = ref_known[done_parity[ctu]][block];
      done_seen[ctu][i]  = 1'b0;
    end
  endtask

  task automatic check_copy_write();
    int ctu;
    int unit;
    int index;
    if (done_queue.size() == 0) begin
      fail("copy write with no completed CTU");
      return;
    end
    ctu = done_queue[0];
    unit = ctu_last_unit[ctu];
    if (!unit_record[unit][11]) fail("copy write for a CTU of the last row");
    if (copy_address[9:3] != unit_record[unit][18:12]) begin
      fail($sformatf("copy address %0d outside CTU column %0d", copy_address, unit_record[unit][18:12]));
      return;
    end
    index = int'(copy_address[2:0]);
    if (done_seen[ctu][index]) fail($sformatf("copy word %0d written twice", copy_address));
    done_seen[ctu][index] = 1'b1;
    if (done_known[ctu][index] && copy_data !== done_words[ctu][index]) begin
      fail($sformatf("copy word %0d is %h, expected %h", copy_address, copy_data, done_words[ctu][index]));
    end
    copies_checked++;
  endtask

  task automatic check_line_done();
    int ctu;
    int unit;
    if (done_queue.size() == 0) begin
      fail("line_done with no completed CTU");
      return;
    end
    ctu = done_queue.pop_front();
    unit = ctu_last_unit[ctu];
    if (line_done_tag !== unit_record[unit][20:19]) begin
      fail($sformatf("line_done_tag %0d, expected %0d", line_done_tag, unit_record[unit][20:19]));
    end
    for (int i = 0; i < 8; i++) begin
      if (done_seen[ctu][i] != unit_record[unit][11]) begin
        fail($sformatf("line_done of CTU %0d with copy word %0d %s", ctu, i,
                       done_seen[ctu][i] ? "written" : "missing"));
      end
    end
    if (!unit_record[unit][11] && done_ahead[ctu] == 0 && cycle - done_cycle[ctu] > 4) begin
      fail($sformatf("line_done without copy %0d cycles after the last beat", cycle - done_cycle[ctu]));
    end
    line_dones++;
  endtask

  // ---------------------------------------------------------------------------
  // One cycle of the world
  // ---------------------------------------------------------------------------

  // Each edge first judges the cycle that just ended, then drives the next
  always @(posedge clk) begin
    bit in_reset;
    bit pushed;
    bit transferred;
    bit taken;
    bit next_reset;
    int outstanding;

    cycle++;
    in_reset    = !rst_n;
    pushed      = push && space;
    transferred = dec_valid && dec_ready;
    taken       = rec_valid && rec_ready;
    reset_age   = in_reset ? reset_age + 1 : 0;

    // Ports in reset, which drop at the edge that starts it, and just after
    if (in_reset && reset_age > 1) begin
      if (rec_ready !== 1'b0) fail("rec_ready asserted in reset");
      if (dec_valid !== 1'b0) fail("dec_valid asserted in reset");
    end
    if (!in_reset && in_reset_previous && rec_ready !== 1'b0) begin
      fail("rec_ready asserted in the first cycle after reset");
    end

    if (in_reset) begin
      // The first reset cycle may still write a record, which is then not known
      clear_world();
      quiet = 0;
    end else begin
      check_blocks();
      check_reads();
      apply_writes();
      if (capture_ctu >= 0 && done_cycle[capture_ctu] < cycle) begin
        capture_rows(capture_ctu);
        capture_ctu = -1;
      end

      // Decision port handshake
      if (hold_cycles > 0 && (dec_valid !== 1'b1 || dec_data !== held_dec_data)) begin
        fail("decision withdrawn or changed before its transfer");
      end
      if (transferred) begin
        if (dec_expected.size() == 0) begin
          fail("decision transferred that was never pushed");
        end else begin
          int unit;
          unit = dec_expected.pop_front();
          if (dec_data !== unit_word[unit]) begin
            fail($sformatf("dec_data %h, expected %h", dec_data, unit_word[unit]));
          end
          transform_queue.push_back(unit);
        end
        progress_cycle = cycle;
      end
      if (pushed) begin
        dec_expected.push_back(next_unit);
        next_unit++;
        push_gap = random_below(4);
        progress_cycle = cycle;
      end

      // Internal guards, counted to show that the stimulus reaches them
      if (queue_free == 2'd0) full_cycles++;
      if (!space) space_cycles++;
      if (u_recon_in.hold_copy && u_recon_in.awaiting) copy_hold_cycles++;
      if (u_recon_in.hold_order && u_recon_in.awaiting) order_hold_cycles++;
      if (u_recon_in.done_pending && u_recon_in.copy_step == 0 && !u_recon_in.copy_read) copy_blocked++;
      if (orig_update) begin
        orig_updates++;
        take_original();
      end

      // rec_ready only while beats are owed
      outstanding = transform_queue.size();
      if (outstanding > max_outstanding) max_outstanding = outstanding;
      if (outstanding > 8) fail($sformatf("%0d decisions outstanding", outstanding));
      if (rec_ready === 1'b1 && outstanding == 0) fail("rec_ready asserted with no decision outstanding");

      // Beat placement and completions
      if (taken) begin
        int unit;
        logic [7:0] tile;
        unit = transform_queue[0];
        tile = unit_tile(unit, transform_beat);
        if (fresh_next_valid !== (tile[1:0] == 2'b11)
            || (tile[1:0] == 2'b11 && fresh_next_block !== tile[7:2])) begin
          fail($sformatf("next fresh record %b block %0d, expected tile %0d", fresh_next_valid,
                         fresh_next_block, tile));
        end
        late_valid = 1'b1;
        late_tile  = tile;
        late_seq   = unit_record[unit][9:8];
        late_data  = rec_data;
        beats_accepted++;
        transform_beat++;
        if (transform_beat == unit_beats(unit)) begin
          void'(transform_queue.pop_front());
          transform_beat = 0;
          if (unit_record[unit][10]) begin
            note_completion(unit_ctu[unit]);
          end
        end
        progress_cycle = cycle;
        quiet = 0;
      end else begin
        if (fresh_next_valid !== 1'b0) fail("next fresh record without a beat");
        quiet++;
      end

      // Store contents once every write has landed in the macro, two cycles
      // after it was issued
      settle++;
      if (settle == 3 && store_dirty) begin
        check_store();
        store_dirty = 1'b0;
      end

      // Copy port
      if (copy_held && (copy_request !== 1'b1 || copy_address !== held_address || copy_data !== held_data)) begin
        fail("copy request changed before its grant");
      end
      if (copy_request === 1'b1 && copy_grant) begin
        check_copy_write();
        copy_held = 1'b0;
        progress_cycle = cycle;
      end else if (copy_request === 1'b1) begin
        copy_held    = 1'b1;
        held_address = copy_address;
        held_data    = copy_data;
      end
      if (line_done === 1'b1) begin
        check_line_done();
        progress_cycle = cycle;
      end
    end

    in_reset_previous = in_reset;
    hold_cycles = (dec_valid === 1'b1 && !transferred && !in_reset) ? hold_cycles + 1 : 0;
    held_dec_data = dec_data;

    // -------------------------------------------------------------------------
    // Drive the next cycle
    // -------------------------------------------------------------------------

    // Reset in mid-traffic, then restart at the next picture
    if (reset_cycles > 0) begin
      reset_cycles--;
    end else if (next_unit == reset_unit) begin
      reset_unit   = -1;
      reset_cycles = 2 + random_below(4);
      resets_done++;
      next_unit = picture_first[ctu_picture[unit_ctu[next_unit]] + 1];
      epoch_ctu = unit_ctu[next_unit];
    end
    next_reset = reset_cycles > 0;
    rst_n <= !next_reset;
    if (next_reset) begin
      push_gap = 0;
    end

    // Modes of the stand-ins change every few hundred cycles
    if (cycle % 256 == 0) begin
      ready_mode = random_below(4);
      beat_mode  = random_below(4);
      grant_mode = random_below(4);
      read_mode  = random_below(3);
    end

    // Transform stand-in: decisions
    case (ready_mode)
      0:       dec_ready <= chance(90);
      1:       dec_ready <= chance(40);
      2:       dec_ready <= chance(5);
      default: dec_ready <= 1'b1;
    endcase

    // Transform stand-in: beats, held until taken
    if (next_reset || in_reset) begin
      // Probe: a beat offered in the first cycle after reset is never taken
      rec_valid <= !next_reset;
      rec_data  <= {random32(), random32(), random32(), random32()};
    end else if (!(rec_valid && !taken) || transform_queue.size() == 0) begin
      bit offer;
      case (beat_mode)
        0:       offer = 1'b1;
        1:       offer = chance(60);
        2:       offer = chance(10);
        default: offer = chance(90);
      endcase
      rec_valid <= offer && transform_queue.size() > 0;
      rec_data  <= {random32(), random32(), random32(), random32()};
    end

    // Line store stand-in
    // Mode 2 starves the copy, so that a CTU of the same parity reaches row 63
    // first
    case (grant_mode)
      0:       grant_enable <= chance(80);
      1:       grant_enable <= chance(20);
      2:       grant_enable <= chance(2);
      default: grant_enable <= 1'b1;
    endcase

    // Gather stand-in: reads of any record, at times on every cycle, so that
    // the copy waits for a free macro
    for (int macro = 0; macro < 2; macro++) begin
      int parity;
      int block;
      parity = random_below(2);
      block  = random_below(64);
      if (macro_of(block) != macro) block = block ^ 1;
      read_want[macro]    <= !next_reset && chance(read_mode == 0 ? 0 : read_mode == 1 ? 30 : 95);
      read_address[macro] <= address_of(parity, block);
    end

    // Repair stand-in: originals of a 64x64 unit, block by block in z-order,
    // then its push
    orig_update <= 1'b0;
    if (next_reset) begin
      push <= 1'b0;
    end else if (push && !pushed) begin
      push <= 1'b1;
    end else if (next_unit < unit_count) begin
      int ctu;
      ctu = unit_ctu[next_unit];
      push <= 1'b0;
      if (unit_orig[next_unit] && orig_left < 0) begin
        orig_left = 8 + random_below(40);
        orig_tile = -1;
        orig_open = 1'b0;
      end
      // The records of this parity belong to CTU n-2 until its last beat has
      // been written and its bottom row copied
      if (unit_orig[next_unit] && !orig_open && !nb_copy[unit_record[next_unit][8]]
          && (ctu - 2 < epoch_ctu || (ctu_complete[ctu - 2] && cycle > done_cycle[ctu - 2] + 1))) begin
        orig_open = 1'b1;
      end
      if (unit_orig[next_unit] && orig_left > 0 && orig_open) begin
        // Mostly blocks of column 3 or row 3, whose records are kept
        if (orig_tile < 0 && chance(60)) begin
          int line;
          line = random_below(8);
          orig_tile = 4 * int'(chance(50) ? block_index(3'd3, 3'(line)) : block_index(3'(line), 3'd3));
          if (chance(10)) orig_tile = 4 * random_below(64);
        end
        if (orig_tile >= 0) begin
          orig_update        <= 1'b1;
          orig_update_parity <= unit_record[next_unit][8];
          orig_update_tile   <= 8'(orig_tile);
          orig_update_data   <= {random32(), random32(), random32(), random32()};
          orig_tile++;
          if (orig_tile % 4 == 0) begin
            orig_tile = -1;
            orig_left--;
          end
        end
      end else if (push_gap > 0) begin
        push_gap--;
      end else begin
        push      <= 1'b1;
        word      <= unit_word[next_unit];
        record    <= {11'd0, unit_record[next_unit]};
        orig_left = -1;
      end
    end else begin
      push <= 1'b0;
    end

    // Watchdog
    if (cycle - progress_cycle > WATCHDOG) begin
      fail("no progress");
      finish_run();
    end
    if (next_unit >= unit_count && dec_expected.size() == 0 && transform_queue.size() == 0
        && done_queue.size() == 0 && !push && reset_cycles == 0 && quiet > 4) begin
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Start and end
  // ---------------------------------------------------------------------------

  int seed = 1;

  task automatic finish_run();
    check_store();
    if (resets_done == 0) fail("the reset in mid-traffic never happened");
    if (max_outstanding < 8) fail($sformatf("the queue never filled (%0d decisions outstanding at most)", max_outstanding));
    if (orig_deferred == 0) fail("no original record waited for a beat");
    if (copy_blocked == 0) fail("no copy read waited for a free macro");
    $display("ips_recon_in seed %0d: queue full %0d cycles, space 0 %0d cycles, copy hold %0d cycles, order hold %0d cycles, copy read held %0d cycles",
             seed, full_cycles, space_cycles, copy_hold_cycles, order_hold_cycles, copy_blocked);
    $display("ips_recon_in seed %0d: %0d original tiles, %0d original records deferred, %0d fresh records, %0d reads checked",
             seed, orig_updates, orig_deferred, fresh_checked, reads_checked);
    $display("ips_recon_in seed %0d: %0d units, %0d CTUs, %0d beats, %0d copy words, %0d line_done, %0d store checks, %0d cycle checks, %0d errors",
             seed, unit_count, ctu_count, beats_accepted, copies_checked, line_dones, store_checks, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ 32'(seed * 7919);
    void'(random32());

    foreach (ctu_complete[ctu]) ctu_complete[ctu] = 1'b0;
    clear_world();

    // Edges, a narrow column, single rows and full CTUs
    add_picture(200, 136);
    add_picture(8, 72);
    add_picture(24, 200);
    add_picture(128, 128);
    add_picture(72, 64);
    add_picture(136, 136);
    add_picture(64, 192);
    add_picture(40, 256);
    add_picture(16, 192);

    // Reset somewhere in the fourth picture
    reset_unit = picture_first[3] + 1 + random_below(picture_first[4] - picture_first[3] - 1);
  end

endmodule
