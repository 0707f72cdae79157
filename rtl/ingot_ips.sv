// =============================================================================
// ingot_ips.sv   Ingot-IPS top level
// =============================================================================

// Eight lanes per depth engine bring the placed cell count nearest the
// planned 48,000; sixteen lanes gave about 15,000 more (runs/004).
// The revision is chosen by the IPS_FINAL define of its design file, because
// the sign-off and the flow override no parameter of the top.
module ingot_ips #(
  parameter int LANES = 8,
`ifdef IPS_FINAL
  parameter bit FINAL = 1
`else
  parameter bit FINAL = 0
`endif
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  input  logic         pix_first,
  input  logic [127:0] pix_data,
  output logic         pix_ready,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,

  output logic         dec_valid,
  output logic [63:0]  dec_data,
  input  logic         dec_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import ips_pkg::*;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout, which connects scan_en and scan_in and
  // drives scan_out. The RTL leaves them unused.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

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

  // Handshake outputs come straight from their flops, which enter reset with
  // the logic behind them
  logic pixel_ready;
  logic recon_ready;
  logic decision_valid;
  logic ring_valid;

  assign pix_ready      = pixel_ready;
  assign rec_ready      = recon_ready;
  assign dec_valid      = decision_valid;
  assign ring_out_valid = ring_valid;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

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
    .ring_out_valid         (ring_valid),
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
    .test_mode              (test_mode),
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
  // Pixel port and original buffers
  // ---------------------------------------------------------------------------

  logic         pixel_write;
  logic         pixel_write_buffer;
  logic [6:0]   pixel_write_pair;
  logic [255:0] pixel_write_data;
  logic         pixel_write_grant;

  logic         slot_free;
  logic         ctu_complete;
  ips_ctx_t     complete_ctx;

  logic         release_valid;
  logic         release_buffer;
  logic [8:0]   release_count;
  logic         repair_ctu_done;

  ips_pixel_in u_pixel_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .pix_valid        (pix_valid),
    .pix_first        (pix_first),
    .pix_data         (pix_data),
    .pix_ready        (pixel_ready),
    .cfg_lambda       (cfg_lambda),
    .cfg_bits_planar  (cfg_bits_planar),
    .cfg_bits_dc      (cfg_bits_dc),
    .cfg_bits_angular (cfg_bits_angular),
    .cfg_width8       (cfg_width8),
    .cfg_height8      (cfg_height8),
    .cfg_ready        (cfg_ready),
    .write_request    (pixel_write),
    .write_buffer     (pixel_write_buffer),
    .write_pair       (pixel_write_pair),
    .write_data       (pixel_write_data),
    .write_grant      (pixel_write_grant),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .release_count    (release_count),
    .release_done     (repair_ctu_done),
    .slot_free        (slot_free),
    .ctu_complete     (ctu_complete),
    .ctu_ctx          (complete_ctx)
  );

  logic         repair_orig_read;
  logic [7:0]   repair_orig_tile;
  logic [127:0] repair_orig_data;

  logic         search_read;
  logic [7:0]   search_tile;
  logic [127:0] search_data;

  ips_ctx_t     search_ctx;
  logic         search_parity;
  logic         bank_parity;
  ips_ctx_t     repair_ctx;
  ips_edge_t    repair_edge;

  // Both buffer selects are late copies of the context parities, settled
  // before the first read of a search or a repair
  ips_orig_store u_orig_store (
    .clk           (clk),
    .write_request (pixel_write),
    .write_buffer  (pixel_write_buffer),
    .write_pair    (pixel_write_pair),
    .write_data    (pixel_write_data),
    .write_grant   (pixel_write_grant),
    .repair_read   (repair_orig_read),
    .repair_buffer (release_buffer),
    .repair_tile   (repair_orig_tile),
    .repair_data   (repair_orig_data),
    .search_read   (search_read),
    .search_buffer (search_parity),
    .search_tile   (search_tile),
    .search_data   (search_data)
  );

  // ---------------------------------------------------------------------------
  // CTU control and search broadcast
  // ---------------------------------------------------------------------------

  logic         item_valid;
  logic         item_line;
  logic [3:0]   item_line_index;
  logic [63:0]  item_line_data;
  logic [7:0]   item_tile;
  logic [2:0]   item_mode;
  logic         item_half;
  logic [127:0] item_tile_data;
  logic [2:0]   engine_busy;

  logic         search_line_request;
  logic [9:0]   search_line_address;
  logic [63:0]  search_line_data;

  logic         compare_start;
  logic         compare_done;

  logic         repair_ctu_start;
  logic         map_parity;

  logic         line_done;
  logic [1:0]   line_done_tag;

  ips_ctu_control #(
    .LANES (LANES)
  ) u_ctu_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .slot_free       (slot_free),
    .ctu_complete    (ctu_complete),
    .complete_ctx    (complete_ctx),
    .search_ctx      (search_ctx),
    .search_parity   (search_parity),
    .bank_parity     (bank_parity),
    .item_valid      (item_valid),
    .item_line       (item_line),
    .item_line_index (item_line_index),
    .item_line_data  (item_line_data),
    .item_tile       (item_tile),
    .item_mode       (item_mode),
    .item_half       (item_half),
    .item_tile_data  (item_tile_data),
    .engine_busy     (engine_busy),
    .search_read     (search_read),
    .search_tile     (search_tile),
    .search_data     (search_data),
    .line_request    (search_line_request),
    .line_address    (search_line_address),
    .line_data       (search_line_data),
    .compare_start   (compare_start),
    .compare_done    (compare_done),
    .repair_ctx      (repair_ctx),
    .repair_edge     (repair_edge),
    .repair_start    (repair_ctu_start),
    .map_parity      (map_parity),
    .repair_done     (repair_ctu_done),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .line_done       (line_done),
    .line_done_tag   (line_done_tag)
  );

  // ---------------------------------------------------------------------------
  // Depth engines and cost banks
  // ---------------------------------------------------------------------------

  logic         cost8_write;
  logic [5:0]   cost8_write_address;
  logic [255:0] cost8_write_data;
  logic         cost16_write;
  logic [5:0]   cost16_write_address;
  logic [255:0] cost16_write_data;
  logic         cost32_write;
  logic [5:0]   cost32_write_address;
  logic [255:0] cost32_write_data;

  ips_search_engines #(
    .LANES (LANES)
  ) u_search (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .ctx             (search_ctx),
    .item_valid      (item_valid),
    .item_line       (item_line),
    .item_line_index (item_line_index),
    .item_line_data  (item_line_data),
    .item_tile       (item_tile),
    .item_mode       (item_mode),
    .item_half       (item_half),
    .item_tile_data  (item_tile_data),
    .cost_write      ({cost32_write, cost16_write, cost8_write}),
    .cost_address    ({cost32_write_address, cost16_write_address, cost8_write_address}),
    .cost_data       ({cost32_write_data, cost16_write_data, cost8_write_data}),
    .busy            (engine_busy)
  );

  logic         cost8_read;
  logic [5:0]   cost8_read_address;
  logic [255:0] cost8_read_data;
  logic         cost16_read;
  logic [5:0]   cost16_read_address;
  logic [255:0] cost16_read_data;
  logic         cost32_read;
  logic [5:0]   cost32_read_address;
  logic [255:0] cost32_read_data;

  ips_cost_store u_cost8 (
    .clk           (clk),
    .write_enable  (cost8_write),
    .write_bank    (bank_parity),
    .write_address (cost8_write_address),
    .write_data    (cost8_write_data),
    .read_enable   (cost8_read),
    .read_bank     (bank_parity),
    .read_address  (cost8_read_address),
    .read_data     (cost8_read_data)
  );

  ips_cost_store u_cost16 (
    .clk           (clk),
    .write_enable  (cost16_write),
    .write_bank    (bank_parity),
    .write_address (cost16_write_address),
    .write_data    (cost16_write_data),
    .read_enable   (cost16_read),
    .read_bank     (bank_parity),
    .read_address  (cost16_read_address),
    .read_data     (cost16_read_data)
  );

  ips_cost_store u_cost32 (
    .clk           (clk),
    .write_enable  (cost32_write),
    .write_bank    (bank_parity),
    .write_address (cost32_write_address),
    .write_data    (cost32_write_data),
    .read_enable   (cost32_read),
    .read_bank     (bank_parity),
    .read_address  (cost32_read_address),
    .read_data     (cost32_read_data)
  );

  // ---------------------------------------------------------------------------
  // Compare tree
  // ---------------------------------------------------------------------------

  ips_map_t repair_map;

  ips_compare_tree #(
    .FINAL (FINAL)
  ) u_compare (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start          (compare_start),
    .ctx            (search_ctx),
    .cost8_read     (cost8_read),
    .cost8_address  (cost8_read_address),
    .cost8_data     (cost8_read_data),
    .cost16_read    (cost16_read),
    .cost16_address (cost16_read_address),
    .cost16_data    (cost16_read_data),
    .cost32_read    (cost32_read),
    .cost32_address (cost32_read_address),
    .cost32_data    (cost32_read_data),
    .done           (compare_done),
    .map_select     (map_parity),
    .map            (repair_map)
  );

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------

  logic        repair_line_request;
  logic [9:0]  repair_line_address;
  logic        repair_line_grant;
  logic [63:0] repair_line_data;

  logic        copy_request;
  logic [9:0]  copy_address;
  logic [63:0] copy_data;
  logic        copy_grant;

  ips_line_store u_line_store (
    .clk            (clk),
    .search_request (search_line_request),
    .search_address (search_line_address),
    .search_data    (search_line_data),
    .repair_request (repair_line_request),
    .repair_address (repair_line_address),
    .repair_grant   (repair_line_grant),
    .repair_data    (repair_line_data),
    .copy_request   (copy_request),
    .copy_address   (copy_address),
    .copy_data      (copy_data),
    .copy_grant     (copy_grant)
  );

  // ---------------------------------------------------------------------------
  // Repair, reconstructed samples and decisions
  // ---------------------------------------------------------------------------

  logic [1:0][6:0]   nb_next;
  logic [1:0][1:0]   nb_seq;
  logic [1:0]        nb_active;
  logic [1:0]        nb_copy;
  logic [1:0]        edge_read;
  logic [1:0][5:0]   edge_address;
  logic [1:0]        edge_busy;
  logic [1:0][127:0] edge_data;
  logic              fresh_valid;
  logic [5:0]        fresh_block;
  logic [1:0]        fresh_seq;
  logic [127:0]      fresh_record;
  logic              fresh_next_valid;
  logic [5:0]        fresh_next_block;

  logic         orig_update;
  logic         orig_update_parity;
  logic [7:0]   orig_update_tile;
  logic [127:0] orig_update_data;

  logic         decision_push;
  logic [63:0]  decision_word;
  logic [31:0]  decision_record;
  logic         decision_space;

  logic         record_push;
  logic [20:0]  record_data;
  logic [1:0]   queue_free;

  ips_repair #(
    .FINAL (FINAL)
  ) u_repair (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .ctu_start          (repair_ctu_start),
    .ctx                (repair_ctx),
    .picture            (repair_edge),
    .map                (repair_map),
    .ctu_done           (repair_ctu_done),
    .orig_read          (repair_orig_read),
    .orig_tile          (repair_orig_tile),
    .orig_data          (repair_orig_data),
    .release_count      (release_count),
    .line_request       (repair_line_request),
    .line_address       (repair_line_address),
    .line_grant         (repair_line_grant),
    .line_data          (repair_line_data),
    .nb_next            (nb_next),
    .nb_seq             (nb_seq),
    .nb_active          (nb_active),
    .nb_copy            (nb_copy),
    .edge_read          (edge_read),
    .edge_address       (edge_address),
    .edge_busy          (edge_busy),
    .edge_data          (edge_data),
    .fresh_valid        (fresh_valid),
    .fresh_block        (fresh_block),
    .fresh_seq          (fresh_seq),
    .fresh_record       (fresh_record),
    .fresh_next_valid   (fresh_next_valid),
    .fresh_next_block   (fresh_next_block),
    .orig_update        (orig_update),
    .orig_update_parity (orig_update_parity),
    .orig_update_tile   (orig_update_tile),
    .orig_update_data   (orig_update_data),
    .push               (decision_push),
    .word               (decision_word),
    .record             (decision_record),
    .space              (decision_space)
  );

  ips_decision_out u_decision_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .push         (decision_push),
    .word         (decision_word),
    .record       (decision_record),
    .space        (decision_space),
    .dec_valid    (decision_valid),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready),
    .queue_free   (queue_free),
    .record_push  (record_push),
    .record_data  (record_data)
  );

  ips_recon_in u_recon_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_ready          (recon_ready),
    .record_push        (record_push),
    .record_data        (record_data),
    .queue_free         (queue_free),
    .nb_next            (nb_next),
    .nb_seq             (nb_seq),
    .nb_active          (nb_active),
    .nb_copy            (nb_copy),
    .edge_read          (edge_read),
    .edge_address       (edge_address),
    .edge_busy          (edge_busy),
    .edge_data          (edge_data),
    .fresh_valid        (fresh_valid),
    .fresh_block        (fresh_block),
    .fresh_seq          (fresh_seq),
    .fresh_record       (fresh_record),
    .fresh_next_valid   (fresh_next_valid),
    .fresh_next_block   (fresh_next_block),
    .orig_update        (orig_update),
    .orig_update_parity (orig_update_parity),
    .orig_update_tile   (orig_update_tile),
    .orig_update_data   (orig_update_data),
    .copy_request       (copy_request),
    .copy_address       (copy_address),
    .copy_data          (copy_data),
    .copy_grant         (copy_grant),
    .line_done          (line_done),
    .line_done_tag      (line_done_tag)
  );

endmodule
