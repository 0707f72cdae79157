// =============================================================================
// ips_recon_in.sv   Reconstructed port, edge record store and line copy
// =============================================================================

module ips_recon_in
  import ips_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Reconstructed port
  input  logic                  rec_valid,
  input  logic [127:0]          rec_data,
  output logic                  rec_ready,

  // Pending queue, filled by ips_decision_out
  input  logic                  record_push,
  input  logic [20:0]           record_data,
  output logic [1:0]            queue_free,

  // Original tiles from the repair
  input  logic                  orig_update,
  input  logic                  orig_update_parity,
  input  logic [7:0]            orig_update_tile,
  // Only the bottom row and the right column of an original are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]          orig_update_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Received blocks, one set per CTU parity: blocks below nb_next are in
  output logic [1:0][6:0]       nb_next,
  output logic [1:0][1:0]       nb_seq,
  output logic [1:0]            nb_active,
  output logic [1:0]            nb_copy,

  // Edge record reads, one per macro
  input  logic [1:0]            edge_read,
  input  logic [1:0][5:0]       edge_address,
  output logic [1:0]            edge_busy,
  output logic [1:0][127:0]     edge_data,

  // Edge record of a block completed in this cycle
  output logic                  fresh_valid,
  output logic [5:0]            fresh_block,
  output logic [1:0]            fresh_seq,
  output logic [127:0]          fresh_record,

  // Block that the beat taken in this cycle completes, for the next cycle
  output logic                  fresh_next_valid,
  output logic [5:0]            fresh_next_block,

  // Line store copy port
  output logic                  copy_request,
  output logic [9:0]            copy_address,
  output logic [63:0]           copy_data,
  input  logic                  copy_grant,

  output logic                  line_done,
  output logic [1:0]            line_done_tag
);

  localparam int QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Pending queue
  // ---------------------------------------------------------------------------

  // The clock gates of this unit decode their enables in their own cycle,
  // from the port or from another unit. Their reset term comes from a flop
  // copy of the reset, which keeps the reset fan-out tree out of the enables
  // and, like every gate enable flop, forces them a cycle late.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  logic [20:0]            queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_bottom;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             queue_count;
  logic [3:0]             queue_used;
  logic                   accept;
  logic                   pop;
  logic                   head_last;
  logic                   done_pending;
  logic                   done_copy;
  logic                   done_parity;

  // Unit reaches CTU row 63
  function automatic logic reaches_bottom(input logic [2:0] y8, input logic [1:0] size);
    logic [2:0] span;
    span = {size[1] & size[0], size[1], size[1] | size[0]};
    return (y8 | span) == 3'b111;
  endfunction

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_enable;
    logic        entry_clk;
    logic [20:0] entry_record;

    assign entry_enable = record_push && write_pointer == 3'(entry);

    ips_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable | gate_reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= record_data;
    end

    assign queue_entry[entry] = entry_record;

    assign queue_bottom[entry] = queue_valid[entry]
                               & queue_entry[entry][8] == done_parity
                               & reaches_bottom(queue_entry[entry][5:3], queue_entry[entry][7:6]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (record_push) begin
        queue_valid[write_pointer] <= 1'b1;
        write_pointer              <= write_pointer + 3'd1;
      end
      if (pop) begin
        queue_valid[read_pointer] <= 1'b0;
        read_pointer              <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(record_push) - 4'(pop);
    end
  end

  // Free slots for ips_decision_out, saturated at two
  assign queue_used = queue_count + 4'(record_push);

  always_comb begin
    if (queue_used <= 4'(QUEUE_DEPTH - 2)) begin
      queue_free = 2'd2;
    end else if (queue_used == 4'(QUEUE_DEPTH - 1)) begin
      queue_free = 2'd1;
    end else begin
      queue_free = 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat placement
  // ---------------------------------------------------------------------------

  logic [20:0] head;
  logic [2:0]  head_x8;
  logic [2:0]  head_y8;
  logic [1:0]  head_size;
  logic [1:0]  head_seq;
  logic        head_ctu_last;
  logic        head_copy;
  logic [6:0]  head_ctu_x;
  logic [1:0]  head_tag;
  logic [7:0]  unit_mask;
  logic [7:0]  beat_offset;
  logic [7:0]  head_tile;
  logic        head_near_last;

  assign head          = queue_entry[read_pointer];
  assign head_x8       = head[2:0];
  assign head_y8       = head[5:3];
  assign head_size     = head[7:6];
  assign head_seq      = head[9:8];
  assign head_ctu_last = head[10];
  assign head_copy     = head[11];
  assign head_ctu_x    = head[18:12];
  assign head_tag      = head[20:19];

  // Beats of the unit minus one
  always_comb begin
    case (head_size)
      2'd0:    unit_mask = 8'h03;
      2'd1:    unit_mask = 8'h0f;
      2'd2:    unit_mask = 8'h3f;
      default: unit_mask = 8'hff;
    endcase
  end

  // Units are aligned to their size, so the offset is ORed into the base
  assign head_tile      = {block_index(head_x8, head_y8), 2'b00} | beat_offset;
  assign head_last      = &(beat_offset | ~unit_mask);
  assign head_near_last = &(beat_offset[7:1] | ~unit_mask[7:1]);

  assign accept = rec_valid & rec_ready;
  assign pop    = accept & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_offset <= '0;
    end else if (accept) begin
      beat_offset <= head_last ? 8'd0 : beat_offset + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Input flop
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_tile;
  logic [1:0]   beat_seq;

  always_ff @(posedge clk) begin
    beat_data <= rec_data;
    beat_tile <= head_tile;
    beat_seq  <= head_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  logic ready_q;
  logic awaiting;
  logic hold_copy;
  logic hold_order;

  assign awaiting = queue_count > 4'd1
                  | (queue_count == 4'd1 & !pop)
                  | record_push;

  // While a copy is pending, beats of units of the same parity that reach
  // row 63 wait, because their records would replace those not yet copied.
  // Only narrow pictures get there before the copy ends. A record pushed in
  // this cycle is held from the next, since a unit's first beat writes none.
  assign hold_copy = done_pending & done_copy & |queue_bottom;

  // The last beats of the next CTU wait for line_done of the current one,
  // so line_done pulses stay in CTU order.
  assign hold_order = done_pending & queue_count != 4'd0 & head_ctu_last & head_near_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= awaiting & !hold_copy & !hold_order;
    end
  end

  assign rec_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Edge records
  // ---------------------------------------------------------------------------

  // A record holds the bottom row of an 8x8 block in bits 63:0 and its right
  // column in bits 127:64, sample 0 lowest. Tiles 1 and 3 of the block give
  // the column, tiles 2 and 3 the row.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] right_of(input logic [127:0] tile);
    return {tile[127:120], tile[95:88], tile[63:56], tile[31:24]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        column_clk;
  logic        row_clk;
  logic [31:0] stage_column;
  logic [31:0] stage_row;
  logic        beat_write;

  ips_clock_gate u_column_gate (
    .clk       (clk),
    .enable    ((beat_valid & beat_tile[1:0] == 2'b01) | gate_reset),
    .test_mode (test_mode),
    .gated_clk (column_clk)
  );

  ips_clock_gate u_row_gate (
    .clk       (clk),
    .enable    ((beat_valid & beat_tile[1:0] == 2'b10) | gate_reset),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge column_clk) begin
    stage_column <= right_of(beat_data);
  end

  always_ff @(posedge row_clk) begin
    stage_row <= beat_data[127:96];
  end

  assign beat_write   = beat_valid & beat_tile[1:0] == 2'b11;
  assign fresh_valid  = beat_write;
  assign fresh_block  = beat_tile[7:2];
  assign fresh_seq    = beat_seq;
  assign fresh_record = {right_of(beat_data), stage_column, beat_data[127:96], stage_row};

  assign fresh_next_valid = accept & head_tile[1:0] == 2'b11;
  assign fresh_next_block = head_tile[7:2];

  // Originals of a 64x64 unit, only for the blocks in column 3 or row 3,
  // whose edges the later 32x32 blocks of the unit take
  logic [5:0]  orig_block;
  logic        orig_inner;
  logic        orig_column_clk;
  logic        orig_row_clk;
  logic        orig_high_clk;
  logic [31:0] orig_column_low;
  logic [31:0] orig_row_low;
  logic [31:0] orig_column_high;
  logic [31:0] orig_row_high;
  logic        orig_pending;
  logic        orig_parity;
  logic [5:0]  orig_target;
  logic        orig_write;

  assign orig_block = orig_update_tile[7:2];
  assign orig_inner = orig_update
                    & (block_column(orig_block) == 3'd3 | block_row(orig_block) == 3'd3);

  ips_clock_gate u_orig_column_gate (
    .clk       (clk),
    .enable    ((orig_inner & orig_update_tile[1:0] == 2'b01) | gate_reset),
    .test_mode (test_mode),
    .gated_clk (orig_column_clk)
  );

  ips_clock_gate u_orig_row_gate (
    .clk       (clk),
    .enable    ((orig_inner & orig_update_tile[1:0] == 2'b10) | gate_reset),
    .test_mode (test_mode),
    .gated_clk (orig_row_clk)
  );

  ips_clock_gate u_orig_high_gate (
    .clk       (clk),
    .enable    ((orig_inner & orig_update_tile[1:0] == 2'b11) | gate_reset),
    .test_mode (test_mode),
    .gated_clk (orig_high_clk)
  );

  always_ff @(posedge orig_column_clk) begin
    orig_column_low <= right_of(orig_update_data);
  end

  always_ff @(posedge orig_row_clk) begin
    orig_row_low <= orig_update_data[127:96];
  end

  always_ff @(posedge orig_high_clk) begin
    orig_column_high <= right_of(orig_update_data);
    orig_row_high    <= orig_update_data[127:96];
    orig_parity      <= orig_update_parity;
    orig_target      <= orig_block;
  end

  // A record completed by a beat is written at once. An original one waits
  // a cycle for it, which is early enough because a block takes four tiles.
  assign orig_write = orig_pending & !beat_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orig_pending <= 1'b0;
    end else if (orig_inner && orig_update_tile[1:0] == 2'b11) begin
      orig_pending <= 1'b1;
    end else if (orig_write) begin
      orig_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reconstructed store
  // ---------------------------------------------------------------------------

  // Block (bx, by) of CTU parity p sits in macro bx[0]^by[0] at address
  // {p, the other five bits of its z-order index}, so neighbouring blocks
  // along a row or a column lie in different macros. Writes take a macro
  // first, then reads of the gather, then reads of the copy.
  logic [1:0]   write_here;
  logic [5:0]   write_address;
  // Bits 63:56 repeat the corner sample of bits 127:120
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] write_record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   copy_here;
  logic [5:0]   copy_store_address;
  logic         copy_macro;
  logic [2:0]   copy_index;
  logic         copy_read;
  logic         beat_macro;
  logic         orig_macro;

  assign beat_macro = beat_tile[2] ^ beat_tile[3];
  assign orig_macro = orig_target[0] ^ orig_target[1];

  assign write_here[0] = (beat_write & !beat_macro) | (orig_write & !orig_macro);
  assign write_here[1] = (beat_write & beat_macro) | (orig_write & orig_macro);
  assign edge_busy     = write_here;

  assign write_address = beat_write ? {beat_seq[0], beat_tile[7:3]} : {orig_parity, orig_target[5:1]};
  assign write_record  = beat_write ? fresh_record
                                    : {orig_column_high, orig_column_low, orig_row_high, orig_row_low};

  assign copy_here[0] = copy_read & !copy_macro;
  assign copy_here[1] = copy_read & copy_macro;

  logic [1:0][5:0]   macro_address;
  // The upper half of each word is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][255:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (write_here[macro]) begin
        macro_address[macro] = write_address;
      end else if (edge_read[macro]) begin
        macro_address[macro] = edge_address[macro];
      end else begin
        macro_address[macro] = copy_store_address;
      end
      edge_data[macro] = macro_data[macro][127:0];
    end
  end

  // One write register serves both macros. The corner sample ends both the
  // column and the row of a record, so it is registered once.
  logic [63:0]  write_column_q;
  logic [55:0]  write_row_q;
  logic [255:0] write_word;

  always_ff @(posedge clk) begin
    write_column_q <= write_record[127:64];
    write_row_q    <= write_record[55:0];
  end

  assign write_word = {128'd0, write_column_q, write_column_q[63:56], write_row_q};

  ips_sram_64x256 u_ram_0 (
    .clk        (clk),
    .enable     (write_here[0] | edge_read[0] | copy_here[0]),
    .write      (write_here[0]),
    .address    (macro_address[0]),
    .write_data (write_word),
    .read_data  (macro_data[0])
  );

  ips_sram_64x256 u_ram_1 (
    .clk        (clk),
    .enable     (write_here[1] | edge_read[1] | copy_here[1]),
    .write      (write_here[1]),
    .address    (macro_address[1]),
    .write_data (write_word),
    .read_data  (macro_data[1])
  );

  // ---------------------------------------------------------------------------
  // Received blocks
  // ---------------------------------------------------------------------------

  // Blocks of a CTU complete in z-order, so the index after the last one
  // tells which are in. The first beat of a CTU claims the set of its
  // parity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_active <= '0;
      nb_next   <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (beat_valid && beat_seq[0] == 1'(parity)) begin
          nb_active[parity] <= 1'b1;
          if (beat_write) begin
            nb_next[parity] <= 7'(beat_tile[7:2]) + 7'd1;
          end else if (!nb_active[parity] || nb_seq[parity] != beat_seq) begin
            nb_next[parity] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (beat_valid && beat_seq[0] == 1'(parity)) begin
        nb_seq[parity] <= beat_seq;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bottom-row copy
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    COPY_READ,
    COPY_WAIT,
    COPY_LOAD,
    COPY_WRITE
  } copy_step_t;

  copy_step_t  copy_step;
  logic        completion;
  logic        copy_finish;
  logic [6:0]  done_ctu_x;
  logic [1:0]  done_tag;
  logic        copy_clk;

  assign completion = pop & head_ctu_last;

  // Row 7 sets every row bit of the z-order index, so block (copy_index, 7)
  // lies in macro !copy_index[0]
  assign copy_macro         = !copy_index[0];
  assign copy_store_address = {done_parity, 1'b1, copy_index[2], 1'b1, copy_index[1], 1'b1};
  assign copy_address       = {done_ctu_x, copy_index};

  assign copy_read = done_pending & done_copy & copy_step == COPY_READ
                   & !(copy_macro ? write_here[1] | edge_read[1] : write_here[0] | edge_read[0]);

  assign copy_finish = done_pending
                     & (!done_copy | (copy_step == COPY_WRITE & copy_grant & copy_index == 3'd7));

  assign nb_copy[0] = done_pending & done_copy & !done_parity;
  assign nb_copy[1] = done_pending & done_copy & done_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      copy_step    <= COPY_READ;
      copy_request <= 1'b0;
      line_done    <= 1'b0;
    end else begin
      line_done <= copy_finish;

      if (completion) begin
        done_pending <= 1'b1;
      end else if (copy_finish) begin
        done_pending <= 1'b0;
      end

      case (copy_step)
        COPY_READ: begin
          if (copy_read) begin
            copy_step <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          copy_step <= COPY_LOAD;
        end
        COPY_LOAD: begin
          copy_step    <= COPY_WRITE;
          copy_request <= 1'b1;
        end
        COPY_WRITE: begin
          if (copy_grant) begin
            copy_step    <= COPY_READ;
            copy_request <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (completion) begin
      done_copy   <= head_copy;
      done_parity <= head_seq[0];
      done_ctu_x  <= head_ctu_x;
      done_tag    <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (completion) begin
      copy_index <= 3'd0;
    end else if (copy_step == COPY_WRITE && copy_grant) begin
      copy_index <= copy_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_finish) begin
      line_done_tag <= done_tag;
    end
  end

  // Bottom row of the record, loaded in the step after the wait
  logic copy_open;

  always_ff @(posedge clk) begin
    copy_open <= !rst_n | copy_step == COPY_WAIT;
  end

  ips_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_open),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  // Kept as its complement, like the flags
  logic [63:0] copy_inverse;

  always_ff @(posedge copy_clk) begin
    copy_inverse <= ~(copy_macro ? edge_data[1][63:0] : edge_data[0][63:0]);
  end

  assign copy_data = ~copy_inverse;

endmodule
