// =============================================================================
// tb_ips_compare_tree.sv   Compare tree against the reference model
// =============================================================================

`timescale 1ns/1ps

module tb_ips_compare_tree #(
  parameter bit FINAL = 0
);

  import ips_pkg::*;

  localparam int CASES      = 48;
  localparam int CASE_LINES = 88;
  localparam int CYCLE_LIMIT = FINAL ? 400 : 100;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Cost banks and compare tree
  // ---------------------------------------------------------------------------

  logic         write_enable [3];
  logic [5:0]   write_address [3];
  logic [255:0] write_data [3];
  logic         write_bank;

  logic         read_enable [3];
  logic [5:0]   read_address [3];
  logic [255:0] read_data [3];

  ips_ctx_t ctx;
  logic     start = 1'b0;
  logic     done;
  logic     map_select;
  ips_map_t map;

  for (genvar depth = 0; depth < 3; depth++) begin : g_bank
    ips_cost_store u_cost (
      .clk           (clk),
      .write_enable  (write_enable[depth]),
      .write_bank    (write_bank),
      .write_address (write_address[depth]),
      .write_data    (write_data[depth]),
      .read_enable   (read_enable[depth]),
      .read_bank     (ctx.seq[0]),
      .read_address  (read_address[depth]),
      .read_data     (read_data[depth])
    );
  end

  ips_compare_tree #(
    .FINAL (FINAL)
  ) u_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .start          (start),
    .ctx            (ctx),
    .cost8_read     (read_enable[0]),
    .cost8_address  (read_address[0]),
    .cost8_data     (read_data[0]),
    .cost16_read    (read_enable[1]),
    .cost16_address (read_address[1]),
    .cost16_data    (read_data[1]),
    .cost32_read    (read_enable[2]),
    .cost32_address (read_address[2]),
    .cost32_data    (read_data[2]),
    .done           (done),
    .map_select     (map_select),
    .map            (map)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [511:0] vectors [CASES * CASE_LINES];

  initial begin
    if (FINAL) begin
      $readmemh("tests/unit/ips_compare_tree/compare_vectors_final.hex", vectors);
    end else begin
      $readmemh("tests/unit/ips_compare_tree/compare_vectors_base.hex", vectors);
    end
  end

  int errors = 0;

  task automatic check_map(input string what, input ips_map_t raw, input ips_map_t wanted, input ips_map_t mask);
    ips_map_t seen;
    seen = raw & mask;
    if (seen !== wanted) begin
      errors++;
      $display("FAIL %s", what);
      if (seen.split64 !== wanted.split64) $display("  split64 %b, expected %b", seen.split64, wanted.split64);
      if (seen.split32 !== wanted.split32) $display("  split32 %b, expected %b", seen.split32, wanted.split32);
      if (seen.split16 !== wanted.split16) $display("  split16 %b, expected %b", seen.split16, wanted.split16);
      if (seen.mode64 !== wanted.mode64)   $display("  mode64 %0d, expected %0d", seen.mode64, wanted.mode64);
      if (seen.mode32 !== wanted.mode32)   $display("  mode32 %h, expected %h", seen.mode32, wanted.mode32);
      if (seen.mode16 !== wanted.mode16)   $display("  mode16 %h, expected %h", seen.mode16, wanted.mode16);
      if (seen.mode8 !== wanted.mode8)     $display("  mode8 %h, expected %h", seen.mode8, wanted.mode8);
      if (seen.inside8 !== wanted.inside8) $display("  inside8 %h, expected %h", seen.inside8, wanted.inside8);
    end
  endtask

  // Loads one case's words into the bank of its parity
  task automatic load_case(input int number);
    int base;
    base = number * CASE_LINES;
    write_bank = vectors[base][8];
    for (int unit = 0; unit < 64; unit++) begin
      @(negedge clk);
      write_enable[0]  = 1'b1;
      write_address[0] = 6'(unit);
      write_data[0]    = vectors[base + 1 + unit][255:0];
      write_enable[1]  = unit < 16;
      write_address[1] = 6'(unit);
      write_data[1]    = vectors[base + 65 + (unit % 16)][255:0];
      write_enable[2]  = unit < 5;
      write_address[2] = 6'(unit);
      write_data[2]    = vectors[base + 81 + (unit % 5)][255:0];
    end
    @(negedge clk);
    for (int depth = 0; depth < 3; depth++) begin
      write_enable[depth] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  ips_map_t expected [CASES];
  ips_map_t mask [CASES];
  int       cycles;
  int       longest = 0;
  int       splits = 0;
  int       merges = 0;

  initial begin
    for (int depth = 0; depth < 3; depth++) begin
      write_enable[depth] = 1'b0;
    end
    map_select = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int number = 0; number < CASES; number++) begin
      expected[number] = vectors[number * CASE_LINES + CASE_LINES - 2][339:0];
      mask[number]     = vectors[number * CASE_LINES + CASE_LINES - 1][339:0];
      load_case(number);
      ctx = vectors[number * CASE_LINES][66:0];
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 1000) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      map_select = ctx.seq[0];
      #0.1;
      check_map($sformatf("case %0d: map of CTU (%0d, %0d) in a %0dx%0d picture", number,
                          ctx.ctu_x, ctx.ctu_y, 8 * ctx.width8, 8 * ctx.height8), map, expected[number], mask[number]);
      splits += $countones(expected[number].split16) + $countones(expected[number].split32);
      merges += 20 - $countones(expected[number].split16) - $countones(expected[number].split32);

      // The other parity still holds the map of the case before
      if (number > 0) begin
        map_select = !ctx.seq[0];
        #0.1;
        check_map($sformatf("case %0d: map of the other parity", number), map, expected[number - 1],
                  mask[number - 1]);
      end
    end

    $display("compare cycles %0d, split nodes %0d, unsplit nodes %0d", longest, splits, merges);
    if (longest > CYCLE_LIMIT) begin
      $display("FAIL compare takes %0d cycles", longest);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS ips_compare_tree");
    end else begin
      $display("UNIT FAIL ips_compare_tree: %0d errors", errors);
    end
    $finish;
  end

endmodule
