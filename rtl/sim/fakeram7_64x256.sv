// =============================================================================
// fakeram7_64x256.sv   Simulation model of the fakeram7_64x256 macro
// =============================================================================

// The Liberty view has a clock-to-output arc on rd_out and none from wd_in,
// so a write cycle returns the old word on rd_out, as modelled here. rd_out
// holds its value in cycles without ce_in.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
