// =============================================================================
// tb_ips_repair.sv   Unit testbench of the repair
// =============================================================================

`timescale 1ns/1ps

module tb_ips_repair
  import ips_pkg::*;
#(
  parameter bit FINAL = 0
);

  localparam int MAX_CTUS      = 64;
  localparam int MAX_DECISIONS = 2048;
  localparam int BOUND         = 24;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctu_start = 1'b0;
  ips_ctx_t              ctx;
  ips_edge_t             picture;
  ips_map_t              map;
  logic                  ctu_done;
  logic                  orig_read;
  logic [7:0]            orig_tile;
  logic [127:0]          orig_data;
  logic [8:0]            release_count;
  logic                  line_request;
  logic [9:0]            line_address;
  logic                  line_grant;
  logic [63:0]           line_data;
  logic [1:0][6:0]       nb_next;
  logic [1:0][1:0]       nb_seq;
  logic [1:0]            nb_active;
  logic [1:0]            nb_copy;
  logic [1:0]            edge_read;
  logic [1:0][5:0]       edge_address;
  logic [1:0]            edge_busy;
  logic [1:0][127:0]     edge_data;
  logic                  fresh_valid;
  logic [5:0]            fresh_block;
  logic [1:0]            fresh_seq;
  logic [127:0]          fresh_record;
  logic                  fresh_next_valid;
  logic [5:0]            fresh_next_block;
  logic                  orig_update;
  logic                  orig_update_parity;
  logic [7:0]            orig_update_tile;
  logic [127:0]          orig_update_data;
  logic                  push;
  logic [63:0]           word;
  logic [31:0]           record;
  logic                  space;

  ips_repair #(
    .FINAL (FINAL)
  ) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .ctu_start          (ctu_start),
    .ctx                (ctx),
    .picture            (picture),
    .map                (map),
    .ctu_done           (ctu_done),
    .orig_read          (orig_read),
    .orig_tile          (orig_tile),
    .orig_data          (orig_data),
    .release_count      (release_count),
    .line_request       (line_request),
    .line_address       (line_address),
    .line_grant         (line_grant),
    .line_data          (line_data),
    .nb_next            (nb_next),
    .nb_seq             (nb_seq),
    .nb_active          (nb_active),
    .nb_copy            (nb_copy),
    .edge_read          (edge_read),
    .edge_address       (edge_address),
    .edge_busy          (edge_busy),
    .edge_data          (edge_data),
    .fresh_valid        (fresh_valid),
    .fresh_block        (fresh_block),
    .fresh_seq          (fresh_seq),
    .fresh_record       (fresh_record),
    .fresh_next_valid   (fresh_next_valid),
    .fresh_next_block   (fresh_next_block),
    .orig_update        (orig_update),
    .orig_update_parity (orig_update_parity),
    .orig_update_tile   (orig_update_tile),
    .orig_update_data   (orig_update_data),
    .push               (push),
    .word               (word),
    .record             (record),
    .space              (space)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors and options
  // ---------------------------------------------------------------------------

  logic [66:0]  ctx_memory      [MAX_CTUS];
  logic [339:0] map_memory      [MAX_CTUS];
  logic [127:0] orig_memory     [MAX_CTUS*256];
  logic [3:0]   noise_memory    [MAX_CTUS];
  logic [63:0]  line_memory     [MAX_CTUS*12];
  logic [183:0] expected_memory [MAX_DECISIONS];

  int ctus;
  int decisions;
  int reset_ctu;
  int reset_delay;
  int resume_ctu;
  int latency;
  int dec_stall;
  int rec_stall;
  int line_stall;
  int start_gap;
  int seed;

  initial begin
    string folder;
    if (!$value$plusargs("case=%s", folder)) folder = ".";
    if (!$value$plusargs("ctus=%d", ctus)) ctus = 0;
    if (!$value$plusargs("decisions=%d", decisions)) decisions = 0;
    if (!$value$plusargs("latency=%d", latency)) latency = 40;
    if (!$value$plusargs("reset_ctu=%d", reset_ctu)) reset_ctu = -1;
    if (!$value$plusargs("reset_delay=%d", reset_delay)) reset_delay = 0;
    if (!$value$plusargs("resume_ctu=%d", resume_ctu)) resume_ctu = 0;
    if (!$value$plusargs("dec_stall=%d", dec_stall)) dec_stall = 0;
    if (!$value$plusargs("rec_stall=%d", rec_stall)) rec_stall = 0;
    if (!$value$plusargs("line_stall=%d", line_stall)) line_stall = 0;
    if (!$value$plusargs("start_gap=%d", start_gap)) start_gap = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh({folder, "/ctx.hex"}, ctx_memory);
    $readmemh({folder, "/map.hex"}, map_memory);
    $readmemh({folder, "/orig.hex"}, orig_memory);
    $readmemh({folder, "/noise.hex"}, noise_memory);
    $readmemh({folder, "/line.hex"}, line_memory);
    $readmemh({folder, "/expected.hex"}, expected_memory);
    void'($urandom(seed));
  end

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count and errors
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("UNIT FAIL (too many errors)");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // CTU control
  // ---------------------------------------------------------------------------

  logic [127:0] orig_buffer [2][256];
  int           ctu_index = -1;
  int           released = 0;
  logic         armed = 1'b0;

  // ctu_start follows ctu_done by start_gap cycles after the first possible,
  // as from a control that registers ctu_done
  logic done_seen = 1'b0;
  int   start_cycle [MAX_CTUS];

  always @(posedge clk) begin
    done_seen <= ctu_done;
    if (ctu_start) begin
      start_cycle[ctu_index] = cycle;
    end
  end

  // A core reset in the middle of a CTU drops everything in flight; the
  // bench then goes on with the first CTU of the next picture.
  int   resume_decision = 0;
  int   generation = 0;
  logic mid_reset = 1'b0;

  // Picture edge as the CTU control hands it over: 8-sample steps from the
  // CTU origin, held at 15
  function automatic ips_edge_t picture_edge(input ips_ctx_t snapshot);
    ips_edge_t result;
    int        columns;
    int        rows;
    columns         = ((snapshot.width8 == 0) ? 1 : int'(snapshot.width8)) - 8 * int'(snapshot.ctu_x);
    rows            = ((snapshot.height8 == 0) ? 1 : int'(snapshot.height8)) - 8 * int'(snapshot.ctu_y);
    result.left     = snapshot.ctu_x != 0;
    result.above    = snapshot.ctu_y != 0;
    result.columns8 = 4'((columns < 0) ? 0 : (columns > 15) ? 15 : columns);
    result.rows8    = 4'((rows < 0) ? 0 : (rows > 15) ? 15 : rows);
    return result;
  endfunction

  initial begin
    ctx     = '0;
    picture = '0;
    map     = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int index = 0; index < ctus; index++) begin
      logic [1:0] buffer_seq;
      buffer_seq = ctx_memory[index][9:8];
      for (int tile = 0; tile < 256; tile++) begin
        orig_buffer[buffer_seq[0]][tile] = orig_memory[256*index+tile];
      end
      // The CTU is driven just after the edge, as from a register, so that
      // no flop or clock gate of the repair sees it before that edge
      repeat (start_gap) @(posedge clk);
      #0.1;
      ctx       <= ips_ctx_t'(ctx_memory[index]);
      picture   <= picture_edge(ips_ctx_t'(ctx_memory[index]));
      map       <= ips_map_t'(map_memory[index]);
      ctu_index <= index;
      ctu_start <= 1'b1;
      @(posedge clk);
      #0.1;
      ctu_start <= 1'b0;
      if (index == reset_ctu) begin
        repeat (reset_delay) @(posedge clk);
        mid_reset = 1'b1;
        rst_n    <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        index = resume_ctu - 1;
        continue;
      end
      do @(posedge clk); while (!done_seen);
    end
  end

  initial begin
    @(posedge clk);
    for (int number = decisions - 1; number >= 0; number--) begin
      logic [183:0] expected;
      expected = expected_memory[number];
      if (int'(expected[103:96]) >= resume_ctu) resume_decision = number;
    end
  end

  // Released tiles are overwritten at once, as the pixel port may do. All
  // tiles are free in the cycle after ctu_done.
  logic finished = 1'b0;

  always @(posedge clk) begin
    finished <= ctu_done;
    if (finished && release_count != 9'd256) begin
      fail("release_count is not 256 after ctu_done");
    end
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (ctu_start) begin
      released <= 0;
      armed    <= 1'b1;
    end else if (ctu_done) begin
      armed <= 1'b0;
    end else if (armed) begin
      if (int'(release_count) < released) begin
        fail($sformatf("release_count fell from %0d to %0d", released, release_count));
      end
      for (int tile = released; tile < int'(release_count) && tile < 256; tile++) begin
        orig_buffer[ctx.seq[0]][tile] <= {4{$urandom}};
      end
      released <= int'(release_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Original store
  // ---------------------------------------------------------------------------

  logic [2:0]      read_pipe;
  logic [2:0][7:0] read_pipe_tile;

  always @(posedge clk) begin
    read_pipe      <= {read_pipe[1:0], orig_read};
    read_pipe_tile <= {read_pipe_tile[1:0], orig_tile};
    if (orig_read && int'(orig_tile) < released) begin
      fail($sformatf("read of released tile %0d", orig_tile));
    end
  end

  always_comb begin
    if (read_pipe[2]) begin
      orig_data = orig_buffer[ctx.seq[0]][read_pipe_tile[2]];
    end else begin
      orig_data = {4{32'hdeadbeef}};
    end
  end

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------

  logic            line_busy;
  logic [2:0]      line_pipe;
  logic [2:0][9:0] line_pipe_address;

  always @(posedge clk) begin
    line_busy         <= chance(line_stall);
    line_pipe         <= {line_pipe[1:0], line_request && line_grant};
    line_pipe_address <= {line_pipe_address[1:0], line_address};
    if (line_request && (int'(line_address) < 8*int'(ctx.ctu_x) || int'(line_address) > 8*int'(ctx.ctu_x) + 11)) begin
      fail($sformatf("line read at %0d", line_address));
    end
  end

  assign line_grant = line_request && !line_busy;

  always_comb begin
    if (line_pipe[2]) begin
      line_data = line_memory[12*ctu_index + int'(line_pipe_address[2]) - 8*int'(ctx.ctu_x)];
    end else begin
      line_data = 64'hbad0bad0bad0bad0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision port with a two-entry buffer
  // ---------------------------------------------------------------------------

  logic [95:0] decision_queue [$];
  int          queue_count = 0;
  int          decision_number = 0;
  int          push_number = 0;
  logic        dec_valid;
  logic        dec_ready;
  logic        head_new = 1'b1;
  int          accept_cycle [MAX_DECISIONS];
  int          valid_cycle [MAX_DECISIONS];

  // The count changes at the clock edge only, so space is stable for the DUT
  assign space     = queue_count < 2;
  assign dec_valid = queue_count > 0;

  always @(posedge clk) begin
    dec_ready <= !chance(dec_stall);
  end

  // Transform queue: decision numbers in acceptance order
  int transform_queue [$];

  always @(posedge clk) begin
    int count_next;
    count_next = queue_count;
    if (!rst_n && mid_reset) begin
      decision_queue.delete();
      transform_queue.delete();
      queue_count     <= 0;
      head_new         = 1'b1;
      decision_number  = resume_decision;
      push_number      = resume_decision;
      generation++;
    end else begin
    if (dec_valid && head_new) begin
      valid_cycle[decision_number] = cycle;
      head_new = 1'b0;
    end
    if (dec_valid && dec_ready) begin
      logic [95:0]  entry;
      logic [183:0] expected;
      entry    = decision_queue.pop_front();
      expected = expected_memory[decision_number];
      if (decision_number >= decisions) begin
        fail("more decisions than expected");
      end else if (entry != expected[95:0]) begin
        fail($sformatf("decision %0d: word %016x record %08x, expected %016x %08x",
                       decision_number, entry[63:0], entry[95:64], expected[63:0], expected[95:64]));
      end
      accept_cycle[decision_number] = cycle;
      transform_queue.push_back(decision_number);
      decision_number++;
      head_new   = 1'b1;
      count_next = count_next - 1;
    end
    if (push && space) begin
      decision_queue.push_back({record, word});
      push_number++;
      count_next = count_next + 1;
    end
    queue_count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Transform block and reconstructed beats
  // ---------------------------------------------------------------------------

  logic         rec_valid = 1'b0;
  logic [127:0] rec_data;
  logic [7:0]   rec_tile;
  logic [1:0]   rec_seq;
  int           rec_number;
  int           block_cycle [MAX_CTUS][64];
  int           delay_least = 1 << 30;
  int           delay_most = 0;

  // Offset of the reconstructed samples from the originals, by position
  function automatic logic [7:0] noise(input int column, input int row, input int bits);
    logic [31:0] value;
    value = 32'(column) * 32'h9e3779b1 + 32'(row) * 32'h85ebca77 + 32'(bits) * 32'hc2b2ae3d;
    return 8'((value >> 13) & ((32'd1 << bits) - 32'd1));
  endfunction

  // The transform stand-in on top of that offset
  function automatic logic [127:0] reconstruct(input int number, input int tile);
    logic [183:0] expected;
    logic [127:0] value;
    int           index;
    int           column;
    int           row;
    int           mode;
    expected = expected_memory[number];
    index    = int'(expected[103:96]);
    mode     = int'(expected[5:0]);
    value    = orig_memory[256*index+tile];
    column   = 64*int'(expected[22:16]) + 4*int'(tile_column(8'(tile)));
    row      = 64*int'(expected[29:23]) + 4*int'(tile_row(8'(tile)));
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        value[8*(4*j+i) +: 8] ^= noise(column + i, row + j, int'(noise_memory[index]))
                               ^ 8'((column + i + 2*(row + j) + mode) % 8);
      end
    end
    return value;
  endfunction

  initial begin
    int free_cycle;
    free_cycle = 0;
    forever begin
      int           number;
      int           beats;
      int           first;
      int           current;
      logic [183:0] expected;
      while (transform_queue.size() == 0) @(posedge clk);
      current  = generation;
      number   = transform_queue.pop_front();
      expected = expected_memory[number];
      beats    = 4 << (2*int'(expected[7:6]));
      first    = block_index(expected[10:8], expected[13:11]) * 4;
      while (cycle <= accept_cycle[number] + latency - beats || cycle < free_cycle) @(posedge clk);
      for (int beat = 0; beat < beats && current == generation; beat++) begin
        while (chance(rec_stall)) @(posedge clk);
        rec_valid  <= rst_n;
        rec_tile   <= 8'(first + beat);
        rec_seq    <= expected[73:72];
        rec_number <= number;
        rec_data   <= reconstruct(number, first + beat);
        @(posedge clk);
        rec_valid <= 1'b0;
      end
      free_cycle = cycle;
    end
  end

  // Reconstructed store as ips_recon_in keeps it: input flop, then the
  // edge record of each block, written on its fourth beat
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data;
  logic [7:0]   beat_tile;
  logic [1:0]   beat_seq;

  // Beats are timed here, in the clock edge that takes them
  always @(posedge clk) begin
    beat_valid <= rec_valid;
    beat_data  <= rec_data;
    beat_tile  <= rec_tile;
    beat_seq   <= rec_seq;
    if (rec_valid) begin
      logic [183:0] expected;
      int           beats;
      expected = expected_memory[rec_number];
      beats    = 4 << (2*int'(expected[7:6]));
      if (rec_tile[1:0] == 2'b11) begin
        block_cycle[int'(expected[103:96])][rec_tile[7:2]] = cycle;
      end
      if (int'(rec_tile) == block_index(expected[10:8], expected[13:11]) * 4 + beats - 1) begin
        if (cycle - accept_cycle[rec_number] < delay_least) delay_least = cycle - accept_cycle[rec_number];
        if (cycle - accept_cycle[rec_number] > delay_most) delay_most = cycle - accept_cycle[rec_number];
      end
    end
  end

  // Records by macro and address. A record is offered to the gather in the
  // cycle it is written, and a read sees the writes of the cycles before it.
  // An original record waits one cycle for a beat's.
  logic [127:0]      store [2][64];
  logic [31:0]       stage_column;
  logic [31:0]       stage_row;
  logic [31:0]       orig_parts [4];
  logic              orig_pending = 1'b0;
  logic              orig_parity;
  logic [5:0]        orig_target;
  logic [1:0][127:0] read_first;
  logic              beat_write;
  logic              orig_write;

  function automatic logic [31:0] right_of(input logic [127:0] tile);
    return {tile[127:120], tile[95:88], tile[63:56], tile[31:24]};
  endfunction

  function automatic logic macro_of(input logic [5:0] block);
    return block[0] ^ block[1];
  endfunction

  assign beat_write   = beat_valid && beat_tile[1:0] == 2'b11;
  assign orig_write   = orig_pending && !beat_write;
  assign fresh_valid  = beat_write;
  assign fresh_block  = beat_tile[7:2];
  assign fresh_seq    = beat_seq;
  assign fresh_record = {right_of(beat_data), stage_column, beat_data[127:96], stage_row};

  assign fresh_next_valid = rec_valid && rec_tile[1:0] == 2'b11;
  assign fresh_next_block = rec_tile[7:2];
  assign edge_busy[0] = (beat_write && !macro_of(beat_tile[7:2])) || (orig_write && !macro_of(orig_target));
  assign edge_busy[1] = (beat_write && macro_of(beat_tile[7:2])) || (orig_write && macro_of(orig_target));
  assign nb_copy      = '0;

  always @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (edge_read[macro]) begin
        if (edge_busy[macro]) fail($sformatf("read of macro %0d while it is written", macro));
        read_first[macro] <= store[macro][edge_address[macro]];
      end
      edge_data[macro] <= read_first[macro];
    end
    if (beat_write) begin
      store[macro_of(beat_tile[7:2])][{beat_seq[0], beat_tile[7:3]}] = fresh_record;
    end
    if (beat_valid && beat_tile[1:0] == 2'b01) stage_column <= right_of(beat_data);
    if (beat_valid && beat_tile[1:0] == 2'b10) stage_row <= beat_data[127:96];
    if (orig_write) begin
      store[macro_of(orig_target)][{orig_parity, orig_target[5:1]}] =
        {orig_parts[3], orig_parts[2], orig_parts[1], orig_parts[0]};
      orig_pending <= 1'b0;
    end
    // Only blocks in column 3 or row 3 of a 64x64 unit are kept
    if (orig_update && (tile_column(orig_update_tile) >> 1 == 3'd3 || tile_row(orig_update_tile) >> 1 == 3'd3)) begin
      case (orig_update_tile[1:0])
        2'b01: orig_parts[2] = right_of(orig_update_data);
        2'b10: orig_parts[0] = orig_update_data[127:96];
        2'b11: begin
          orig_parts[3] = right_of(orig_update_data);
          orig_parts[1] = orig_update_data[127:96];
          orig_pending <= 1'b1;
          orig_parity  <= orig_update_parity;
          orig_target  <= orig_update_tile[7:2];
        end
        default: ;
      endcase
    end
    if (!rst_n) begin
      orig_pending <= 1'b0;
    end
  end

  // Blocks come in z-order, so the set counts them by the next block due
  always @(posedge clk) begin
    logic [1:0][6:0] due;
    logic [1:0][1:0] seq_next;
    logic [1:0]      active_next;
    due         = nb_next;
    seq_next    = nb_seq;
    active_next = nb_active;
    if (beat_valid) begin
      if (!nb_active[beat_seq[0]] || nb_seq[beat_seq[0]] != beat_seq) begin
        due[beat_seq[0]] = '0;
      end
      active_next[beat_seq[0]] = 1'b1;
      seq_next[beat_seq[0]]    = beat_seq;
      if (beat_tile[1:0] == 2'b11) begin
        due[beat_seq[0]] = 7'(beat_tile[7:2]) + 7'd1;
      end
    end
    if (!rst_n) begin
      active_next = '0;
      due         = '0;
    end
    nb_next   <= due;
    nb_seq    <= seq_next;
    nb_active <= active_next;
  end

  // ---------------------------------------------------------------------------
  // Latency of 8x8 units
  // ---------------------------------------------------------------------------

  // Latency counts from the latest of the previous decision taken, the last
  // beat of a neighbour block and ctu_start. Every 8x8 unit is held to the
  // bound, the first unit of a CTU under stress too, although it can also
  // wait for above-row reads that the line store port gives to the search.
  int latency_worst = 0;
  int latency_sum = 0;
  int latency_count = 0;
  int opening_worst = 0;

  task automatic measure(input int number);
    logic [183:0] expected;
    int           index;
    int           trigger;
    int           value;
    expected = expected_memory[number];
    index    = int'(expected[103:96]);
    trigger  = (number > 0) ? accept_cycle[number-1] : 0;
    if (start_cycle[index] > trigger) begin
      trigger = start_cycle[index];
    end
    for (int block = 0; block < 64; block++) begin
      if (expected[112+block] && block_cycle[index][block] > trigger) begin
        trigger = block_cycle[index][block];
      end
    end
    for (int row = 0; row < 8 && index > 0; row++) begin
      if (expected[176+row] && block_cycle[index-1][block_index(3'd7, 3'(row))] > trigger) begin
        trigger = block_cycle[index-1][block_index(3'd7, 3'(row))];
      end
    end
    value = valid_cycle[number] - trigger;
    if (expected[14] && value > opening_worst) opening_worst = value;
    latency_sum += value;
    latency_count++;
    if (value > latency_worst) latency_worst = value;
    if (value > BOUND) begin
      fail($sformatf("decision %0d: repair latency %0d cycles", number, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // End
  // ---------------------------------------------------------------------------

  initial begin
    int limit;
    limit = 20000 + 6000 * MAX_CTUS;
    while (decision_number < decisions && cycle < limit) @(posedge clk);
    repeat (100) @(posedge clk);
    if (decision_number != decisions) fail($sformatf("%0d of %0d decisions", decision_number, decisions));
    if (push_number != decision_number) fail("pushes after the last expected decision");
    for (int number = 1; number < decision_number; number++) begin
      logic [183:0] expected;
      expected = expected_memory[number];
      if (expected[104] && (reset_ctu < 0 || number > resume_decision)) measure(number);
    end
    $display("decisions %0d  latency of 8x8 units: worst %0d, mean %0.1f over %0d",
             decision_number, latency_worst,
             latency_count ? real'(latency_sum) / latency_count : 0.0, latency_count);
    $display("first units of a CTU: worst %0d", opening_worst);
    $display("cycles %0d, last beat of a unit %0d to %0d cycles after its decision was taken",
             cycle, delay_least, delay_most);
    if (errors == 0) $display("UNIT PASS");
    else             $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
