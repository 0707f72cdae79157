// =============================================================================
// tb_ips_ring_node.sv   Ring node and configuration crossing unit testbench
// =============================================================================

`timescale 1ns/1ps

module tb_ips_ring_node;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4444 clk = !clk;
  always #5.0 ring_clk = !ring_clk;

  logic core_rst_n;
  logic ring_rst_n_sync;

  ips_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_rst_n)
  );

  ips_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic [7:0] committed_lambda;
  logic [7:0] committed_lambda_late;

  // Lambda reaches the core 1.2 ns after the other committed fields, as wire
  // skew can make it, so that a load at a commit catches a mix
  assign #1.2 committed_lambda_late = committed_lambda;
  logic [3:0] committed_bits_planar;
  logic [3:0] committed_bits_dc;
  logic [3:0] committed_bits_angular;
  logic [9:0] committed_width8;
  logic [9:0] committed_height8;
  logic       committed_toggle;

  logic [7:0] cfg_lambda;
  logic [3:0] cfg_bits_planar;
  logic [3:0] cfg_bits_dc;
  logic [3:0] cfg_bits_angular;
  logic [9:0] cfg_width8;
  logic [9:0] cfg_height8;
  logic       cfg_ready;

  ips_ring_node u_ring_node (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n_sync),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .committed_lambda       (committed_lambda),
    .committed_bits_planar  (committed_bits_planar),
    .committed_bits_dc      (committed_bits_dc),
    .committed_bits_angular (committed_bits_angular),
    .committed_width8       (committed_width8),
    .committed_height8      (committed_height8),
    .committed_toggle       (committed_toggle)
  );

  ips_config_sync u_config_sync (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .ring_rst_n             (ring_rst_n),
    .test_mode              (1'b0),
    .committed_lambda       (committed_lambda_late),
    .committed_bits_planar  (committed_bits_planar),
    .committed_bits_dc      (committed_bits_dc),
    .committed_bits_angular (committed_bits_angular),
    .committed_width8       (committed_width8),
    .committed_height8      (committed_height8),
    .committed_toggle       (committed_toggle),
    .cfg_lambda             (cfg_lambda),
    .cfg_bits_planar        (cfg_bits_planar),
    .cfg_bits_dc            (cfg_bits_dc),
    .cfg_bits_angular       (cfg_bits_angular),
    .cfg_width8             (cfg_width8),
    .cfg_height8            (cfg_height8),
    .cfg_ready              (cfg_ready)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: seen %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // Core view as {lambda, planar, dc, angular, width8, height8}
  function automatic logic [39:0] core_view();
    return {cfg_lambda, cfg_bits_planar, cfg_bits_dc, cfg_bits_angular, cfg_width8, cfg_height8};
  endfunction

  function automatic logic [39:0] view_of(input int lambda, input int planar, input int dc,
                                          input int angular, input int width, input int height);
    logic [9:0] width8;
    logic [9:0] height8;
    width8  = (width / 8 == 0) ? 10'd1 : 10'(width / 8);
    height8 = (height / 8 == 0) ? 10'd1 : 10'(height / 8);
    return {8'(lambda), 4'(planar), 4'(dc), 4'(angular), width8, height8};
  endfunction

  localparam logic [39:0] DEFAULT_VIEW = {8'd16, 4'd3, 4'd3, 4'd5, 10'd240, 10'd135};

  // ---------------------------------------------------------------------------
  // Ring words
  // ---------------------------------------------------------------------------

  // Out words are collected with the ring cycle at which they appear
  int          ring_cycle = 0;
  logic [31:0] out_word [$];
  int          out_cycle [$];

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid) begin
      out_word.push_back(ring_out_data);
      out_cycle.push_back(ring_cycle);
    end
  end

  function automatic logic [31:0] word(input int hop, input bit write, input int address, input int data);
    return {8'(hop), write, 7'(address), 16'(data)};
  endfunction

  // Offers one word and returns the cycle in which it was offered
  task automatic send(input logic [31:0] value, output int offered);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
    @(posedge ring_clk);
    offered = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = $urandom;
  endtask

  task automatic write_register(input int address, input int data);
    int offered;
    send(word(0, 1'b1, address, data), offered);
    repeat (2) @(posedge ring_clk);
  endtask

  // Sends a read and returns the data field that comes back, checking the
  // latency and the hop
  task automatic read_register(input int address, output logic [15:0] data);
    int          offered;
    logic [31:0] back;
    out_word.delete();
    out_cycle.delete();
    send(word(0, 1'b0, address, 16'hbeef), offered);
    repeat (3) @(posedge ring_clk);
    if (out_word.size() != 1) begin
      $display("FAIL read of %h: %0d words came out", address, out_word.size());
      errors++;
      data = 'x;
    end else begin
      check("read latency", out_cycle[0] - offered, 2);
      back = out_word[0];
      check("read hop", back[31:24], 8'hff);
      check("read header", back[23:16], {1'b0, 7'(address)});
      data = back[15:0];
    end
  endtask

  task automatic commit();
    write_register(6, 0);
  endtask

  // Waits for the core copy to settle after a commit and checks it
  task automatic expect_core(input string what, input logic [39:0] wanted);
    repeat (2) @(posedge ring_clk);
    check({what, ": core copy"}, core_view(), wanted);
    check({what, ": cfg_ready"}, cfg_ready, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [15:0] data;
  int          offered;
  int          count;
  int          commit_time;
  int          load_cycles;
  logic [39:0] held_view;

  initial begin
    // Resets
    repeat (4) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    check("cfg_ready right after reset", cfg_ready, 1'b0);
    repeat (4) @(posedge ring_clk);
    check("reset values in the core", core_view(), DEFAULT_VIEW);
    check("cfg_ready after reset", cfg_ready, 1'b1);

    // Reset values read back
    read_register(8'h00, data); check("LAMBDA reset", data, 16);
    read_register(8'h01, data); check("BITS_PLANAR reset", data, 3);
    read_register(8'h02, data); check("BITS_DC reset", data, 3);
    read_register(8'h03, data); check("BITS_ANG reset", data, 5);
    read_register(8'h04, data); check("PIC_WIDTH reset", data, 1920);
    read_register(8'h05, data); check("PIC_HEIGHT reset", data, 1080);
    read_register(8'h14, data); check("committed PIC_WIDTH reset", data, 1920);
    read_register(8'h06, data); check("COMMIT reads 0", data, 0);
    read_register(8'h07, data); check("unused address reads 0", data, 0);
    read_register(8'h16, data); check("unused committed address reads 0", data, 0);

    // Staging writes without commit reach nothing
    write_register(8'h00, 16'hff2a);
    write_register(8'h01, 16'h0017);
    write_register(8'h02, 16'h0001);
    write_register(8'h03, 16'h0008);
    write_register(8'h04, 16'h0285);
    write_register(8'h05, 16'h00c8);
    read_register(8'h00, data); check("LAMBDA staging", data, 16'h002a);
    read_register(8'h01, data); check("BITS_PLANAR staging", data, 7);
    read_register(8'h04, data); check("PIC_WIDTH staging", data, 16'h0280);
    read_register(8'h05, data); check("PIC_HEIGHT staging", data, 200);
    read_register(8'h10, data); check("LAMBDA committed before commit", data, 16);
    repeat (4) @(posedge ring_clk);
    check("core before commit", core_view(), DEFAULT_VIEW);

    // Writes to committed and unused addresses are ignored
    write_register(8'h10, 16'h0055);
    write_register(8'h7f, 16'h0055);
    read_register(8'h10, data); check("committed LAMBDA after a direct write", data, 16);

    // Commit, with the load time measured in core cycles after the toggle
    fork
      commit();
      begin
        @(committed_toggle);
        commit_time = 0;
        load_cycles = -1;
        while (load_cycles < 0 && commit_time < 20) begin
          @(posedge clk);
          commit_time++;
          if (core_view() == view_of(42, 7, 1, 8, 640, 200)) begin
            load_cycles = commit_time;
          end
        end
      end
    join
    check("load within 6 core cycles of the toggle", (load_cycles > 0 && load_cycles <= 6), 1'b1);
    expect_core("first commit", view_of(42, 7, 1, 8, 640, 200));
    read_register(8'h10, data); check("committed LAMBDA", data, 42);
    read_register(8'h11, data); check("committed BITS_PLANAR", data, 7);
    read_register(8'h12, data); check("committed BITS_DC", data, 1);
    read_register(8'h13, data); check("committed BITS_ANG", data, 8);
    read_register(8'h15, data); check("committed PIC_HEIGHT", data, 200);

    // cfg_ready is low for four core cycles after a load
    write_register(8'h00, 16'h0009);
    fork
      commit();
      begin
        while (core_view() != view_of(9, 7, 1, 8, 640, 200)) begin
          @(posedge clk);
        end
        count = 0;
        while (!cfg_ready) begin
          @(posedge clk);
          count++;
        end
        check("cfg_ready low cycles after a load", count, 4);
      end
    join

    // Words for other nodes pass with hop decreased and no effect
    out_word.delete();
    out_cycle.delete();
    send(word(3, 1'b1, 8'h00, 16'h0077), offered);
    send(word(1, 1'b0, 8'h00, 16'h1234), offered);
    send(word(0, 1'b1, 8'h06, 16'h0000) | 32'h0100_0000, offered);
    repeat (3) @(posedge ring_clk);
    check("forwarded words", out_word.size(), 3);
    if (out_word.size() == 3) begin
      check("forwarded write", out_word[0], word(2, 1'b1, 8'h00, 16'h0077));
      check("forwarded read keeps its data", out_word[1], word(0, 1'b0, 8'h00, 16'h1234));
      check("forwarded commit", out_word[2], word(0, 1'b1, 8'h06, 16'h0000));
    end
    read_register(8'h00, data); check("LAMBDA untouched by other nodes' words", data, 9);
    read_register(8'h10, data); check("no commit by another node's word", data, 9);

    // Back-to-back words keep their spacing
    out_word.delete();
    out_cycle.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word(0, 1'b0, 8'h11, 0);
    @(negedge ring_clk);
    ring_in_data  = word(0, 1'b0, 8'h12, 0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    check("back-to-back words", out_word.size(), 2);
    if (out_word.size() == 2) begin
      check("back-to-back spacing", out_cycle[1] - out_cycle[0], 1);
      check("back-to-back first", out_word[0] & 32'hffff, 7);
      check("back-to-back second", out_word[1] & 32'hffff, 1);
    end

    // Width and height of 0 stand for 8
    write_register(8'h04, 16'h0007);
    write_register(8'h05, 16'h0000);
    commit();
    expect_core("zero size", view_of(9, 7, 1, 8, 8, 8));
    read_register(8'h14, data); check("committed zero width reads 0", data, 0);

    // Ring reset alone, after an odd and after an even count of commits
    for (int parity = 0; parity < 2; parity++) begin
      write_register(8'h00, 16'h0021 + parity);
      commit();
      if (parity == 1) begin
        write_register(8'h00, 16'h0030);
        commit();
      end
      if (parity == 0) begin
        expect_core("before ring reset", view_of(33, 7, 1, 8, 8, 8));
      end else begin
        expect_core("before ring reset", view_of(48, 3, 3, 5, 1920, 1080));
      end
      @(negedge ring_clk);
      ring_rst_n    = 1'b0;
      ring_in_valid = 1'b1;
      ring_in_data  = word(0, 1'b1, 8'h00, 16'h0099);
      repeat (3) @(negedge ring_clk);
      check("ring_out_valid in ring reset", ring_out_valid, 1'b0);
      ring_rst_n    = 1'b1;
      ring_in_valid = 1'b0;
      repeat (2) @(negedge ring_clk);
      check("ring_out_valid until the synchronizer releases", ring_out_valid, 1'b0);
      expect_core($sformatf("ring reset after %0d commits", parity + 1), DEFAULT_VIEW);
      check("toggle flipped at the ring release", committed_toggle, 1'b1);
      read_register(8'h00, data); check("staging LAMBDA after ring reset", data, 16);
      read_register(8'h10, data); check("committed LAMBDA after ring reset", data, 16);
    end

    // Core reset alone, after an odd and after an even count of commits
    for (int parity = 0; parity < 2; parity++) begin
      write_register(8'h00, 16'h0041 + parity);
      commit();
      if (parity == 1) begin
        write_register(8'h01, 16'h0002);
        commit();
      end
      held_view = view_of(16'h41 + parity, parity ? 2 : 3, 3, 5, 1920, 1080);
      expect_core("before core reset", held_view);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      check("cfg_ready in core reset", cfg_ready, 1'b0);
      @(negedge clk);
      rst_n = 1'b1;
      count = 0;
      while (!cfg_ready && count < 40) begin
        @(posedge clk);
        count++;
      end
      check("core reloads the committed values", core_view(), held_view);
      check("cfg_ready returns after the core reset", (count > 4 && count < 12), 1'b1);
    end

    // Commit racing the load after a core reset: the core is released from
    // 0 to 40 core cycles after the commit word is taken, so the toggle
    // flips before, during and after the first load. The toggle is 1 before
    // every commit here, so a synchronizer cleared by the core reset would
    // see no change and keep the old values.
    for (int delay = 0; delay <= 40; delay++) begin
      if (!committed_toggle) begin
        commit();
      end
      write_register(8'h00, 16'h0050 + delay);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (6) @(posedge clk);
      fork
        commit();
        begin
          @(posedge ring_clk);
          repeat (delay) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      count = 0;
      while (!cfg_ready && count < 40) begin
        @(posedge clk);
        count++;
      end
      repeat (2) @(posedge ring_clk);
      check($sformatf("core reset released %0d cycles into a commit", delay), core_view(),
            view_of(16'h50 + delay, 2, 3, 5, 1920, 1080));
    end

    // Both resets together
    write_register(8'h00, 16'h0063);
    commit();
    expect_core("before both resets", view_of(99, 2, 3, 5, 1920, 1080));
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check("both resets", core_view(), DEFAULT_VIEW);
    check("cfg_ready after both resets", cfg_ready, 1'b1);

    if (errors == 0) begin
      $display("UNIT PASS ips_ring_node");
    end else begin
      $display("UNIT FAIL ips_ring_node: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("UNIT FAIL ips_ring_node: watchdog");
    $finish;
  end

endmodule
