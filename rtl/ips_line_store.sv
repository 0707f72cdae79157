// =============================================================================
// ips_line_store.sv   Reconstructed bottom line over four interleaved SRAMs
// =============================================================================

module ips_line_store (
  input  logic        clk,

  input  logic        search_request,
  input  logic [9:0]  search_address,
  output logic [63:0] search_data,

  input  logic        repair_request,
  input  logic [9:0]  repair_address,
  output logic        repair_grant,
  output logic [63:0] repair_data,

  input  logic        copy_request,
  input  logic [9:0]  copy_address,
  input  logic [63:0] copy_data,
  output logic        copy_grant
);

  // ---------------------------------------------------------------------------
  // Arbitration per macro
  // ---------------------------------------------------------------------------

  // Word w sits in macro w[1:0] at address w[9:2]. Priority is fixed: search
  // read, repair read, copy write. Requests to different macros all proceed,
  // so the search read needs no grant.
  logic [3:0] search_hit;
  logic [3:0] repair_hit;
  logic [3:0] copy_hit;
  logic [3:0] enable;
  logic [7:0] address [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      search_hit[macro] = search_request && (search_address[1:0] == 2'(macro));
      repair_hit[macro] = repair_request && (repair_address[1:0] == 2'(macro)) && !search_hit[macro];
      copy_hit[macro]   = copy_request && (copy_address[1:0] == 2'(macro)) && !search_hit[macro] && !repair_hit[macro];
      enable[macro]     = search_hit[macro] || repair_hit[macro] || copy_hit[macro];
      if (search_hit[macro]) begin
        address[macro] = search_address[9:2];
      end else if (repair_hit[macro]) begin
        address[macro] = repair_address[9:2];
      end else begin
        address[macro] = copy_address[9:2];
      end
    end
  end

  assign repair_grant = |repair_hit;
  assign copy_grant   = |copy_hit;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // One write register serves all four macros
  logic [63:0] copy_data_q;

  always_ff @(posedge clk) begin
    copy_data_q <= copy_data;
  end

  logic [63:0] macro_data [4];

  ips_sram_256x64 u_ram_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (copy_hit[0]),
    .address    (address[0]),
    .write_data (copy_data_q),
    .read_data  (macro_data[0])
  );

  ips_sram_256x64 u_ram_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (copy_hit[1]),
    .address    (address[1]),
    .write_data (copy_data_q),
    .read_data  (macro_data[1])
  );

  ips_sram_256x64 u_ram_2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (copy_hit[2]),
    .address    (address[2]),
    .write_data (copy_data_q),
    .read_data  (macro_data[2])
  );

  ips_sram_256x64 u_ram_3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (copy_hit[3]),
    .address    (address[3]),
    .write_data (copy_data_q),
    .read_data  (macro_data[3])
  );

  // ---------------------------------------------------------------------------
  // Read data, registered three cycles after the grant
  // ---------------------------------------------------------------------------

  logic [1:0][1:0] search_macro;
  logic [1:0][1:0] repair_macro;

  always_ff @(posedge clk) begin
    search_macro[0] <= search_address[1:0];
    search_macro[1] <= search_macro[0];
    repair_macro[0] <= repair_address[1:0];
    repair_macro[1] <= repair_macro[0];
  end

  always_ff @(posedge clk) begin
    search_data <= macro_data[search_macro[1]];
    repair_data <= macro_data[repair_macro[1]];
  end

endmodule
