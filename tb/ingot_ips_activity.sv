// =============================================================================
// ingot_ips_activity.sv   Clock gate and SRAM enable activity checks
// =============================================================================

// ===========================================================================
// Shared counters
// ===========================================================================

package ips_activity_pkg;

  // Set by the checker at each rising edge of clk, read by the probes at the
  // falling edge that follows
  bit judge_open  = 1'b0;
  bit counting    = 1'b0;

  int gate_edges  [string];
  int gate_missed [string];
  int gate_first_miss [string];
  int macro_reads [string];
  int macro_writes[string];
  int edge_index  = 0;

  // Path of the wrapper below dut, the same in the RTL and in a flattened
  // netlist, where it is one escaped name. The simulator replaces the end of
  // a very long flattened name by a hash, so such a gate is only marked as
  // hashed and its rule is checked on the sum of all hashed gates.
  function automatic string wrapper_name(input string path);
    string name;
    int    start;
    int    stop;
    int    dots;
    name = "";
    foreach (path[index])
      if (path[index] != "\\" && path[index] != " ")
        name = {name, string'(path[index])};
    start = 0;
    for (int index = 0; index + 5 <= name.len(); index++) begin
      if (name.substr(index, index + 4) == ".dut.")
        start = index + 5;
      if (name.substr(index, index + 4) == "_Vhsh")
        return {"hashed:", name.substr(start, name.len() - 1)};
    end
    stop = name.len();
    dots = 0;
    for (int index = name.len() - 1; index > start && dots < 2; index--)
      if (name[index] == ".") begin
        stop = index;
        dots++;
      end
    return name.substr(start, stop - 1);
  endfunction

endpackage

// ===========================================================================
// Probes
// ===========================================================================

module ips_gate_probe (
  input CLK,
  input ENA,
  input SE,
  input GCLK
);

  string name;
  bit    pulsed = 1'b0;

  initial begin
    name = ips_activity_pkg::wrapper_name($sformatf("%m"));
    ips_activity_pkg::gate_edges[name]  = 0;
    ips_activity_pkg::gate_missed[name] = 0;
  end

  always @(posedge GCLK)
    pulsed = 1'b1;

  always @(negedge CLK) begin
    if (ips_activity_pkg::judge_open) begin
      if (!pulsed) begin
        if (ips_activity_pkg::gate_missed[name] == 0)
          ips_activity_pkg::gate_first_miss[name] = ips_activity_pkg::edge_index;
        ips_activity_pkg::gate_missed[name]++;
      end
    end else if (ips_activity_pkg::counting && pulsed) begin
      ips_activity_pkg::gate_edges[name]++;
    end
    pulsed = 1'b0;
  end

endmodule

module ips_macro_probe (
  input clk,
  input ce_in,
  input we_in
);

  string name;

  initial begin
    name = ips_activity_pkg::wrapper_name($sformatf("%m"));
    ips_activity_pkg::macro_reads[name]  = 0;
    ips_activity_pkg::macro_writes[name] = 0;
  end

  always @(negedge clk)
    if (ips_activity_pkg::counting && !ips_activity_pkg::judge_open && ce_in === 1'b1) begin
      if (we_in)
        ips_activity_pkg::macro_writes[name]++;
      else
        ips_activity_pkg::macro_reads[name]++;
    end

endmodule

bind ICGx1_ASAP7_75t_R ips_gate_probe  u_activity_probe (.*);
bind fakeram7_64x256   ips_macro_probe u_activity_probe (.*);
bind fakeram_256x64    ips_macro_probe u_activity_probe (.*);

// ===========================================================================
// Checker
// ===========================================================================

module ips_activity_check (
  input logic        clk,
  input logic        rst_n,
  input logic        pix_valid,
  input logic        pix_first,
  input logic        pix_ready,
  input logic        rec_valid,
  input logic        rec_ready,
  input logic        dec_valid,
  input logic        dec_ready,
  input logic [63:0] dec_data,
  input bit          failed
);

  // The enable flops take the reset one cycle after the two-flop
  // synchronizer, so every gate opens on the fourth edge at which rst_n is
  // low and closes after the third edge past its release.
  localparam int TilesPerCtu      = 256;
  localparam int ResetOpenAfter   = 4;
  localparam int ReleaseOpenEdges = 3;

  // ---------------------------------------------------------------------------
  // Port events of the current epoch (since the last core reset)
  // ---------------------------------------------------------------------------

  int beats;
  int taken;
  int even_taken;
  bit discarding;
  int ctus;
  int decisions;
  int units [4];
  int tiles_decided;
  int rec_beats;
  int pictures;
  int ctu_rows [$];
  int ctu_picture [$];
  int picture_last_row [$];

  function automatic void clear_events();
    beats         = 0;
    taken         = 0;
    even_taken    = 0;
    discarding    = 1'b1;
    ctus          = 0;
    decisions     = 0;
    units         = '{0, 0, 0, 0};
    tiles_decided = 0;
    rec_beats     = 0;
    pictures      = 0;
    ctu_rows.delete();
    ctu_picture.delete();
    picture_last_row.delete();
  endfunction

  initial
    clear_events();

  // CTUs whose bottom row is copied: every CTU above its picture's last row
  function automatic int copied_ctus();
    int copied = 0;
    foreach (ctu_rows[index])
      if (ctu_rows[index] < picture_last_row[ctu_picture[index]])
        copied++;
    return copied;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset window
  // ---------------------------------------------------------------------------

  int low_run   = 0;
  int high_run  = 0;
  int last_low  = 0;
  bit started   = 1'b0;
  bit judge_next = 1'b0;
  bit count_next = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0)
        last_low = low_run;
      low_run = 0;
      high_run++;
    end
    judge_next = (!rst_n && low_run >= ResetOpenAfter)
              || (rst_n && high_run <= ReleaseOpenEdges && last_low >= ResetOpenAfter);
    if (judge_next && !ips_activity_pkg::judge_open && started)
      close_epoch();
    if (judge_next)
      started = 1'b1;
    count_next = started && !judge_next;

    if (rst_n && started) begin
      if (pix_valid && pix_ready)
        take_beat();
      if (dec_valid && dec_ready)
        take_decision();
      if (rec_valid && rec_ready)
        rec_beats++;
    end
  end

  always @(posedge clk) begin
    ips_activity_pkg::judge_open = judge_next;
    ips_activity_pkg::counting   = count_next;
    ips_activity_pkg::edge_index++;
  end

  task automatic take_beat();
    beats++;
    if (discarding && pix_first)
      discarding = 1'b0;
    if (!discarding) begin
      if (taken % 2 == 0)
        even_taken++;
      taken++;
      if (taken % TilesPerCtu == 0)
        ctus++;
    end
  endtask

  task automatic take_decision();
    int size;
    size = dec_data[7:6];
    decisions++;
    units[size]++;
    tiles_decided += 1 << (2 * size + 2);
    if (dec_data[15])
      pictures++;
    if (dec_data[14]) begin
      ctu_rows.push_back(dec_data[29:23]);
      ctu_picture.push_back(pictures - 1);
      if (picture_last_row.size() < pictures)
        picture_last_row.push_back(0);
      if (dec_data[29:23] > picture_last_row[pictures - 1])
        picture_last_row[pictures - 1] = dec_data[29:23];
    end
  endtask

  string broken_earlier = "";

  task automatic close_epoch();
    if (broken_earlier == "") begin
      broken = "";
      judge_epoch(1'b0);
      if (broken != "")
        broken_earlier = {broken, " (before a core reset)"};
    end
    clear_events();
    foreach (ips_activity_pkg::gate_edges[name])
      ips_activity_pkg::gate_edges[name] = 0;
    foreach (ips_activity_pkg::macro_reads[name]) begin
      ips_activity_pkg::macro_reads[name]  = 0;
      ips_activity_pkg::macro_writes[name] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rules
  // ---------------------------------------------------------------------------

  localparam int GateCount  = 145;
  localparam int MacroCount = 16;

  // Edges per CTU searched, for each gate of the search
  int per_ctu [string];

  initial begin
    per_ctu["u_ctu_control.u_tile_gate"]                 = 256;
    per_ctu["u_search.u_data_gate"]                      = 268;
    per_ctu["u_search.u_total_gate"]                     = 256;
    per_ctu["u_search.u_store.g_column[0].u_gate"]         = 3;
    per_ctu["u_search.u_store.g_column[0].u_segment_gate"] = 3;
    per_ctu["u_search.u_store.g_column[1].u_gate"]         = 3;
    per_ctu["u_search.u_store.g_column[1].u_segment_gate"] = 3;
    per_ctu["u_search.u_store.g_column[2].u_gate"]         = 1;
    per_ctu["u_search.u_store.g_column[2].u_segment_gate"] = 1;
    for (int group = 0; group < 8; group++) begin
      per_ctu[$sformatf("u_search.u_store.g_pending[%0d].u_bottom_gate", group)] = 7;
      per_ctu[$sformatf("u_search.u_store.g_pending[%0d].u_right_gate", group)]  = 4;
    end
    for (int segment = 0; segment < 4; segment++) begin
      per_ctu[$sformatf("u_search.u_store.g_pending_segment[%0d].u_bottom_gate", segment)] = 7;
      per_ctu[$sformatf("u_search.u_store.g_pending_segment[%0d].u_right_gate", segment)]  = 4;
    end
    for (int row = 0; row < 2; row++)
      per_ctu[$sformatf("u_search.u_store.g_row[%0d].u_gate", row)] = 2;
    per_ctu["u_search.u_store.u_line_corner_gate"]       = 1;
    per_ctu["u_search.u_store.u_left_corner_gate"]       = 1;
    per_ctu["u_search.u_store.u_inner_corner_gate"]      = 1;

    for (int engine = 0; engine < 3; engine++) begin
      string unit;
      unit = $sformatf("u_search.g_engine[%0d].u_engine.", engine);
      per_ctu[{unit, "u_clock_gate"}]                          = (engine == 2) ? 3616 : 3609;
      per_ctu[{unit, "g_half_satd.u_satd.u_upper_gate"}]       = 1792;
      per_ctu[{unit, "g_half_satd.u_satd.u_lower_gate"}]       = 1792;
      per_ctu[{unit, "u_cost.u_sum_gate"}]                     = 1792;
      per_ctu[{unit, "u_cost.u_best_gate"}]                    = (engine == 0) ? 448 : (engine == 1) ? 112 : 35;
      per_ctu[{unit, "u_reference.g_first_register.u_first_gate"}] = 769;
      per_ctu[{unit, "u_reference.u_latch_gate"}]              = 512;
      per_ctu[{unit, "u_reference.u_planar_gate"}]             = 512;
      per_ctu[{unit, "u_reference.u_term_gate"}]               = 512;
      per_ctu[{unit, "u_reference.u_resolve_gate"}]            = 1280;
      per_ctu[{unit, "u_reference.u_window_gate"}]             = 1536;
      if (engine == 2) begin
        per_ctu[{unit, "u_cost.g_whole_ctu.u_ctu_sum_gate"}]   = 35;
      end else begin
        // sibling registers: 2 groups and 1 segment in the 8x8 engine, 4 and 2 in the 16x16
        for (int sibling = 0; sibling < 3 * (engine + 1); sibling++) begin
          string register;
          register = (sibling < 2 * (engine + 1)) ? $sformatf("u_reference.g_siblings.g_group[%0d].", sibling)
                                                  : $sformatf("u_reference.g_siblings.g_segment[%0d].", sibling - 2 * (engine + 1));
          per_ctu[{unit, register, "u_first_gate"}]  = (engine == 0) ? 16 : 4;
          per_ctu[{unit, register, "u_second_gate"}] = (engine == 0) ? 16 : 4;
          per_ctu[{unit, register, "u_right_gate"}]  = (engine == 0) ? 32 : 8;
        end
      end
    end
  end

  // Generate indices that the rules do not tell apart
  function automatic string pattern_of(input string name);
    string result;
    string word;
    int    index;
    result = "";
    word   = "";
    index  = 0;
    while (index < name.len()) begin
      if (name[index] == "[" && (word == "g_group" || word == "g_segment" || word == "g_pending"
                                 || word == "g_pending_segment" || word == "g_row" || word == "g_map"
                                 || word == "g_queue" || word == "g_candidate")) begin
        result = {result, "[*]"};
        while (index < name.len() && name[index] != "]")
          index++;
      end else begin
        result = {result, string'(name[index])};
        word   = (name[index] == ".") ? "" : {word, string'(name[index])};
      end
      index++;
    end
    return result;
  endfunction

  int gate_sum  [string];
  int read_sum  [string];
  int write_sum [string];

  function automatic void sum_groups();
    gate_sum.delete();
    read_sum.delete();
    write_sum.delete();
    foreach (ips_activity_pkg::gate_edges[name]) begin
      if (!gate_sum.exists(pattern_of(name)))
        gate_sum[pattern_of(name)] = 0;
      gate_sum[pattern_of(name)] += ips_activity_pkg::gate_edges[name];
    end
    foreach (ips_activity_pkg::macro_reads[name]) begin
      string store;
      int    cut;
      cut = name.len();
      foreach (name[index])
        if (name[index] == ".")
          cut = index;
      store = name.substr(0, cut - 1);
      if (!read_sum.exists(store)) begin
        read_sum[store]  = 0;
        write_sum[store] = 0;
      end
      read_sum[store]  += ips_activity_pkg::macro_reads[name];
      write_sum[store] += ips_activity_pkg::macro_writes[name];
    end
  endfunction

  // The first broken rule, or an empty string. An epoch that a reset cut
  // short is held to each count as an upper bound only.
  string broken;

  function automatic void expect_count(input string what, input int seen, input int low, input int high);
    if (broken == "" && (seen < low || seen > high))
      broken = (low == high) ? $sformatf("%s: %0d, expected %0d", what, seen, low)
                             : $sformatf("%s: %0d, expected %0d to %0d", what, seen, low, high);
  endfunction

  function automatic void judge_epoch(input bit whole);
    int    low;
    int    copied;
    string kind;
    int    hashed_gates;
    int    hashed_edges;
    int    missing_gates;
    int    missing_edges;

    sum_groups();
    copied = whole ? copied_ctus() : ctu_rows.size();

    // every gate is known to a rule
    hashed_gates = 0;
    hashed_edges = 0;
    foreach (ips_activity_pkg::gate_edges[name]) begin
      kind = pattern_of(name);
      if (kind.substr(0, 6) == "hashed:") begin
        hashed_gates++;
        hashed_edges += ips_activity_pkg::gate_edges[name];
      end else if (!per_ctu.exists(name) && kind.substr(0, 8) != "u_compare" && kind.substr(0, 9) != "u_recon_in"
                   && kind.substr(0, 9) != "u_pixel_in" && kind.substr(0, 7) != "u_repair" && kind != "u_config_sync.u_load_gate") begin
        expect_count({"gate without a rule ", name}, 1, 0, 0);
      end
    end

    // search, with the gates whose names were hashed taken together
    missing_gates = 0;
    missing_edges = 0;
    foreach (per_ctu[name]) begin
      if (ips_activity_pkg::gate_edges.exists(name)) begin
        low = whole ? per_ctu[name] * ctus : 0;
        expect_count({"gate ", name}, ips_activity_pkg::gate_edges[name], low, per_ctu[name] * ctus);
      end else begin
        missing_gates++;
        missing_edges += per_ctu[name] * ctus;
      end
    end
    expect_count("search gates with hashed names", hashed_gates, missing_gates, missing_gates);
    expect_count("edges of the search gates with hashed names", hashed_edges, whole ? missing_edges : 0, missing_edges);

    // compare, both maps together
    expect_count("gate u_compare.g_map[*].u_gate8",  gate_sum["u_compare.g_map[*].u_gate8"],  whole ? 64 * ctus : 0, 64 * ctus);
    expect_count("gate u_compare.g_map[*].u_gate16", gate_sum["u_compare.g_map[*].u_gate16"], whole ? 16 * ctus : 0, 16 * ctus);
    expect_count("gate u_compare.g_map[*].u_gate32", gate_sum["u_compare.g_map[*].u_gate32"], whole ? 4 * ctus : 0,  4 * ctus);
    expect_count("gate u_compare.g_map[*].u_gate64", gate_sum["u_compare.g_map[*].u_gate64"], whole ? ctus : 0,      ctus);

    // pixel port
    expect_count("gate u_pixel_in.u_beat_gate", gate_sum["u_pixel_in.u_beat_gate"], whole ? beats : 0,      beats);
    expect_count("gate u_pixel_in.u_even_gate", gate_sum["u_pixel_in.u_even_gate"], whole ? even_taken : 0, even_taken);

    // reconstructed port
    expect_count("gate u_recon_in.g_queue[*].u_gate", gate_sum["u_recon_in.g_queue[*].u_gate"], whole ? decisions : 0, decisions);
    expect_count("gate u_recon_in.u_column_gate", gate_sum["u_recon_in.u_column_gate"], whole ? rec_beats / 4 : 0, rec_beats / 4);
    expect_count("gate u_recon_in.u_row_gate",    gate_sum["u_recon_in.u_row_gate"],    whole ? rec_beats / 4 : 0, rec_beats / 4);
    expect_count("gate u_recon_in.u_orig_column_gate", gate_sum["u_recon_in.u_orig_column_gate"], whole ? 15 * units[3] : 0, 15 * units[3]);
    expect_count("gate u_recon_in.u_orig_row_gate",    gate_sum["u_recon_in.u_orig_row_gate"],    whole ? 15 * units[3] : 0, 15 * units[3]);
    expect_count("gate u_recon_in.u_orig_high_gate",   gate_sum["u_recon_in.u_orig_high_gate"],   whole ? 15 * units[3] : 0, 15 * units[3]);
    expect_count("gate u_recon_in.u_copy_gate", gate_sum["u_recon_in.u_copy_gate"], whole ? 8 * copied : 0, 8 * copied);

    // repair
    expect_count("gate u_repair.u_held_gate", gate_sum["u_repair.u_held_gate"], 0, decisions + ctus);
    for (int candidate = 1; candidate < 3; candidate++)
      expect_count($sformatf("gate u_repair.g_candidate[%0d].u_candidate.u_gate against candidate 0", candidate),
                   ips_activity_pkg::gate_edges[$sformatf("u_repair.g_candidate[%0d].u_candidate.u_gate", candidate)],
                   ips_activity_pkg::gate_edges["u_repair.g_candidate[0].u_candidate.u_gate"],
                   ips_activity_pkg::gate_edges["u_repair.g_candidate[0].u_candidate.u_gate"]);

    // macros
    expect_count("reads of u_cost8",   read_sum["u_cost8"],   whole ? 64 * ctus : 0, 64 * ctus);
    expect_count("writes of u_cost8",  write_sum["u_cost8"],  whole ? 64 * ctus : 0, 64 * ctus);
    expect_count("reads of u_cost16",  read_sum["u_cost16"],  whole ? 16 * ctus : 0, 16 * ctus);
    expect_count("writes of u_cost16", write_sum["u_cost16"], whole ? 16 * ctus : 0, 16 * ctus);
    expect_count("reads of u_cost32",  read_sum["u_cost32"],  whole ? 5 * ctus : 0,  5 * ctus);
    expect_count("writes of u_cost32", write_sum["u_cost32"], whole ? 5 * ctus : 0,  5 * ctus);
    expect_count("writes of u_orig_store", write_sum["u_orig_store"], whole ? taken / 2 : 0, taken / 2);
    expect_count("reads of u_orig_store",  read_sum["u_orig_store"],
                 whole ? TilesPerCtu * ctus + tiles_decided : 0,
                 whole ? TilesPerCtu * ctus + 2 * tiles_decided : 3 * TilesPerCtu * ctus);
    expect_count("writes of u_line_store", write_sum["u_line_store"], whole ? 8 * copied : 0, 8 * copied);
    expect_count("reads of u_line_store",  read_sum["u_line_store"],  0, 64 * ctus);
    expect_count("writes of u_recon_in",   write_sum["u_recon_in"],
                 whole ? rec_beats / 4 + 15 * units[3] : 0, rec_beats / 4 + 15 * units[3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  function automatic void report_counts();
    $display("activity: %0d beats (%0d taken), %0d CTUs, %0d decisions (%0d %0d %0d %0d by size), %0d reconstructed beats, %0d CTUs copied",
             beats, taken, ctus, decisions, units[0], units[1], units[2], units[3], rec_beats, copied_ctus());
    foreach (ips_activity_pkg::gate_edges[name])
      $display("activity: gate %s %0d", name, ips_activity_pkg::gate_edges[name]);
    foreach (ips_activity_pkg::macro_reads[name])
      $display("activity: macro %s reads %0d writes %0d", name, ips_activity_pkg::macro_reads[name],
               ips_activity_pkg::macro_writes[name]);
  endfunction

  function automatic void fail_activity(input string reason);
    $display("activity check: %s", reason);
    $display("BENCH FAIL");
  endfunction

  final begin
    if (!failed) begin
      broken = broken_earlier;
      if (broken == "")
        judge_epoch(1'b1);
      foreach (ips_activity_pkg::gate_missed[name])
        if (broken == "" && ips_activity_pkg::gate_missed[name] != 0)
          broken = $sformatf("gate %s closed on %0d edges of a reset (first at core edge %0d)",
                             name, ips_activity_pkg::gate_missed[name], ips_activity_pkg::gate_first_miss[name]);
      if (broken == "" && ips_activity_pkg::gate_edges.size() != GateCount)
        broken = $sformatf("%0d clock gates found, expected %0d", ips_activity_pkg::gate_edges.size(), GateCount);
      if (broken == "" && ips_activity_pkg::macro_reads.size() != MacroCount)
        broken = $sformatf("%0d SRAM macros found, expected %0d", ips_activity_pkg::macro_reads.size(), MacroCount);
      if ($test$plusargs("activity_report"))
        report_counts();
      // printed after the bench's own verdict, so that it becomes the last line
      if (broken != "")
        fail_activity(broken);
    end
  end

endmodule

bind ingot_ips_tb ips_activity_check u_activity (.*);
