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

  // The two entries form a ring and the port shows the entry at the read
  // pointer, so dec_ready reaches only the pointers and the count, not a
  // load enable on every data flop along the edge
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       offer;
  logic       transfer;
  logic       take;
  logic       queue_room;

  assign dec_valid  = offer;
  assign transfer   = offer & dec_ready;
  assign space      = count != 2'd2;
  assign take       = push & space;
  assign count_next = count + 2'(take) - 2'(transfer);

  // A word is offered only while the queue keeps a slot for it after this
  // cycle's transfer, so an offered word never has to be withdrawn.
  assign queue_room = queue_free[1] | (queue_free[0] & !transfer);

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      offer         <= 1'b0;
      record_push   <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ transfer;
      offer         <= (count_next != 2'd0) & queue_room;
      record_push   <= transfer;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The free entry at the write pointer takes the word in every cycle with
  // space, pushed or not, so push stays out of the load enable. Only a take
  // moves the pointer past it.
  logic [1:0][63:0] entry_word;
  logic [1:0][20:0] entry_record;

  always_ff @(posedge clk) begin
    if (space) begin
      entry_word[write_pointer]   <= word;
      entry_record[write_pointer] <= record[20:0];
    end
  end

  assign dec_data = entry_word[read_pointer];

  // ---------------------------------------------------------------------------
  // Record of the transferred word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    record_data <= entry_record[read_pointer];
  end

endmodule
