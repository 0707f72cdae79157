// =============================================================================
// reset_sim_tb.sv   Four-state reset testbench for gate netlists
// =============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam real CLK_PERIOD_NS  = 0.8888;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SAMPLE_NS      = 0.3;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD_NS / 4);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic         rst_n      = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         pix_ready;
  logic         rec_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  ingot_ips dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (1'b0),
    .pix_first      (1'b0),
    .pix_data       (128'd0),
    .pix_ready      (pix_ready),
    .rec_valid      (1'b0),
    .rec_data       (128'd0),
    .rec_ready      (rec_ready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  function automatic integer unknown_bits(input logic [63:0] value);
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  // One line per rising edge, taken once the flops have settled
  integer clk_edge  = 0;
  integer ring_edge = 0;

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    #(SAMPLE_NS);
    $display("CLK %0d %b %b %b %b %0d", clk_edge, rst_n, pix_ready, rec_ready, dec_valid, unknown_bits(dec_data));
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    #(SAMPLE_NS);
    $display("RING %0d %b %b %0d", ring_edge, ring_rst_n, ring_out_valid, unknown_bits({32'd0, ring_out_data}));
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Reset pins change at falling edges of clk, clear of both clocks' rising
  // edges. Each event line carries the rising edges seen so far.
  task automatic next_falling_edge;
    @(negedge clk);
  endtask

  task automatic event_line(input string name);
    $display("EVENT %s %0d %0d", name, clk_edge, ring_edge);
  endtask

  // Power-up order: "together" releases both pins after 4 ring_clk cycles,
  // "shortest" releases rst_n after 4 clk cycles, before the ring reset acts
  string  order;
  integer tries;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    if (order != "together" && order != "shortest") begin
      $display("ERROR unknown order %s", order);
      $finish;
    end

    // Flops and memories start at X, pins idle and out of reset
    repeat (6) next_falling_edge();

    event_line("assert_core");
    event_line("assert_ring");
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    if (order == "shortest") begin
      repeat (4) next_falling_edge();
      event_line("release_core");
      rst_n = 1'b1;
      #(4 * RING_PERIOD_NS - 4 * CLK_PERIOD_NS);
      next_falling_edge();
      event_line("release_ring");
      ring_rst_n = 1'b1;
    end else begin
      #(4 * RING_PERIOD_NS);
      next_falling_edge();
      event_line("release_ring");
      event_line("release_core");
      ring_rst_n = 1'b1;
      rst_n      = 1'b1;
    end
    repeat (150) next_falling_edge();

    // Core alone, entered just after pix_ready was seen high
    tries = 0;
    do begin
      @(posedge clk);
      #(SAMPLE_NS);
      tries = tries + 1;
    end while (pix_ready !== 1'b1 && tries < 64);
    next_falling_edge();
    event_line("assert_core");
    rst_n = 1'b0;
    repeat (4) next_falling_edge();
    event_line("release_core");
    rst_n = 1'b1;
    repeat (100) next_falling_edge();

    // Ring alone
    event_line("assert_ring");
    ring_rst_n = 1'b0;
    #(4 * RING_PERIOD_NS);
    next_falling_edge();
    event_line("release_ring");
    ring_rst_n = 1'b1;
    #(10 * RING_PERIOD_NS);
    next_falling_edge();
    event_line("end");
    $finish;
  end

endmodule
