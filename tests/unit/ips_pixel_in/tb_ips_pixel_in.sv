// =============================================================================
// tb_ips_pixel_in.sv   Pixel port unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_ips_pixel_in;

  import ips_pkg::*;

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

  logic         pix_valid = 1'b0;
  logic         pix_first = 1'b0;
  logic [127:0] pix_data = '0;
  logic         pix_ready;

  logic [7:0] cfg_lambda = 8'd16;
  logic [3:0] cfg_bits_planar = 4'd3;
  logic [3:0] cfg_bits_dc = 4'd3;
  logic [3:0] cfg_bits_angular = 4'd5;
  logic [9:0] cfg_width8 = 10'd16;
  logic [9:0] cfg_height8 = 10'd16;
  logic       cfg_ready = 1'b0;

  logic         write_request;
  logic         write_buffer;
  logic [6:0]   write_pair;
  logic [255:0] write_data;
  logic         write_grant;

  logic       release_valid = 1'b0;
  logic       release_buffer = 1'b0;
  logic [8:0] release_count = 9'd0;
  logic       release_done = 1'b0;

  logic     slot_free = 1'b1;
  logic     ctu_complete;
  ips_ctx_t ctu_ctx;

  ips_pixel_in u_pixel_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .pix_valid        (pix_valid),
    .pix_first        (pix_first),
    .pix_data         (pix_data),
    .pix_ready        (pix_ready),
    .cfg_lambda       (cfg_lambda),
    .cfg_bits_planar  (cfg_bits_planar),
    .cfg_bits_dc      (cfg_bits_dc),
    .cfg_bits_angular (cfg_bits_angular),
    .cfg_width8       (cfg_width8),
    .cfg_height8      (cfg_height8),
    .cfg_ready        (cfg_ready),
    .write_request    (write_request),
    .write_buffer     (write_buffer),
    .write_pair       (write_pair),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .release_count    (release_count),
    .release_done     (release_done),
    .slot_free        (slot_free),
    .ctu_complete     (ctu_complete),
    .ctu_ctx          (ctu_ctx)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------

  // A beat's data names its stream position, so every write can be checked
  function automatic logic [127:0] beat_data(input int number);
    return {32'(number), 32'(number * 7 + 1), 32'hb0a7_0000 | 32'(number & 16'hffff), 32'(~number)};
  endfunction

  int  stall_percent = 30;
  int  beats_sent = 0;

  typedef struct {
    bit first;
    int number;
  } beat_t;

  beat_t offered [$];

  // Offers the queued beats with random gaps; beats leave the queue when taken
  always @(negedge clk) begin
    if (pix_valid && pix_ready) begin
      void'(offered.pop_front());
      beats_sent++;
    end
    if (!rst_n) begin
      pix_valid = 1'b0;
    end else if (offered.size() != 0 && (pix_valid || $urandom_range(99) >= stall_percent)) begin
      pix_valid = 1'b1;
      pix_first = offered[0].first;
      pix_data  = beat_data(offered[0].number);
    end else begin
      pix_valid = 1'b0;
      pix_first = $urandom;
      pix_data  = {4{$urandom}};
    end
  end

  // ---------------------------------------------------------------------------
  // Stand-in for the repair and the control slot
  // ---------------------------------------------------------------------------

  // owner_busy[b]: buffer b holds a complete CTU that is not yet released
  bit owner_busy [2] = '{1'b0, 1'b0};
  int repair_queue [$];
  int release_step_percent = 50;
  int slot_hold = 0;

  always @(negedge clk) begin
    release_done = 1'b0;
    if (!rst_n) begin
      release_valid = 1'b0;
      release_count = 9'd0;
      repair_queue.delete();
      owner_busy = '{1'b0, 1'b0};
      slot_free = 1'b1;
    end else begin
      // Slot: taken by a completed CTU for a random time
      if (slot_hold > 0) begin
        slot_hold--;
        if (slot_hold == 0) begin
          slot_free = 1'b1;
        end
      end

      // Releases of one CTU at a time, in completion order
      if (!release_valid && repair_queue.size() != 0 && $urandom_range(99) < 20) begin
        release_valid  = 1'b1;
        release_buffer = 1'(repair_queue[0]);
        release_count  = 9'd0;
      end else if (release_valid) begin
        if (release_count == 9'd256) begin
          release_valid = 1'b0;
          owner_busy[release_buffer] = 1'b0;
          void'(repair_queue.pop_front());
        end else if ($urandom_range(99) < release_step_percent) begin
          release_count = release_count + 9'(1 + $urandom_range(7));
          if (release_count > 9'd256) begin
            release_count = 9'd256;
          end
          if (release_count == 9'd256) begin
            release_done = 1'b1;
          end
        end
      end
    end
  end

  // Original port: a repair read takes it now and then
  assign write_grant = write_request && grant_now;
  logic grant_now;

  always @(negedge clk) begin
    grant_now = $urandom_range(99) >= 25;
  end

  // ---------------------------------------------------------------------------
  // Reference of the CTU bookkeeping
  // ---------------------------------------------------------------------------

  // Expected contexts in order, and the stream number of each CTU's beat 0
  ips_ctx_t expected_ctx [$];
  int       expected_base [$];

  logic [9:0] model_width8;
  logic [9:0] model_height8;
  int         model_x;
  int         model_y;
  bit         model_open = 1'b0;
  logic [1:0] model_tag = 2'd0;
  logic [1:0] model_seq = 2'd0;
  bit         model_discard = 1'b1;
  int         model_tile = 0;
  int         accepted_cycle = -1;
  int         accepted_number;
  bit         accepted_first;

  // Writes expected per buffer pair, for the data check
  int current_base;

  function automatic int columns_of(input logic [9:0] width8);
    return (int'(width8) + 7) / 8;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      model_open    = 1'b0;
      model_tag     = 2'd0;
      model_seq     = 2'd0;
      model_discard = 1'b1;
      model_tile    = 0;
      accepted_cycle = -1;
    end else begin
      // The snapshot of a beat 0 is taken in the cycle after its transfer
      if (accepted_cycle == cycle - 1) begin
        if (model_discard && accepted_first) begin
          model_discard = 1'b0;
        end
        if (!model_discard) begin
          if (model_tile == 0) begin
            ips_ctx_t snapshot;
            bit       start;
            start = accepted_first || !model_open;
            if (accepted_first) begin
              model_width8  = cfg_width8;
              model_height8 = cfg_height8;
            end
            if (start) begin
              model_x   = 0;
              model_y   = 0;
              model_tag = model_tag + 2'd1;
            end
            snapshot.lambda       = cfg_lambda;
            snapshot.bits_planar  = cfg_bits_planar;
            snapshot.bits_dc      = cfg_bits_dc;
            snapshot.bits_angular = cfg_bits_angular;
            snapshot.width8       = model_width8;
            snapshot.height8      = model_height8;
            snapshot.ctu_x        = 7'(model_x);
            snapshot.ctu_y        = 7'(model_y);
            snapshot.pic_first    = start;
            snapshot.pic_tag      = model_tag;
            snapshot.seq          = model_seq;
            snapshot.corner       = 8'd0;
            expected_ctx.push_back(snapshot);
            expected_base.push_back(accepted_number);
            model_seq = model_seq + 2'd1;
            model_open = 1'b1;
            model_x++;
            if (model_x == columns_of(model_width8)) begin
              model_x = 0;
              model_y++;
              if (model_y == columns_of(model_height8)) begin
                model_open = 1'b0;
              end
            end
          end
          model_tile = (model_tile + 1) % 256;
        end
      end
      if (pix_valid && pix_ready) begin
        accepted_cycle  = cycle;
        accepted_number = offered[0].number;
        accepted_first  = pix_first;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int ctus_done = 0;
  int writes_seen = 0;
  int pair_next = 0;
  bit buffer_next = 1'b0;
  int writes_behind_release = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // Ready is withdrawn while the configuration is loading
      if (pix_ready && !cfg_ready_last) begin
        fail("pix_ready rose while cfg_ready was low");
      end

      // Writes: pairs in order, both tiles released, data of the two beats
      if (write_request && write_grant) begin
        writes_seen++;
        if (write_pair != 7'(pair_next) || write_buffer != buffer_next) begin
          fail($sformatf("write to buffer %0d pair %0d, expected buffer %0d pair %0d",
                         write_buffer, write_pair, buffer_next, pair_next));
        end
        if (owner_busy[write_buffer]) begin
          writes_behind_release++;
        end
        if (owner_busy[write_buffer]
            && !(release_valid && release_buffer == write_buffer && 2 * int'(write_pair) + 1 < int'(release_count))) begin
          fail($sformatf("pair %0d of buffer %0d written before its release (count %0d)",
                         write_pair, write_buffer, release_count));
        end
        if (expected_base.size() == 0) begin
          fail("write without a CTU");
        end else if (write_data !== {beat_data(expected_base[0] + 2 * pair_next + 1),
                                     beat_data(expected_base[0] + 2 * pair_next)}) begin
          fail($sformatf("write data of pair %0d", pair_next));
        end
        pair_next = (pair_next + 1) % 128;
        if (pair_next == 0) begin
          buffer_next = !buffer_next;
        end
      end

      // Completed CTU: its snapshot, then the buffer belongs to it
      if (ctu_complete) begin
        if (!slot_free) begin
          fail("CTU completed while the slot was taken");
        end
        if (expected_ctx.size() == 0) begin
          fail("unexpected CTU completion");
        end else begin
          if (ctu_ctx !== expected_ctx[0]) begin
            fail($sformatf("snapshot %h, expected %h", ctu_ctx, expected_ctx[0]));
          end
          owner_busy[ctu_ctx.seq[0]] = 1'b1;
          repair_queue.push_back(int'(ctu_ctx.seq[0]));
          void'(expected_ctx.pop_front());
          void'(expected_base.pop_front());
        end
        ctus_done++;
        slot_free = 1'b0;
        slot_hold = $urandom_range(40);
        if (slot_hold == 0) begin
          slot_free = 1'b1;
        end
      end
    end
  end

  logic cfg_ready_last = 1'b0;

  always @(posedge clk) begin
    cfg_ready_last <= cfg_ready;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int number = 0;

  task automatic queue_ctu(input bit first);
    for (int tile = 0; tile < 256; tile++) begin
      offered.push_back('{first: (tile == 0) ? first : bit'($urandom_range(1)), number: number});
      number++;
    end
  endtask

  task automatic queue_junk(input int count);
    for (int beat = 0; beat < count; beat++) begin
      offered.push_back('{first: 1'b0, number: number});
      number++;
    end
  endtask

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((offered.size() != 0 || expected_ctx.size() != 0) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (limit == 200000) begin
      fail($sformatf("stream stalled with %0d beats and %0d CTUs left", offered.size(), expected_ctx.size()));
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (pix_ready) begin
      fail("pix_ready before cfg_ready");
    end
    cfg_ready = 1'b1;

    // Beats after reset are dropped until pix_first
    queue_junk(37);
    cfg_width8  = 10'd17;
    cfg_height8 = 10'd9;

    // Picture of 3x2 CTUs, then an implicit start of the same size
    queue_ctu(1'b1);
    for (int ctu = 1; ctu < 6; ctu++) begin
      queue_ctu(1'b0);
    end
    queue_ctu(1'b0);

    // Lambda changes while a CTU is received, and a new size before the
    // next pix_first
    while (offered.size() > 256 + 100) begin
      @(negedge clk);
    end
    cfg_ready  = 1'b0;
    cfg_lambda = 8'd99;
    cfg_width8 = 10'd8;
    cfg_height8 = 10'd20;
    repeat (4) @(negedge clk);
    cfg_ready = 1'b1;
    wait_drained();

    // pix_first in mid-picture starts a one-column picture
    queue_ctu(1'b1);
    queue_ctu(1'b0);
    queue_ctu(1'b1);
    queue_ctu(1'b0);
    queue_ctu(1'b0);
    wait_drained();

    // Core reset in mid-CTU, junk, then a new picture
    queue_ctu(1'b1);
    while (offered.size() > 100) begin
      @(negedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    offered.delete();
    expected_ctx.delete();
    expected_base.delete();
    pair_next   = 0;
    buffer_next = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    queue_junk(5);
    cfg_width8  = 10'd24;
    cfg_height8 = 10'd8;
    for (int ctu = 0; ctu < 8; ctu++) begin
      queue_ctu(ctu == 0);
    end
    release_step_percent = 5;
    wait_drained();

    $display("beats %0d, writes %0d (%0d behind a release), CTUs %0d", beats_sent, writes_seen,
             writes_behind_release, ctus_done);
    if (ctus_done != 20) begin
      fail($sformatf("%0d CTUs completed, expected 20", ctus_done));
    end
    if (errors == 0) begin
      $display("UNIT PASS ips_pixel_in");
    end else begin
      $display("UNIT FAIL ips_pixel_in: %0d errors", errors);
    end
    $finish;
  end

endmodule
