// =============================================================================
// ips_decision_out.sv   Decision port with a two-entry buffer
// =============================================================================

module ips_decision_out (
  input  logic        clk,
  input  logic        rst_n,

  // Repair side
  input  logic        push,
  input  logic [63:0] word,
  // Bits 31:21 of the record are zero by definition and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        space,

  // Decision port
  output logic        dec_valid,
  output logic [63:0] dec_data,
  input  logic        dec_ready,

  // Pending queue of ips_recon_in
  input  logic [1:0]  queue_free,
  output logic        record_push,
  output logic [20:0] record_data
);

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic [20:0] head_record;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic [20:0] skid_record;
  logic        offer;
  logic        transfer;
  logic        take;
  logic        head_free;
  logic        head_valid_next;
  logic        queue_room;

  assign dec_valid = offer;
  assign transfer  = dec_valid & dec_ready;

  assign space     = !skid_valid;
  assign take      = push & !skid_valid;
  assign head_free = !head_valid | transfer;

  assign head_valid_next = head_free ? (skid_valid | take) : 1'b1;

  // A word is offered only while the queue keeps a slot for it after this
  // cycle's transfer, so an offered word never has to be withdrawn.
  assign queue_room = queue_free[1] | (queue_free[0] & !transfer);

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      offer       <= 1'b0;
      record_push <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      skid_valid  <= !head_free & (skid_valid | take);
      offer       <= head_valid_next & queue_room;
      record_push <= transfer;
    end
  end

  // ---------------------------------------------------------------------------
  // Head and skid entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (head_free) begin
      dec_data    <= skid_valid ? skid_word : word;
      head_record <= skid_valid ? skid_record : record[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word   <= word;
      skid_record <= record[20:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Record of the transferred word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    record_data <= head_record;
  end

endmodule
