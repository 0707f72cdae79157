// =============================================================================
// tb_ips_config_sync.sv   Reset order of the configuration crossing
// =============================================================================

`timescale 1ns/1ps

module tb_ips_config_sync;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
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
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  logic [7:0] committed_lambda;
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
    .committed_lambda       (committed_lambda),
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

  localparam logic [39:0] DEFAULT_VIEW = {8'd16, 4'd3, 4'd3, 4'd5, 10'd240, 10'd135};
  localparam logic [39:0] LAMBDA_VIEW  = {8'd42, 4'd3, 4'd3, 4'd5, 10'd240, 10'd135};

  // ---------------------------------------------------------------------------
  // Invariants on every clk edge
  // ---------------------------------------------------------------------------

  // The pin is seen at the edge that samples it, so cfg_ready after edge n
  // must be 0 if the pin was low at edge n-2 (ring_running low at n-1) or at
  // any of the four edges before, which the load and its settling take.
  localparam int RING_HOLD_EDGES = 7;

  logic [RING_HOLD_EDGES-1:0] ring_samples = '0;
  int                         clk_edges    = 0;
  int                         ready_edges  = 0;

  always @(posedge clk) begin
    ring_samples = {ring_samples[RING_HOLD_EDGES-2:0], ring_rst_n};
    clk_edges++;
    #0.2;
    if (clk_edges >= 3) begin
      if (cfg_ready !== 1'b0 && cfg_ready !== 1'b1) begin
        $display("FAIL clk edge %0d: cfg_ready is %b", clk_edges, cfg_ready);
        errors++;
      end else if (cfg_ready && ring_samples[RING_HOLD_EDGES-1:2] != '1) begin
        $display("FAIL clk edge %0d: cfg_ready 1 with ring_rst_n samples %b", clk_edges, ring_samples);
        errors++;
      end else if (cfg_ready && (^core_view() === 1'bx)) begin
        $display("FAIL clk edge %0d: cfg_ready 1 with configuration %h", clk_edges, core_view());
        errors++;
      end
      if (cfg_ready === 1'b1) begin
        ready_edges++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring words
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] word(input int address, input int data);
    return {8'd0, 1'b1, 7'(address), 16'(data)};
  endfunction

  task automatic write_register(input int address, input int data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word(address, data);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(posedge ring_clk);
  endtask

  // Waits for cfg_ready, at most the given count of clk cycles
  task automatic wait_ready(input string what, input int limit);
    int count;
    count = 0;
    while (cfg_ready !== 1'b1 && count < limit) begin
      @(posedge clk);
      #0.2;
      count++;
    end
    check({what, ": cfg_ready"}, cfg_ready, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string       order;
  logic [39:0] held_view;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end

    // Power-up with both pins low from the start, or the ring pin falling
    // only as the core pin rises
    if (order == "core_first") begin
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end else if (order == "ring_first") begin
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      rst_n = 1'b1;
    end else if (order == "ring_late") begin
      ring_rst_n = 1'b1;
      repeat (4) @(negedge clk);
      rst_n      = 1'b1;
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end else if (order == "together") begin
      repeat (4) @(negedge ring_clk);
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      $display("UNIT FAIL ips_config_sync: unknown order %s", order);
      $finish;
    end
    check("no cfg_ready before the ring release is seen", ready_edges, 0);
    repeat (3) @(posedge ring_clk);
    wait_ready("power-up", 40);
    check("power-up: reset values", core_view(), DEFAULT_VIEW);

    // Commit, then a ring reset alone that holds the copy until its release
    write_register(8'h00, 42);
    write_register(8'h06, 0);
    repeat (2) @(posedge ring_clk);
    wait_ready("commit", 40);
    check("commit: core copy", core_view(), LAMBDA_VIEW);

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    check("ring reset: cfg_ready", cfg_ready, 1'b0);
    check("ring reset: core copy held", core_view(), LAMBDA_VIEW);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_ready("after ring reset", 40);
    check("after ring reset: reset values", core_view(), DEFAULT_VIEW);

    // Core reset alone reloads the committed values
    write_register(8'h01, 9);
    write_register(8'h06, 0);
    repeat (2) @(posedge ring_clk);
    wait_ready("second commit", 40);
    held_view = {8'd16, 4'd9, 4'd3, 4'd5, 10'd240, 10'd135};
    check("second commit: core copy", core_view(), held_view);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check("core reset: cfg_ready", cfg_ready, 1'b0);
    rst_n = 1'b1;
    wait_ready("after core reset", 12);
    check("after core reset: committed values", core_view(), held_view);

    // Core released while the ring is still in reset
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    check("core released inside a ring reset: cfg_ready", cfg_ready, 1'b0);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_ready("after both resets", 40);
    check("after both resets: reset values", core_view(), DEFAULT_VIEW);

    if (errors == 0) begin
      $display("UNIT PASS ips_config_sync %s", order);
    end else begin
      $display("UNIT FAIL ips_config_sync %s: %0d errors", order, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("UNIT FAIL ips_config_sync: watchdog");
    $finish;
  end

endmodule
