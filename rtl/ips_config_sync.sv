// =============================================================================
// ips_config_sync.sv   Qualified crossing of the committed configuration
// =============================================================================

module ips_config_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,

  input  logic [7:0] committed_lambda,
  input  logic [3:0] committed_bits_planar,
  input  logic [3:0] committed_bits_dc,
  input  logic [3:0] committed_bits_angular,
  input  logic [9:0] committed_width8,
  input  logic [9:0] committed_height8,
  input  logic       committed_toggle,

  output logic [7:0] cfg_lambda,
  output logic [3:0] cfg_bits_planar,
  output logic [3:0] cfg_bits_dc,
  output logic [3:0] cfg_bits_angular,
  output logic [9:0] cfg_width8,
  output logic [9:0] cfg_height8,
  output logic       cfg_ready
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // ---------------------------------------------------------------------------
  // Toggle synchronizer
  // ---------------------------------------------------------------------------

  logic toggle_sync;

  ips_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (clk),
    .data_in  (committed_toggle),
    .data_out (toggle_sync)
  );

  // ---------------------------------------------------------------------------
  // Ring reset synchronizer
  // ---------------------------------------------------------------------------

  // The raw pin is sampled rather than the ring's own synchronized reset, so
  // the core stops loading before the ring registers are reset and loads
  // again while they still hold their reset values. The core reset leaves
  // these stages alone. A pin that falls as late as the core's release still
  // clears cfg_ready in time, because cfg_ready waits four cycles after a load.
  logic ring_running;

  ips_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_rst_n),
    .data_out (ring_running)
  );

  // ---------------------------------------------------------------------------
  // Load control
  // ---------------------------------------------------------------------------

  logic       toggle_seen;
  logic       first_load;
  logic       load;
  logic [2:0] settle_count;

  assign load = ring_running && (first_load || (toggle_sync != toggle_seen));

  // While the ring is in reset its registers may be undefined, so the core
  // holds its copy and keeps cfg_ready low until a fresh load after the
  // release.
  // A load right after reset can catch a commit in flight. The toggle then
  // changes within three cycles and forces a second load, so cfg_ready stays
  // low for four cycles after every load.
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_running) begin
      toggle_seen  <= 1'b0;
      first_load   <= 1'b1;
      settle_count <= 3'd0;
      cfg_ready    <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      first_load  <= 1'b0;
      if (load) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
      cfg_ready <= !load && (settle_count <= 3'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Core copy
  // ---------------------------------------------------------------------------

  // The load follows the synchronizer in its own cycle, so only the reset
  // term of the gate comes from a flop copy of the reset
  logic gate_reset;
  logic load_clk;

  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  ips_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load || gate_reset),
    .test_mode (test_mode),
    .gated_clk (load_clk)
  );

  // A width or height of 0 stands for 8 samples
  always_ff @(posedge load_clk) begin
    cfg_lambda       <= committed_lambda;
    cfg_bits_planar  <= committed_bits_planar;
    cfg_bits_dc      <= committed_bits_dc;
    cfg_bits_angular <= committed_bits_angular;
    cfg_width8       <= (committed_width8 == 10'd0) ? 10'd1 : committed_width8;
    cfg_height8      <= (committed_height8 == 10'd0) ? 10'd1 : committed_height8;
  end

endmodule
