// =============================================================================
// tb_ips_depth_engine.sv   Unit testbench of the search engines
// =============================================================================

`timescale 1ns/1ps

module tb_ips_depth_engine #(
  parameter int LANES = 16
);

  localparam int MAX_CTUS  = 64;
  localparam int MAX_WORDS = 64 * MAX_CTUS;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  ips_pkg::ips_ctx_t  ctx = '0;
  logic               item_valid = 1'b0;
  logic               item_line = 1'b0;
  logic [3:0]         item_line_index = '0;
  logic [63:0]        item_line_data = '0;
  logic [7:0]         item_tile = '0;
  logic [2:0]         item_mode = '0;
  logic               item_half = 1'b0;
  logic [127:0]       item_tile_data = '0;

  logic [2:0]         cost_write;
  logic [2:0][5:0]    cost_address;
  logic [2:0][255:0]  cost_data;
  logic [2:0]         busy;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Search block
  // ---------------------------------------------------------------------------

  ips_search_engines #(
    .LANES (LANES)
  ) u_search (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .ctx             (ctx),
    .item_valid      (item_valid),
    .item_line       (item_line),
    .item_line_index (item_line_index),
    .item_line_data  (item_line_data),
    .item_tile       (item_tile),
    .item_mode       (item_mode),
    .item_half       (item_half),
    .item_tile_data  (item_tile_data),
    .cost_write      (cost_write),
    .cost_address    (cost_address),
    .cost_data       (cost_data),
    .busy            (busy)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [67:0]  contexts [MAX_CTUS];
  logic [63:0]  lines [12*MAX_CTUS];
  logic [127:0] tiles [256*MAX_CTUS];
  logic [15:0]  aborts [MAX_CTUS];
  logic [263:0] expected8 [MAX_WORDS];
  logic [263:0] expected16 [MAX_WORDS];
  logic [263:0] expected32 [MAX_WORDS];
  int           expected_count [3];
  int           ctu_count;
  string        directory;

  initial begin
    int channel;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    channel = $fopen({directory, "/counts.txt"}, "r");
    if (channel == 0) begin
      $display("ERROR cannot open %s/counts.txt", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    void'($fscanf(channel, "ctus %d\n", ctu_count));
    void'($fscanf(channel, "words8 %d\n", expected_count[0]));
    void'($fscanf(channel, "words16 %d\n", expected_count[1]));
    void'($fscanf(channel, "words32 %d\n", expected_count[2]));
    $fclose(channel);
    $readmemh({directory, "/contexts.hex"}, contexts);
    $readmemh({directory, "/lines.hex"}, lines);
    $readmemh({directory, "/tiles.hex"}, tiles);
    $readmemh({directory, "/aborts.hex"}, aborts);
    $readmemh({directory, "/expected8.hex"}, expected8);
    $readmemh({directory, "/expected16.hex"}, expected16);
    $readmemh({directory, "/expected32.hex"}, expected32);
  end

  // ---------------------------------------------------------------------------
  // Checkers
  // ---------------------------------------------------------------------------

  int  checked [3] = '{0, 0, 0};
  int  errors = 0;
  bit  ignore_words = 1'b0;
  int  gated_cycles [3] = '{0, 0, 0};

  // The engine clock gates must close in the long gaps, or the gaps test nothing
  always @(posedge clk) begin
    if (!u_search.g_engine[0].u_engine.gate_enable) gated_cycles[0]++;
    if (!u_search.g_engine[1].u_engine.gate_enable) gated_cycles[1]++;
    if (!u_search.g_engine[2].u_engine.gate_enable) gated_cycles[2]++;
  end

  always @(posedge clk) begin
    for (int engine = 0; engine < 3; engine++) begin
      if (rst_n && cost_write[engine] && !ignore_words) begin
        if (checked[engine] >= expected_count[engine]) begin
          $display("ERROR engine %0d: unexpected word at address %0d", 8 << engine, cost_address[engine]);
          errors++;
        end else begin
          logic [263:0] want;
          case (engine)
            0:       want = expected8[checked[engine]];
            1:       want = expected16[checked[engine]];
            default: want = expected32[checked[engine]];
          endcase
          if (cost_address[engine] !== want[261:256] || cost_data[engine] !== want[255:0]) begin
            if (errors < 20) begin
              $display("ERROR engine %0d word %0d: address %0d data %h", 8 << engine, checked[engine],
                       cost_address[engine], cost_data[engine]);
              $display("      expected          address %0d data %h", want[261:256], want[255:0]);
            end
            errors++;
          end
          checked[engine]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int sent;
  int abort_at;

  // One item per call, after a random gap; returns 0 once the CTU is cut
  task automatic send_item(input bit line, input int index, input int tile, input int mode, input int half,
                           input int ctu);
    if ($urandom_range(99) < 15) begin
      item_valid <= 1'b0;
      item_tile_data <= {4{$urandom()}};
      repeat ($urandom_range(3, 1)) @(negedge clk);
    end
    if ($urandom_range(999) == 0) begin
      item_valid <= 1'b0;
      repeat (200) @(negedge clk);
    end
    item_valid      <= 1'b1;
    item_line       <= line;
    item_line_index <= 4'(index);
    item_line_data  <= line ? lines[12*ctu + index] : 64'(0);
    item_tile       <= 8'(tile);
    item_mode       <= 3'(mode);
    item_half       <= 1'(half);
    item_tile_data  <= line ? 128'(0) : tiles[256*ctu + tile];
    @(negedge clk);
    sent++;
  endtask

  initial begin
    int halves;
    halves = (LANES == 8) ? 2 : 1;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      sent = 0;
      abort_at = int'(aborts[ctu]);
      ignore_words = (abort_at != 0);
      ctx <= ips_pkg::ips_ctx_t'(contexts[ctu][66:0]);
      for (int index = 0; index < 12; index++) begin
        send_item(1'b1, index, 0, 0, 0, ctu);
      end
      for (int tile = 0; tile < 256 && (abort_at == 0 || sent < abort_at); tile++) begin
        for (int mode = 0; mode < 7; mode++) begin
          for (int half = 0; half < halves; half++) begin
            send_item(1'b0, 0, tile, mode, half, ctu);
          end
        end
      end
      item_valid <= 1'b0;

      if (abort_at != 0) begin
        // core reset in mid-search, then the next CTU starts a picture
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        if (busy !== 3'b000 || cost_write !== 3'b000) begin
          $display("ERROR busy or cost_write during reset");
          errors++;
        end
        rst_n <= 1'b1;
        @(negedge clk);
        ignore_words = 1'b0;
        continue;
      end

      // busy must cover the last item at once, then fall after the last word
      @(negedge clk);
      if (busy !== 3'b111) begin
        $display("ERROR busy %b one cycle after the last item", busy);
        errors++;
      end
      while (busy !== 3'b000) begin
        @(negedge clk);
      end
      repeat ($urandom_range(4)) @(negedge clk);
      ctx <= ips_pkg::ips_ctx_t'({$urandom(), $urandom(), $urandom()});
    end

    repeat (20) @(negedge clk);
    for (int engine = 0; engine < 3; engine++) begin
      if (checked[engine] != expected_count[engine]) begin
        $display("ERROR engine %0d: %0d of %0d words seen", 8 << engine, checked[engine], expected_count[engine]);
        errors++;
      end
    end
    for (int engine = 0; engine < 3; engine++) begin
      if (gated_cycles[engine] == 0) begin
        $display("ERROR engine %0d: clock gate never closed", 8 << engine);
        errors++;
      end
    end
    $display("ips_depth_engine LANES %0d: %0d CTUs, words checked %0d/%0d/%0d, gated cycles %0d/%0d/%0d, %0d errors",
             LANES, ctu_count, checked[0], checked[1], checked[2], gated_cycles[0], gated_cycles[1], gated_cycles[2],
             errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checked[0] + checked[1] + checked[2]);
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
