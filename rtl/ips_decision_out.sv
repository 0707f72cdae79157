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

  logic head_valid;
  logic skid_valid;
  logic offer;
  logic transfer;
  logic take;
  logic head_hold;
  logic head_valid_next;
  logic queue_room;

  assign dec_valid = offer;
  assign transfer  = offer & dec_ready;
  assign space     = !skid_valid;
  assign take      = push & !skid_valid;

  assign head_hold = head_valid & !transfer;

  assign head_valid_next = head_hold | skid_valid | take;

  // A word is offered only while the queue keeps a slot for it after this
  // cycle's transfer, so an offered word never has to be withdrawn.
  assign queue_room = queue_free[1] | (queue_free[0] & !transfer);

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  logic write_pointer;
  logic read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      offer         <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      record_push   <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      skid_valid    <= head_hold & (skid_valid | take);
      offer         <= head_valid_next & queue_room;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ transfer;
      record_push   <= transfer;
    end
  end

  // ---------------------------------------------------------------------------
  // Head and skid words
  // ---------------------------------------------------------------------------

  // The skid takes the repair's word in every cycle with space and the free
  // head takes it as well, pushed or not, so push stays out of both load
  // enables and only the valid flags follow it.
  logic [63:0] skid_word;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= word;
    end
  end

  // The head's next word is formed twice from flops, once for each value of
  // dec_ready, which picks between them in the last mux before every flop.
  // Both are kept nets written as AND-OR, because synthesis otherwise turns
  // the hold into a load enable and decodes dec_ready with the head control,
  // several gates and a long wire away from the port.
  logic        head_idle;
  logic [63:0] head_fill;
  (* keep *) logic [63:0] head_if_ready;
  (* keep *) logic [63:0] head_if_waiting;

  assign head_idle = head_valid & !offer;
  assign head_fill = skid_valid ? skid_word : word;

  assign head_if_ready   = ({64{head_idle}}  & dec_data) | ({64{!head_idle}}  & head_fill);
  assign head_if_waiting = ({64{head_valid}} & dec_data) | ({64{!head_valid}} & head_fill);

  always_ff @(posedge clk) begin
    dec_data <= dec_ready ? head_if_ready : head_if_waiting;
  end

  // ---------------------------------------------------------------------------
  // Record of the transferred word
  // ---------------------------------------------------------------------------

  // Records sit in a two-entry ring beside the words, in the same order, so
  // their flops take no load enable from dec_ready
  logic [1:0][20:0] entry_record;

  always_ff @(posedge clk) begin
    if (space) begin
      entry_record[write_pointer] <= record[20:0];
    end
  end

  always_ff @(posedge clk) begin
    record_data <= entry_record[read_pointer];
  end

endmodule
