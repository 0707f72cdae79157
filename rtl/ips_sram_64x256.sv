// =============================================================================
// ips_sram_64x256.sv   64x256 single-port SRAM with registered controls
// =============================================================================

module ips_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [5:0]   address_q;

  // Control flops beside the macro
  always_ff @(posedge clk) begin
    enable_q  <= enable;
    write_q   <= write;
    address_q <= address;
  end

  // Write data comes registered from the parent, which shares one register
  // among the macros of its bus (doc/floorplan.rst, section 2)
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
