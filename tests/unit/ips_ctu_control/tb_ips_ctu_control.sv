// =============================================================================
// tb_ips_ctu_control.sv   CTU sequencing and line wait unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_ips_ctu_control #(
  parameter int LANES = 16
);

  import ips_pkg::*;

  localparam int HALVES = (LANES == 8) ? 2 : 1;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic         slot_free;
  logic         ctu_complete = 1'b0;
  ips_ctx_t     complete_ctx;
  ips_ctx_t     search_ctx;
  logic         search_parity;
  logic         bank_parity;
  logic         item_valid;
  logic         item_line;
  logic [3:0]   item_line_index;
  logic [63:0]  item_line_data;
  logic [7:0]   item_tile;
  logic [2:0]   item_mode;
  logic         item_half;
  logic [127:0] item_tile_data;
  logic [2:0]   engine_busy = 3'b000;
  logic         search_read;
  logic [7:0]   search_tile;
  logic [127:0] search_data;
  logic         line_request;
  logic [9:0]   line_address;
  logic [63:0]  line_data;
  logic         compare_start;
  logic         compare_done = 1'b0;
  ips_ctx_t     repair_ctx;
  ips_edge_t    repair_edge;
  logic         repair_start;
  logic         map_parity;
  logic         repair_done = 1'b0;
  logic         release_valid;
  logic         release_buffer;
  logic         line_done = 1'b0;
  logic [1:0]   line_done_tag = 2'd0;

  ips_ctu_control #(
    .LANES (LANES)
  ) u_ctu_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .slot_free       (slot_free),
    .ctu_complete    (ctu_complete),
    .complete_ctx    (complete_ctx),
    .search_ctx      (search_ctx),
    .search_parity   (search_parity),
    .bank_parity     (bank_parity),
    .item_valid      (item_valid),
    .item_line       (item_line),
    .item_line_index (item_line_index),
    .item_line_data  (item_line_data),
    .item_tile       (item_tile),
    .item_mode       (item_mode),
    .item_half       (item_half),
    .item_tile_data  (item_tile_data),
    .engine_busy     (engine_busy),
    .search_read     (search_read),
    .search_tile     (search_tile),
    .search_data     (search_data),
    .line_request    (line_request),
    .line_address    (line_address),
    .line_data       (line_data),
    .compare_start   (compare_start),
    .compare_done    (compare_done),
    .repair_ctx      (repair_ctx),
    .repair_edge     (repair_edge),
    .repair_start    (repair_start),
    .map_parity      (map_parity),
    .repair_done     (repair_done),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .line_done       (line_done),
    .line_done_tag   (line_done_tag)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stores: data valid exactly three cycles after the read
  // ---------------------------------------------------------------------------

  // Line words carry their address and the count of copies when they were
  // read, which helps when a trace is read
  int lines_done_count = 0;

  function automatic logic [63:0] line_word(input logic [9:0] address, input int copies);
    return {8'(address * 3 + 5), 24'(copies), 22'd0, address};
  endfunction

  function automatic logic [127:0] tile_word(input ips_ctx_t ctx, input logic [7:0] tile);
    return {ctx.seq, ctx.ctu_x, ctx.ctu_y, 16'(tile), 96'hfeed_0000_0000_0000_0000_0000 | 96'(tile)};
  endfunction

  logic [63:0]  line_pipe [3];
  logic [127:0] tile_pipe [3];

  always @(posedge clk) begin
    line_pipe[0] <= line_request ? line_word(line_address, lines_done_count) : 64'hx;
    line_pipe[1] <= line_pipe[0];
    line_pipe[2] <= line_pipe[1];
    tile_pipe[0] <= search_read ? tile_word(search_ctx, search_tile) : 128'hx;
    tile_pipe[1] <= tile_pipe[0];
    tile_pipe[2] <= tile_pipe[1];
  end

  assign line_data   = line_pipe[2];
  assign search_data = tile_pipe[2];

  // The parity copies must have settled wherever the original store or the
  // cost banks are used
  always @(posedge clk) begin
    if (rst_n && search_read && search_parity !== search_ctx.seq[0]) begin
      fail("original store read with a stale search parity");
    end
    if (rst_n && (item_valid || compare_start) && bank_parity !== search_ctx.seq[0]) begin
      fail("cost banks used with a stale parity");
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel side: CTUs of the pictures in raster order
  // ---------------------------------------------------------------------------

  ips_ctx_t pending [$];
  int       pixel_gap_max = 50;

  always @(negedge clk) begin
    ctu_complete = 1'b0;
    if (rst_n && slot_free && pending.size() != 0 && $urandom_range(pixel_gap_max) == 0) begin
      ctu_complete = 1'b1;
      complete_ctx = pending.pop_front();
    end
  end

  // ---------------------------------------------------------------------------
  // Engines and compare
  // ---------------------------------------------------------------------------

  int busy_left = 0;
  int compare_left = 0;

  always @(negedge clk) begin
    if (item_valid) begin
      busy_left = 2 + $urandom_range(30);
    end else if (busy_left > 0) begin
      busy_left--;
    end
    engine_busy = (busy_left > 0) ? 3'($urandom_range(1, 7)) : 3'b000;

    compare_done = 1'b0;
    if (compare_start) begin
      if (engine_busy != 3'b000 || busy_left > 0) begin
        fail("compare started while an engine was busy");
      end
      compare_left = 70 + $urandom_range(10);
    end else if (compare_left > 0) begin
      compare_left--;
      compare_done = (compare_left == 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Repair and bottom-row copies
  // ---------------------------------------------------------------------------

  int       repair_left = 0;
  bit       repairing = 1'b0;
  ips_ctx_t copy_queue [$];
  int       copy_wait = 0;
  int       repair_time_max = 3000;

  always @(negedge clk) begin
    repair_done = 1'b0;
    line_done   = 1'b0;
    if (repair_start) begin
      if (repairing) begin
        fail("repair started while the previous one runs");
      end
      if (map_parity !== repair_ctx.seq[0]) begin
        fail("map select not settled at repair_start");
      end
      repairing   = 1'b1;
      repair_left = 10 + $urandom_range(repair_time_max);
    end else if (repairing) begin
      if (release_valid !== 1'b1 || release_buffer !== repair_ctx.seq[0]) begin
        fail("release_valid or release_buffer wrong during a repair");
      end
      if (map_parity !== repair_ctx.seq[0]) begin
        fail("map select wrong during a repair");
      end
      repair_left--;
      if (repair_left == 0) begin
        repair_done = 1'b1;
        repairing   = 1'b0;
        copy_queue.push_back(repair_ctx);
        copy_wait = $urandom_range(30);
      end
    end
    if (copy_queue.size() != 0) begin
      if (copy_wait > 0) begin
        copy_wait--;
      end else begin
        line_done     = 1'b1;
        line_done_tag = copy_queue[0].pic_tag;
        void'(copy_queue.pop_front());
        copy_wait = $urandom_range(30);
      end
    end
  end

  // Copies done per picture tag, in raster order
  int copies [4] = '{0, 0, 0, 0};

  int held_by_lines = 0;

  always @(posedge clk) begin
    if (ctu_complete && copies[complete_ctx.pic_tag] < lines_needed(complete_ctx)) begin
      held_by_lines++;
    end
    if (line_done) begin
      copies[line_done_tag]++;
      lines_done_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Search checks
  // ---------------------------------------------------------------------------

  function automatic int columns_of(input ips_ctx_t ctx);
    return (int'(ctx.width8) + 7) / 8;
  endfunction

  // Copies of the searched picture that must be done before the search
  function automatic int lines_needed(input ips_ctx_t ctx);
    int columns;
    int number;
    columns = columns_of(ctx);
    number  = int'(ctx.ctu_y) * columns + int'(ctx.ctu_x);
    if (ctx.ctu_y == 0) begin
      return 0;
    end
    if (int'(ctx.ctu_x) == columns - 1) begin
      return number - columns + 1;
    end
    return number - columns + 2;
  endfunction

  ips_ctx_t searched [$];
  int       item_count;
  int       line_count;
  int       first_line_cycle;
  int       ready_cycle = -1;
  int       searches = 0;
  int       waits = 0;
  int       longest_start = 0;
  logic [7:0] last_corner;
  logic [7:0] expected_corner;

  // Cycle at which the line rule of the CTU in the slot was first met
  always @(posedge clk) begin
    if (!rst_n || slot_free) begin
      ready_cycle = -1;
    end else if (ready_cycle < 0 && copies[search_ctx.pic_tag] >= lines_needed(search_ctx)) begin
      ready_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && line_request && line_address == {search_ctx.ctu_x, 3'd0}) begin
      // First line read of a search
      if (copies[search_ctx.pic_tag] < lines_needed(search_ctx)) begin
        fail($sformatf("search of CTU (%0d, %0d) in a %0d CTU wide picture after %0d copies, needs %0d",
                       search_ctx.ctu_x, search_ctx.ctu_y, columns_of(search_ctx),
                       copies[search_ctx.pic_tag], lines_needed(search_ctx)));
      end
      if (lines_needed(search_ctx) > 0 && ready_cycle >= 0 && cycle - ready_cycle > waits) begin
        waits = cycle - ready_cycle;
      end
      if (search_ctx.ctu_x != 0 && search_ctx.corner !== expected_corner) begin
        fail($sformatf("corner %h, expected %h", search_ctx.corner, expected_corner));
      end
      item_count = 0;
      line_count = 0;
      searches++;
    end
  end

  // Items arrive in order with the data of their tile
  logic [9:0] want_address;
  logic [7:0] want_tile;
  logic [2:0] want_mode;
  logic       want_half;

  always @(posedge clk) begin
    if (rst_n && item_valid) begin
      if (item_line) begin
        if (item_line_index != 4'(line_count) || line_count > 11 || item_count != 0) begin
          fail($sformatf("line item %0d out of order", item_line_index));
        end
        want_address = {search_ctx.ctu_x, 3'd0} + 10'(line_count);
        if (item_line_data[9:0] !== want_address || item_line_data[63:56] !== 8'(want_address * 3 + 5)) begin
          fail($sformatf("line item %0d data %h", line_count, item_line_data));
        end
        if (line_count == 7) begin
          last_corner = item_line_data[63:56];
        end
        line_count++;
      end else begin
        want_tile = 8'(item_count / (7 * HALVES));
        want_mode = 3'((item_count / HALVES) % 7);
        want_half = 1'((HALVES == 2) ? item_count % 2 : 0);
        if (line_count != 12) begin
          fail("tile item before the twelve line items");
        end
        if (item_tile !== want_tile || item_mode !== want_mode || item_half !== want_half) begin
          fail($sformatf("item tile %0d mode %0d half %0d, expected %0d %0d %0d", item_tile, item_mode,
                         item_half, want_tile, want_mode, want_half));
        end
        if (item_tile_data !== tile_word(search_ctx, item_tile)) begin
          fail($sformatf("tile %0d item carries the data of another tile", item_tile));
        end
        item_count++;
        if (item_count == 256 * 7 * HALVES) begin
          expected_corner = last_corner;
          searched.push_back(search_ctx);
        end
      end
    end
  end

  // Repairs start in order with the searched context and its picture edge,
  // in 8-sample steps from the CTU origin and held at 15
  int repairs = 0;

  function automatic ips_edge_t expected_edge(input ips_ctx_t snapshot);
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

  always @(posedge clk) begin
    if (rst_n && repair_start) begin
      if (searched.size() == 0) begin
        fail("repair of a CTU that was never searched");
      end else begin
        if (repair_ctx !== searched[0]) begin
          fail($sformatf("repair context %h, expected %h", repair_ctx, searched[0]));
        end
        if (repair_edge !== expected_edge(searched[0])) begin
          fail($sformatf("repair edge %h, expected %h", repair_edge, expected_edge(searched[0])));
        end
        void'(searched.pop_front());
      end
      repairs++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [1:0] tag = 2'd0;
  logic [1:0] seq = 2'd0;
  int         total = 0;

  task automatic queue_picture(input int columns, input int rows);
    ips_ctx_t ctx;
    tag = tag + 2'd1;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < columns; x++) begin
        ctx              = '0;
        ctx.lambda       = 8'($urandom);
        ctx.width8       = 10'(8 * columns - $urandom_range(7));
        ctx.height8      = 10'(8 * rows - $urandom_range(7));
        ctx.ctu_x        = 7'(x);
        ctx.ctu_y        = 7'(y);
        ctx.pic_first    = (x == 0) && (y == 0);
        ctx.pic_tag      = tag;
        ctx.seq          = seq;
        seq              = seq + 2'd1;
        pending.push_back(ctx);
        total++;
      end
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    queue_picture(1, 4);
    queue_picture(2, 3);
    queue_picture(3, 3);
    queue_picture(4, 2);
    queue_picture(1, 1);
    queue_picture(5, 2);

    while ((repairs != total || repairing) && cycle < 400000) begin
      @(negedge clk);
    end

    $display("searches %0d (%0d held for lines), repairs %0d of %0d CTUs, longest wait after the line rule was met %0d",
             searches, held_by_lines, repairs, total, waits);
    if (repairs != total || searches != total) begin
      fail("not every CTU was searched and repaired");
    end
    if (waits > 3) begin
      fail($sformatf("a search started %0d cycles after its lines were ready", waits));
    end
    if (errors == 0) begin
      $display("UNIT PASS ips_ctu_control");
    end else begin
      $display("UNIT FAIL ips_ctu_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
