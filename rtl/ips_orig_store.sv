// =============================================================================
// ips_orig_store.sv   Original CTU buffers A and B with port arbitration
// =============================================================================

module ips_orig_store (
  input  logic         clk,

  input  logic         write_request,
  input  logic         write_buffer,
  input  logic [6:0]   write_pair,
  input  logic [255:0] write_data,
  output logic         write_grant,

  input  logic         repair_read,
  input  logic         repair_buffer,
  input  logic [7:0]   repair_tile,
  output logic [127:0] repair_data,

  input  logic         search_read,
  input  logic         search_buffer,
  input  logic [7:0]   search_tile,
  output logic [127:0] search_data
);

  // ---------------------------------------------------------------------------
  // Port selection per macro
  // ---------------------------------------------------------------------------

  // Macro index {buffer, pair[0]}: 0 = a0, 1 = a1, 2 = b0, 3 = b1. A pair of
  // tiles 2p and 2p+1 sits in macro p[0] at address p[6:1].
  logic [1:0] write_macro;
  logic [1:0] repair_macro;
  logic [1:0] search_macro;

  assign write_macro  = {write_buffer, write_pair[0]};
  assign repair_macro = {repair_buffer, repair_tile[1]};
  assign search_macro = {search_buffer, search_tile[1]};

  logic [3:0] write_hit;
  logic [3:0] repair_hit;
  logic [3:0] search_hit;
  logic [3:0] enable;
  logic [3:0] write;
  logic [5:0] address [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      repair_hit[macro] = repair_read && (repair_macro == 2'(macro));
      search_hit[macro] = search_read && (search_macro == 2'(macro));
      write_hit[macro]  = write_request && (write_macro == 2'(macro));
      write[macro]      = write_hit[macro] && !repair_hit[macro] && !search_hit[macro];
      enable[macro]     = repair_hit[macro] || search_hit[macro] || write_hit[macro];
      if (repair_hit[macro]) begin
        address[macro] = repair_tile[7:2];
      end else if (search_hit[macro]) begin
        address[macro] = search_tile[7:2];
      end else begin
        address[macro] = write_pair[6:1];
      end
    end
  end

  // Reads win the port and the pixel write waits
  assign write_grant = |write;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // One write register serves all four macros
  logic [255:0] write_data_q;

  always_ff @(posedge clk) begin
    write_data_q <= write_data;
  end

  logic [255:0] macro_data [4];

  ips_sram_64x256 u_ram_a0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data_q),
    .read_data  (macro_data[0])
  );

  ips_sram_64x256 u_ram_a1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_data_q),
    .read_data  (macro_data[1])
  );

  ips_sram_64x256 u_ram_b0 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write[2]),
    .address    (address[2]),
    .write_data (write_data_q),
    .read_data  (macro_data[2])
  );

  ips_sram_64x256 u_ram_b1 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (write[3]),
    .address    (address[3]),
    .write_data (write_data_q),
    .read_data  (macro_data[3])
  );

  // ---------------------------------------------------------------------------
  // Read data, selected to the tile and registered
  // ---------------------------------------------------------------------------

  // The repair and the search always read CTUs of different parity, so each
  // buffer serves one read at a time and needs one tile select. A repair read
  // takes the select of its buffer in any case, as it takes the macro.
  logic [1:0] tile_select [2][2];
  logic [1:0] repair_buffer_delay;
  logic [1:0] search_buffer_delay;

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (repair_read && (repair_buffer == 1'(buffer))) begin
        tile_select[buffer][0] <= repair_tile[1:0];
      end else begin
        tile_select[buffer][0] <= search_tile[1:0];
      end
      tile_select[buffer][1] <= tile_select[buffer][0];
    end
    repair_buffer_delay <= {repair_buffer_delay[0], repair_buffer};
    search_buffer_delay <= {search_buffer_delay[0], search_buffer};
  end

  logic [127:0] buffer_tile [2];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      case (tile_select[buffer][1])
        2'd0:    buffer_tile[buffer] = macro_data[2 * buffer][127:0];
        2'd1:    buffer_tile[buffer] = macro_data[2 * buffer][255:128];
        2'd2:    buffer_tile[buffer] = macro_data[2 * buffer + 1][127:0];
        default: buffer_tile[buffer] = macro_data[2 * buffer + 1][255:128];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    repair_data <= buffer_tile[repair_buffer_delay[1]];
    search_data <= buffer_tile[search_buffer_delay[1]];
  end

endmodule
