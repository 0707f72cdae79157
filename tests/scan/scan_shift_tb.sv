// =============================================================================
// scan_shift_tb.sv   Scan shift testbench for stitched netlists
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks shift at 100 MHz in phase, so one cycle count serves all chains.
  // Rising edges fall at 5, 15, 25 ns and so on.
  localparam real PERIOD_NS = 10.0;
  localparam real SAMPLE_NS = 4.0;

  logic clk = 1'b0;

  always begin
    #(PERIOD_NS / 2) clk = 1'b1;
    #(PERIOD_NS / 2) clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // One line per shift cycle, scan_in[7:0] in binary
  localparam int MAX_CYCLES = 65536;

  logic [7:0] pattern [MAX_CYCLES];
  integer     cycles;
  string      pattern_file;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [63:0] dec_data;
  logic [31:0] ring_out_data;
  logic pix_ready;
  logic rec_ready;
  logic dec_valid;
  logic ring_out_valid;

  ingot_ips dut (
    .clk            (clk),
    .rst_n          (1'b1),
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
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // scan_in changes at the falling edge, and scan_out is read 1 ns before the
  // next rising edge. Line OUT n holds scan_out after n rising edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR +pattern and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR cycle count %0d out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(SAMPLE_NS);
      $display("OUT %0d %b", cycle, scan_out);
      #(PERIOD_NS - SAMPLE_NS);
    end
    #(SAMPLE_NS);
    $display("OUT %0d %b", cycles, scan_out);
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
