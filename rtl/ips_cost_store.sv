// =============================================================================
// ips_cost_store.sv   Cost banks of one depth, one per CTU parity
// =============================================================================

module ips_cost_store (
  input  logic         clk,

  input  logic         write_enable,
  input  logic         write_bank,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic         read_bank,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // ---------------------------------------------------------------------------
  // Port selection
  // ---------------------------------------------------------------------------

  // The search of one CTU and the compare of the other never share a bank.
  // A write still takes the port first, so a stray read can never drop one.
  logic [1:0] write_hit;
  logic [1:0] read_hit;
  logic [1:0] enable;
  logic [5:0] address [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_hit[bank] = write_enable && (write_bank == 1'(bank));
      read_hit[bank]  = read_enable && (read_bank == 1'(bank));
      enable[bank]    = write_hit[bank] || read_hit[bank];
      address[bank]   = write_hit[bank] ? write_address : read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // One write register serves both banks
  logic [255:0] write_data_q;

  always_ff @(posedge clk) begin
    write_data_q <= write_data;
  end

  logic [255:0] bank_data [2];

  ips_sram_64x256 u_ram_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write_hit[0]),
    .address    (address[0]),
    .write_data (write_data_q),
    .read_data  (bank_data[0])
  );

  ips_sram_64x256 u_ram_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write_hit[1]),
    .address    (address[1]),
    .write_data (write_data_q),
    .read_data  (bank_data[1])
  );

  // ---------------------------------------------------------------------------
  // Read data, two cycles after the request
  // ---------------------------------------------------------------------------

  logic [1:0] read_bank_delay;

  always_ff @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[0], read_bank};
  end

  assign read_data = read_bank_delay[1] ? bank_data[1] : bank_data[0];

endmodule
