// =============================================================================
// ips_reset_sync.sv   Reset synchronizer, asynchronous pin to synchronous reset
// =============================================================================

module ips_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // No ASAP7 scan flop has an asynchronous clear, so the pin is sampled like
  // any other asynchronous input. Assertion therefore takes two clock edges.
  ips_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_out)
  );

endmodule
