// =============================================================================
// tb_ips_satd4x4.sv   Unit testbench of the SATD pipeline
// =============================================================================

`timescale 1ns/1ps

module tb_ips_satd4x4;

  localparam int VECTORS = 2000;
  localparam int LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] original = '0;
  logic [127:0] predicted = '0;
  logic         out_valid;
  logic [12:0]  satd;

  ips_satd4x4 u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .original  (original),
    .predicted (predicted),
    .out_valid (out_valid),
    .satd      (satd)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors and scoreboard
  // ---------------------------------------------------------------------------

  logic [271:0] vectors [VECTORS];
  int           expected_index [$];
  int           expected_cycle [$];
  int           cycle = 0;
  int           checked = 0;
  int           errors = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "satd_vectors.hex";
    end
    $readmemh(path, vectors);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: out_valid without input", cycle);
        errors++;
      end else begin
        int index;
        int due;
        index = expected_index.pop_front();
        due = expected_cycle.pop_front();
        if (due != cycle) begin
          $display("ERROR vector %0d: out_valid at cycle %0d, due at %0d", index, cycle, due);
          errors++;
        end
        if (satd !== vectors[index][12:0]) begin
          $display("ERROR vector %0d: satd %0d, expected %0d", index, satd, vectors[index][12:0]);
          errors++;
        end
        checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, so cycle already counts the last rise
  initial begin
    int issued;
    issued = 0;
    repeat (4) @(negedge clk);

    // inputs offered in reset must not come out
    in_valid <= 1'b1;
    repeat (3) @(negedge clk);
    in_valid <= 1'b0;
    rst_n <= 1'b1;
    repeat (8) @(negedge clk);

    while (issued < VECTORS) begin
      if ($urandom_range(3) != 0 || issued < 32) begin
        in_valid <= 1'b1;
        original <= vectors[issued][271:144];
        predicted <= vectors[issued][143:16];
        expected_index.push_back(issued);
        expected_cycle.push_back(cycle + LATENCY);
        issued++;
      end else begin
        in_valid <= 1'b0;
        original <= {4{$urandom()}};
        predicted <= {4{$urandom()}};
      end
      @(negedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    if (expected_index.size() != 0) begin
      $display("ERROR %0d results missing", expected_index.size());
      errors++;
    end
    $display("ips_satd4x4: %0d vectors checked, %0d errors", checked, errors);
    if (errors == 0 && checked == VECTORS) begin
      $display("%0d passed, 0 failed", checked);
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
