// =============================================================================
// ingot_ips_tb.sv   Self-checking top-level testbench of Ingot-IPS
// =============================================================================

module ingot_ips_tb;

  // Every delay here derives from the clock period, which is never 0
  /* verilator lint_off ZERODLY */

  // ===========================================================================
  // Settings
  // ===========================================================================

  // The longest legal silence at the ports is a CTU search and compare at 8
  // lanes (under 4,000 cycles), so 20,000 cycles without a transfer is a
  // hang. A ring reset that the case holds counts as progress.
  localparam int          ProgressLimit   = 20000;
  localparam int          QuietCycles     = 5000;
  localparam int          CoreResetCycles = 16;
  localparam int          RingResetCycles = 4;
  localparam int          RingGuardCycles = 3;
  localparam int          SyncRingCycles  = 6;
  localparam int          CoreJudgeCycle  = 6;
  localparam int          RingJudgeCycle  = 3;
  localparam int          TilesPerCtu     = 256;

  // Reference end of a CTU's compare (specification 10.2): the line load,
  // the search at 16 lanes, its drain and the compare take these cycles from
  // the latest of the acceptance of the CTU's last pixel beat, the previous
  // CTU's reference end and, below CTU row 0, the latest end of the
  // bottom-row copy of the CTUs above, LineCopyBound cycles after the
  // acceptance of their last reconstructed beat. A CTU's first unit whose
  // start comes before the reference end is exempt from the repair bound.
  localparam int          CompareEndBase  = 1915;
  localparam int          CompareEndFinal = 2180;
  localparam int          LineCopyBound   = 152;

  // Read of an unused address at hop 0, offered in the first ring cycle after
  // a ring reset. It changes no register, so it cannot disturb the case.
  localparam logic [31:0] RingFillerWord  = 32'h007F_0000;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  real  period_ns = 0.8888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  always #5ns ring_clk = ~ring_clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         pix_valid     = 1'b0;
  logic         pix_first     = 1'b0;
  logic [127:0] pix_data      = '0;
  logic         rec_valid     = 1'b0;
  logic [127:0] rec_data      = '0;
  logic         dec_ready     = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data  = '0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;

  wire          pix_ready;
  wire          rec_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [7:0]   scan_out;

  ingot_ips dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_first      (pix_first),
    .pix_data       (pix_data),
    .pix_ready      (pix_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_ready      (dec_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (mode %0d size %0d x8 %0d y8 %0d ctu %0d,%0d ctu_first %0d pic_first %0d cost %0d)",
                     word, word[5:0], word[7:6], word[10:8], word[13:11],
                     word[22:16], word[29:23], word[14], word[15], word[63:32]);
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  typedef enum int {
    OpRing,
    OpSync,
    OpBeat,
    OpIdle,
    OpCoreReset,
    OpRingReset,
    OpRingResetAsync,
    OpPace,
    OpDrain,
    OpEnd
  } operation_t;

  string        case_name;
  string        case_dir;
  string        revision;
  string        expected_folder;

  int           rec_latency;
  int           pix_gap_pct;
  int           rec_stall_pct;
  int           dec_stall_pct;
  int           seed;

  operation_t   stim_op[$];
  int           stim_value[$];
  logic [127:0] stim_data[$];

  logic [63:0]  expected_word[$];
  int           expected_picture[$];
  int           expected_offset[$];
  int           expected_ref_first[$];
  int           expected_ref_count[$];
  int           ref_beat[$];
  int           ctu_start[$];
  int           expected_count;

  logic [127:0] rec_beat[$];
  int           rec_accept_cycle[$];

  int           cycle_limit;

  function automatic int open_case_file(input string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s/%s", case_dir, name));
    return fd;
  endfunction

  task automatic load_stimulus();
    int           fd;
    int           count;
    string        command;
    int           value;
    logic [127:0] data;
    int           index;

    fd = open_case_file("stim.txt");
    if (failed)
      return;

    // configuration line
    count = $fscanf(fd, "%s %d %d %d %d %d", command, rec_latency, pix_gap_pct,
                    rec_stall_pct, dec_stall_pct, seed);
    if (count != 6 || command != "cfg")
      fail("stim.txt does not start with a complete cfg line");

    // commands
    index = 1;
    while (!failed) begin
      count = $fscanf(fd, "%s", command);
      if (count != 1)
        break;
      value = 0;
      data  = '0;
      case (command)
        "ring":       begin stim_op.push_back(OpRing);      count = $fscanf(fd, "%h", data);             end
        "sync":       begin stim_op.push_back(OpSync);      count = 1;                                   end
        "beat":       begin stim_op.push_back(OpBeat);      count = $fscanf(fd, "%d %h", value, data) - 1; end
        "idle":       begin stim_op.push_back(OpIdle);      count = $fscanf(fd, "%d", value);            end
        "core_reset": begin stim_op.push_back(OpCoreReset); count = $fscanf(fd, "%d", value);            end
        "ring_reset": begin stim_op.push_back(OpRingReset); count = $fscanf(fd, "%d", value);            end
        "ring_reset_async": begin
          stim_op.push_back(OpRingResetAsync);
          count = $fscanf(fd, "%d", value);
        end
        "pace": begin
          // rec_latency, pix_gap_pct, rec_stall_pct and dec_stall_pct, packed
          // in the data word
          stim_op.push_back(OpPace);
          count = $fscanf(fd, "%d %d %d %d", data[127:96], data[95:64], data[63:32], data[31:0]) - 3;
        end
        "drain":      begin stim_op.push_back(OpDrain);     count = 1;                                   end
        "end":        begin stim_op.push_back(OpEnd);       count = 1;                                   end
        default:      fail($sformatf("stim.txt command %0d: unknown command '%s'", index, command));
      endcase
      if (count != 1)
        fail($sformatf("stim.txt command %0d (%s): missing argument", index, command));
      stim_value.push_back(value);
      stim_data.push_back(data);
      index++;
    end
    $fclose(fd);

    if (!failed && (stim_op.size() == 0 || stim_op[stim_op.size() - 1] != OpEnd))
      fail("stim.txt does not close with end");
  endtask

  task automatic load_decisions();
    int          fd;
    int          count;
    logic [63:0] word;
    int          picture;
    int          offset;
    int          references;
    int          beat;

    fd = open_case_file({expected_folder, "dec.txt"});
    if (failed)
      return;

    count = $fscanf(fd, "%d", expected_count);
    if (count != 1)
      fail("dec.txt has no decision count");

    for (int index = 0; index < expected_count && !failed; index++) begin
      count = $fscanf(fd, "%h %d %d %d", word, picture, offset, references);
      if (count != 4) begin
        fail($sformatf("dec.txt holds %0d decisions, its count says %0d", index, expected_count));
        break;
      end
      expected_word.push_back(word);
      expected_picture.push_back(picture);
      expected_offset.push_back(offset);
      expected_ref_first.push_back(ref_beat.size());
      expected_ref_count.push_back(references);
      for (int reference = 0; reference < references; reference++) begin
        count = $fscanf(fd, "%d", beat);
        if (count != 1)
          fail($sformatf("dec.txt decision %0d lists fewer than %0d reference beats", index, references));
        ref_beat.push_back(beat);
      end
      if (word[14])
        ctu_start.push_back(index);
    end
    $fclose(fd);
  endtask

  task automatic load_reconstruction();
    int           fd;
    logic [127:0] beat;

    fd = open_case_file({expected_folder, "rec.txt"});
    if (failed)
      return;

    while ($fscanf(fd, "%h", beat) == 1) begin
      rec_beat.push_back(beat);
      rec_accept_cycle.push_back(-1);
    end
    $fclose(fd);

    foreach (ref_beat[index])
      if (ref_beat[index] < 0 || ref_beat[index] >= rec_beat.size())
        fail($sformatf("dec.txt names reference beat %0d, rec.txt has %0d", ref_beat[index], rec_beat.size()));
  endtask

  // Generous bound on the whole run, from the size of the case
  function automatic int case_cycle_limit();
    int limit;
    limit = 50000 + 64 * rec_beat.size();
    foreach (stim_op[index])
      case (stim_op[index])
        OpBeat:      limit += 64;
        OpIdle:      limit += stim_value[index];
        OpCoreReset: limit += stim_value[index];
        OpRing:      limit += 12;
        OpRingReset: limit += 12 * (stim_value[index] + RingGuardCycles + 2);
        OpRingResetAsync: limit += 12 * (stim_value[index] + RingGuardCycles + 2);
        OpSync:      limit += 12 * (SyncRingCycles + 1);
        default:     limit += 0;
      endcase
    return limit;
  endfunction

  // ===========================================================================
  // Shared state
  // ===========================================================================

  int cycle      = 0;
  int ring_cycle = 0;
  int progress   = 0;

  // pixel side, owned by the stimulus
  int pictures_offered = 0;
  bit discarding       = 1'b1;
  int beat_index       = 0;
  int ctus_fed         = 0;

  // decision side, owned by the core monitor
  int next_expected      = 0;
  int decisions_received = 0;
  int due_base_ctu       = 0;
  int outstanding        = 0;

  // ring side
  bit          ring_item_reset[$];
  logic [31:0] ring_item_value[$];
  int          ring_hold        = RingResetCycles;
  int          ring_guard       = 0;
  int          ring_resets_done = 0;
  int          ring_words_seen  = 0;

  // figures
  int repair_max       = 0;
  int repair_worst     = -1;
  int first_counted    = 0;
  int first_exempt     = 0;
  int first_max        = 0;
  int other_max        = 0;
  int compare_cycles   = CompareEndBase;
  int compare_end_last = -1;
  int above_returned   = -1;
  int last_beat_accept[int];
  bit trace_first      = 1'b0;
  int ctu_last_accept  = -1;
  int ctu_interval_sum = 0;
  int ctu_interval_max = 0;
  int ctu_intervals    = 0;
  bit ring_held        = 1'b0;

  // Decisions before the first one of the next CTU still to be fed are due
  function automatic int due_end();
    if (due_base_ctu + ctus_fed < ctu_start.size())
      return ctu_start[due_base_ctu + ctus_fed];
    return expected_count;
  endfunction

  function automatic int count_returned();
    int returned = 0;
    foreach (rec_accept_cycle[index])
      if (rec_accept_cycle[index] >= 0)
        returned++;
    return returned;
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Inputs change a quarter period after each rising edge and every check
  // samples at the falling edge. Nothing at the ports then moves on an edge
  // that another process also waits for, which keeps Verilator free of races.
  task automatic core_step();
    @(posedge clk);
    #(period_ns * 0.25ns);
  endtask

  task automatic offer_beat(input bit first, input logic [127:0] data, input bit at_once);
    bit accepted;
    int accept_cycle;

    if (!at_once)
      while ($urandom_range(99) < pix_gap_pct)
        core_step();

    pix_valid = 1'b1;
    pix_first = first;
    pix_data  = data;
    if (first)
      pictures_offered++;

    do begin
      accept_cycle = cycle + 1;
      @(negedge clk);
      accepted = rst_n && pix_ready;
      core_step();
    end while (!accepted);

    // acceptance of a CTU's last beat, keyed by the CTU's first decision
    if (!discarding && beat_index == TilesPerCtu - 1 && due_base_ctu + ctus_fed < ctu_start.size())
      last_beat_accept[ctu_start[due_base_ctu + ctus_fed]] = accept_cycle;

    pix_valid = 1'b0;
    pix_first = 1'b0;
    progress++;

    // CTU count as the design sees it, for drain
    if (discarding && first) begin
      discarding = 1'b0;
      beat_index = 0;
    end
    if (!discarding) begin
      beat_index++;
      if (beat_index == TilesPerCtu) begin
        beat_index = 0;
        ctus_fed++;
      end
    end
  endtask

  // An access goes out in the first cycle after every core reset: the next
  // beat when one follows, else a beat without pix_first, which the design
  // must discard.
  task automatic release_core_reset(input int next);
    rst_n = 1'b1;
    if (next < stim_op.size() && stim_op[next] == OpBeat)
      return;
    offer_beat(1'b0, '0, 1'b1);
  endtask

  task automatic core_reset(input int length, input int next);
    rst_n      = 1'b0;
    discarding = 1'b1;
    beat_index = 0;
    ctus_fed   = 0;
    repeat (length)
      core_step();
    release_core_reset(next);
  endtask

  task automatic ring_reset(input int length);
    int target;
    while (ring_hold != 0)
      core_step();
    target = ring_resets_done + 1;
    ring_item_reset.push_back(1'b1);
    ring_item_value.push_back(length);
    while (ring_resets_done < target)
      core_step();
  endtask

  // The ring reset starts on a later ring cycle while the next command runs,
  // so that a beat offered next meets it
  task automatic ring_reset_async(input int length);
    while (ring_hold != 0)
      core_step();
    ring_item_reset.push_back(1'b1);
    ring_item_value.push_back(length);
  endtask

  task automatic ring_sync();
    while (ring_item_reset.size() != 0 || ring_hold != 0 || ring_guard != 0)
      @(posedge ring_clk);
    repeat (SyncRingCycles)
      @(posedge ring_clk);
    core_step();
  endtask

  task automatic drain();
    while (!(next_expected >= due_end() && outstanding == 0))
      core_step();
  endtask

  task automatic finish_case();
    while (!(next_expected >= expected_count && outstanding == 0))
      core_step();
    ring_sync();
    repeat (QuietCycles)
      core_step();
    @(negedge clk);
    if (dec_valid)
      fail($sformatf("cycle %0d: decision %s offered after the last expected one", cycle, describe(dec_data)));
    if (failed)
      return;

    $display("decisions received %0d of %0d, reconstructed beats returned %0d, ring words checked %0d",
             decisions_received, expected_count, count_returned(), ring_words_seen);
    if (repair_worst >= 0)
      $display("longest 8x8 repair at decision %0d: %s", repair_worst, describe(expected_word[repair_worst]));
    $display("8x8 repair: %0d cycles at most for the first unit of a CTU (%0d counted, %0d exempt), %0d for the others",
             first_max, first_counted, first_exempt, other_max);
    $display("FIGURE repair_cycles %0d", repair_max);
    if (ctu_intervals > 0) begin
      $display("FIGURE ctu_cycles %0d", (ctu_interval_sum + ctu_intervals / 2) / ctu_intervals);
      $display("FIGURE ctu_max_cycles %0d", ctu_interval_max);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_case();
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case= given");
      return;
    end
    if (!$value$plusargs("case_root=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};

    // The final revision shares the stimulus and has its own expected files
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    if (revision == "final") begin
      expected_folder = "final/";
      compare_cycles  = CompareEndFinal;
    end else if (revision != "base") begin
      fail($sformatf("unknown revision '%s'", revision));
      return;
    end

    load_stimulus();
    if (!failed)
      load_decisions();
    if (!failed)
      load_reconstruction();
    if (failed)
      return;
    cycle_limit = case_cycle_limit();
    trace_first = $test$plusargs("trace_first");
    void'($urandom(seed));
    $display("case %s, %s revision: %0d commands, %0d decisions, %0d reconstructed beats, rec_latency %0d",
             case_name, revision, stim_op.size(), expected_count, rec_beat.size(), rec_latency);

    // power-on reset of the core, the ring driver releases its own
    #(period_ns * 0.25ns);
    repeat (CoreResetCycles)
      core_step();
    release_core_reset(0);

    foreach (stim_op[index]) begin
      if (failed)
        return;
      case (stim_op[index])
        OpRing: begin
          ring_item_reset.push_back(1'b0);
          ring_item_value.push_back(stim_data[index][31:0]);
        end
        OpSync:      ring_sync();
        OpBeat:      offer_beat(stim_value[index][0], stim_data[index], index == 0 || stim_op[index - 1] == OpCoreReset);
        OpIdle: begin
          repeat (stim_value[index]) begin
            core_step();
            progress++;
          end
        end
        OpCoreReset: core_reset(stim_value[index], index + 1);
        OpRingReset: ring_reset(stim_value[index]);
        OpRingResetAsync: ring_reset_async(stim_value[index]);
        OpPace: begin
          rec_latency   = stim_data[index][127:96];
          pix_gap_pct   = stim_data[index][95:64];
          rec_stall_pct = stim_data[index][63:32];
          dec_stall_pct = stim_data[index][31:0];
        end
        OpDrain:     drain();
        OpEnd:       finish_case();
        default:     fail("unknown operation");
      endcase
      progress++;
    end
  endtask

  initial
    run_case();

  // ===========================================================================
  // Core monitor and transform stand-in
  // ===========================================================================

  bit           reset_last      = 1'b1;
  int           reset_age       = 0;
  int           release_age     = 8;
  bit           dec_waiting     = 1'b0;
  logic [63:0]  dec_held        = '0;
  int           dec_shown_cycle = 0;
  int           previous_accept = -1;
  int           progress_seen   = 0;
  int           progress_cycle  = 0;

  int           unit_line[$];
  int           unit_beats[$];
  int           unit_accept[$];
  int           beat_in_unit    = 0;

  logic         rec_valid_next  = 1'b0;
  logic [127:0] rec_data_next   = '0;
  logic         dec_ready_next  = 1'b1;

  // Reference end of the compare of the CTU whose first decision is index
  function automatic int compare_end_bound(input int index);
    int          ready;
    int          position;
    int          last;
    int          line;
    logic [63:0] word;
    logic [63:0] above;

    if (!last_beat_accept.exists(index)) begin
      fail($sformatf("decision %0d opens a CTU whose last pixel beat was never accepted", index));
      return 0;
    end
    ready = last_beat_accept[index] > compare_end_last ? last_beat_accept[index] : compare_end_last;
    above_returned = -1;

    word     = expected_word[index];
    position = 0;
    while (position < ctu_start.size() && ctu_start[position] != index)
      position++;
    for (int earlier = position - 1; earlier >= 0 && word[29:23] != 0; earlier--) begin
      if (expected_picture[ctu_start[earlier]] != expected_picture[index])
        break;
      above = expected_word[ctu_start[earlier]];
      if (above[29:23] == word[29:23] - 1 && (above[22:16] == word[22:16] || above[22:16] == word[22:16] + 1)) begin
        last = ctu_start[earlier + 1] - 1;
        line = expected_offset[last] + (1 << (2 * expected_word[last][7:6] + 2)) - 1;
        if (rec_accept_cycle[line] < 0) begin
          fail($sformatf("decision %0d opens a CTU before the last beat of the CTU above (%s) was returned",
                         index, describe(above)));
          return 0;
        end
        if (rec_accept_cycle[line] > above_returned)
          above_returned = rec_accept_cycle[line];
        if (rec_accept_cycle[line] + LineCopyBound > ready)
          ready = rec_accept_cycle[line] + LineCopyBound;
      end
    end
    return ready + compare_cycles;
  endfunction

  task automatic accept_decision();
    int          index;
    logic [63:0] word;
    int          start;
    int          latency;
    int          beats;
    int          compare_end;

    index = next_expected;
    if (index >= expected_count) begin
      fail($sformatf("cycle %0d: decision %s accepted, but all %0d expected decisions were already received",
                     cycle, describe(dec_data), expected_count));
      return;
    end
    word = expected_word[index];
    if (dec_data !== word) begin
      fail($sformatf("cycle %0d: decision %0d of %0d differs\n  expected %s\n  received %s",
                     cycle, index, expected_count, describe(word), describe(dec_data)));
      return;
    end

    // reference end of the compare of a new CTU
    if (word[14]) begin
      compare_end = compare_end_bound(index);
      if (failed)
        return;
      compare_end_last = compare_end;
    end

    // repair latency of an 8x8 unit
    if (word[7:6] == 2'd0) begin
      start = previous_accept;
      for (int reference = 0; reference < expected_ref_count[index]; reference++)
        if (rec_accept_cycle[ref_beat[expected_ref_first[index] + reference]] > start)
          start = rec_accept_cycle[ref_beat[expected_ref_first[index] + reference]];
      if (start >= 0) begin
        latency = dec_shown_cycle > start ? dec_shown_cycle - start : 0;
        if (word[14] && trace_first)
          $display("first unit %0d (ctu %0d,%0d): last beat %0d, above %0d, start %0d, compare end %0d, valid %0d, %0s %0d",
                   index, word[22:16], word[29:23], last_beat_accept[index], above_returned, start,
                   compare_end, dec_shown_cycle, compare_end > start ? "exempt" : "counted", latency);
        if (word[14] && compare_end > start) begin
          first_exempt++;
        end else begin
          if (word[14]) begin
            first_counted++;
            first_max = latency > first_max ? latency : first_max;
          end else begin
            other_max = latency > other_max ? latency : other_max;
          end
          if (latency > repair_max || repair_worst < 0) begin
            repair_max   = latency;
            repair_worst = index;
          end
        end
      end
    end

    // CTU interval, unless a ring reset closed the pixel port in it
    if (word[14]) begin
      if (ctu_last_accept >= 0 && !ring_held) begin
        ctu_interval_sum += cycle - ctu_last_accept;
        ctu_intervals++;
        if (cycle - ctu_last_accept > ctu_interval_max)
          ctu_interval_max = cycle - ctu_last_accept;
      end
      ctu_last_accept = cycle;
      ring_held       = 1'b0;
    end

    // reconstructed beats to return
    beats = 1 << (2 * word[7:6] + 2);
    if (expected_offset[index] < 0 || expected_offset[index] + beats > rec_beat.size()) begin
      fail($sformatf("decision %0d needs rec.txt lines %0d to %0d, rec.txt has %0d",
                     index, expected_offset[index], expected_offset[index] + beats - 1, rec_beat.size()));
      return;
    end
    unit_line.push_back(expected_offset[index]);
    unit_beats.push_back(beats);
    unit_accept.push_back(cycle);
    outstanding += beats;

    previous_accept = cycle;
    decisions_received++;
    next_expected++;
    progress++;
  endtask

  task automatic skip_pictures_in_flight();
    while (next_expected < expected_count && expected_picture[next_expected] < pictures_offered)
      next_expected++;
    due_base_ctu = 0;
    while (due_base_ctu < ctu_start.size() && ctu_start[due_base_ctu] < next_expected)
      due_base_ctu++;
  endtask

  always @(negedge clk) begin : core_monitor
    int earliest;

    cycle++;

    // outputs during and after reset, held decisions, rec_ready
    if (cycle >= CoreJudgeCycle) begin
      // The port flops follow the two-stage reset synchronizer: 0 from the
      // third edge after rst_n falls, and for three samples after it rises.
      if (((!rst_n && reset_age >= 3) || (rst_n && release_age <= 2)) && (pix_ready || rec_ready || dec_valid))
        fail($sformatf("cycle %0d: pix_ready %b rec_ready %b dec_valid %b with the core in reset (rst_n %b)",
                       cycle, pix_ready, rec_ready, dec_valid, rst_n));
      if (rst_n && dec_waiting && !(dec_valid && dec_data == dec_held))
        fail($sformatf("cycle %0d: decision %s withdrawn or changed before it was accepted (now valid %b, %016h)",
                       cycle, describe(dec_held), dec_valid, dec_data));
      if (rst_n && rec_ready && outstanding == 0)
        fail($sformatf("cycle %0d: rec_ready is 1 with no accepted decision awaiting beats", cycle));
    end

    if (!rst_n) begin
      // core reset drops the stand-in and the pictures in flight
      unit_line.delete();
      unit_beats.delete();
      unit_accept.delete();
      beat_in_unit    = 0;
      outstanding     = 0;
      dec_waiting     = 1'b0;
      previous_accept = -1;
      ctu_last_accept = -1;
      compare_end_last = -1;
      skip_pictures_in_flight();
      rec_valid_next  = 1'b0;
      dec_ready_next  = 1'b1;
    end else begin
      // returned beat
      if (rec_valid && rec_ready && unit_line.size() != 0) begin
        rec_accept_cycle[unit_line[0] + beat_in_unit] = cycle;
        beat_in_unit++;
        outstanding--;
        progress++;
        if (beat_in_unit == unit_beats[0]) begin
          void'(unit_line.pop_front());
          void'(unit_beats.pop_front());
          void'(unit_accept.pop_front());
          beat_in_unit = 0;
        end
      end

      // decision on the port
      if (dec_valid && !dec_waiting)
        dec_shown_cycle = cycle;
      if (dec_valid && dec_ready)
        accept_decision();
      dec_waiting = dec_valid && !dec_ready;
      dec_held    = dec_data;

      // next beat of the stand-in, the last one rec_latency cycles after acceptance
      if (rec_valid && !rec_ready) begin
        rec_valid_next = 1'b1;
      end else if (unit_line.size() != 0) begin
        earliest = unit_accept[0] + rec_latency - (unit_beats[0] - 1 - beat_in_unit);
        rec_valid_next = cycle + 1 >= earliest && $urandom_range(99) >= rec_stall_pct;
        rec_data_next  = rec_beat[unit_line[0] + beat_in_unit];
      end else begin
        rec_valid_next = 1'b0;
      end

      dec_ready_next = reset_last || $urandom_range(99) >= dec_stall_pct;
    end
    reset_last = !rst_n;
    reset_age   = rst_n ? 0 : reset_age + 1;
    release_age = !rst_n ? 0 : (release_age < 8 ? release_age + 1 : release_age);

    // watchdog
    if (progress != progress_seen) begin
      progress_seen  = progress;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > ProgressLimit) begin
      fail($sformatf("cycle %0d: no progress for %0d cycles; next expected decision %0d of %0d (%s), %0d beats outstanding, pix_valid %b pix_ready %b",
                     cycle, ProgressLimit, next_expected, expected_count,
                     next_expected < expected_count ? describe(expected_word[next_expected]) : "none",
                     outstanding, pix_valid, pix_ready));
    end
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail($sformatf("cycle %0d: case still running beyond its bound of %0d cycles", cycle, cycle_limit));
  end

  always @(posedge clk) begin : core_driver
    #(period_ns * 0.25ns);
    rec_valid = rec_valid_next;
    rec_data  = rec_data_next;
    dec_ready = dec_ready_next;
  end

  // ===========================================================================
  // Ring driver
  // ===========================================================================

  always @(posedge ring_clk) begin : ring_driver
    #2.5ns;
    ring_in_valid = 1'b0;
    if (ring_hold > 0) begin
      ring_hold--;
      ring_held = 1'b1;
      progress++;
      if (ring_hold == 0) begin
        ring_rst_n    = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data  = RingFillerWord;
        ring_guard    = RingGuardCycles;
        ring_resets_done++;
      end
    end else if (ring_guard > 0) begin
      ring_guard--;
    end else if (ring_item_reset.size() != 0) begin
      if (ring_item_reset.pop_front()) begin
        ring_rst_n = 1'b0;
        ring_hold  = ring_item_value.pop_front();
        if (ring_hold < 1)
          ring_hold = 1;
      end else begin
        ring_in_valid = 1'b1;
        ring_in_data  = ring_item_value.pop_front();
      end
      progress++;
    end
  end

  // ===========================================================================
  // Ring monitor
  // ===========================================================================

  // Register model of the node, for read-back at hop 0
  localparam logic [15:0] RegisterMask  [6] = '{16'h00FF, 16'h000F, 16'h000F, 16'h000F, 16'h1FF8, 16'h1FF8};
  localparam logic [15:0] RegisterReset [6] = '{16'd16, 16'd3, 16'd3, 16'd5, 16'd1920, 16'd1080};

  logic [15:0] staging   [6] = RegisterReset;
  logic [15:0] committed [6] = RegisterReset;

  // history, index 0 is the current ring cycle
  bit          ring_reset_history [5] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
  bit          ring_valid_history [3] = '{1'b0, 1'b0, 1'b0};
  logic [31:0] ring_data_history  [3] = '{32'h0, 32'h0, 32'h0};

  function automatic logic [15:0] register_read(input logic [6:0] address);
    if (address <= 7'h05)
      return staging[address[2:0]];
    if (address >= 7'h10 && address <= 7'h15)
      return committed[address[2:0]];
    return 16'h0000;
  endfunction

  function automatic void register_write(input logic [6:0] address, input logic [15:0] data);
    if (address <= 7'h05)
      staging[address[2:0]] = data & RegisterMask[address[2:0]];
    else if (address == 7'h06)
      committed = staging;
  endfunction

  always @(negedge ring_clk) begin : ring_monitor
    logic [31:0] word;
    logic [31:0] expected;
    bit          window_clean;

    ring_cycle++;

    for (int age = 4; age > 0; age--)
      ring_reset_history[age] = ring_reset_history[age - 1];
    ring_reset_history[0] = !ring_rst_n;
    for (int age = 2; age > 0; age--) begin
      ring_valid_history[age] = ring_valid_history[age - 1];
      ring_data_history[age]  = ring_data_history[age - 1];
    end
    ring_valid_history[0] = ring_in_valid;
    ring_data_history[0]  = ring_in_data;

    // A word offered two cycles ago must come out now, unless a ring reset
    // touched the two cycles either side of its offer.
    window_clean = 1'b1;
    foreach (ring_reset_history[age])
      if (ring_reset_history[age])
        window_clean = 1'b0;

    if (ring_cycle >= RingJudgeCycle) begin
      if (ring_reset_history[0] && ring_reset_history[1] && ring_reset_history[2] && ring_reset_history[3] && ring_out_valid)
        fail($sformatf("ring cycle %0d: ring_out_valid is 1 with the ring in reset", ring_cycle));
      else if (window_clean) begin
        word = ring_data_history[2];
        if (ring_out_valid != ring_valid_history[2]) begin
          fail($sformatf("ring cycle %0d: ring_out_valid %b, but the word offered two cycles before had valid %b (%08h)",
                         ring_cycle, ring_out_valid, ring_valid_history[2], word));
        end else if (ring_valid_history[2]) begin
          expected = {word[31:24] - 8'd1, word[23:0]};
          if (word[31:24] == 8'd0 && !word[23])
            expected[15:0] = register_read(word[22:16]);
          if (ring_out_data !== expected)
            fail($sformatf("ring cycle %0d: word %08h forwarded as %08h, expected %08h",
                           ring_cycle, word, ring_out_data, expected));
          if (word[31:24] == 8'd0 && word[23])
            register_write(word[22:16], word[15:0]);
          ring_words_seen++;
        end
      end
    end

    if (!ring_rst_n) begin
      staging   = RegisterReset;
      committed = RegisterReset;
    end
  end

  /* verilator lint_on ZERODLY */

endmodule
