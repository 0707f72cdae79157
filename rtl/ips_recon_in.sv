// =============================================================================
// ips_recon_in.sv   Reconstructed port, store, neighbours and line copy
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

  // Neighbour registers, one set per CTU parity
  output logic [1:0][63:0][7:0] nb_top,
  output logic [1:0][63:0][7:0] nb_left,
  output logic [1:0][30:0][7:0] nb_corner,
  output logic [1:0][63:0]      nb_done,
  output logic [1:0][1:0]       nb_seq,
  output logic [1:0]            nb_active,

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
      .enable    (entry_enable | !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= record_data;
    end

    assign queue_entry[entry] = entry_record;

    assign queue_bottom[entry] = queue_valid[entry]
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
  logic done_pending;
  logic done_copy;

  assign awaiting = queue_count > 4'd1
                  | (queue_count == 4'd1 & !pop)
                  | record_push;

  // While a copy is pending, beats of units that reach row 63 wait, because
  // they would overwrite bottom-row pairs not yet read. Only narrow pictures
  // get there before the copy ends.
  assign hold_copy = done_pending & done_copy
                   & (|queue_bottom | (record_push & reaches_bottom(record_data[5:3], record_data[7:6])));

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
  // Reconstructed store
  // ---------------------------------------------------------------------------

  // Pair p = tile >> 1 sits in macro p[0] at address p[6:1], even tile in the
  // low half. Macro 0 thus holds rows 0 to 3 and macro 1 rows 4 to 7 of every
  // 8x8 block, at the block index.
  logic         even_clk;
  logic [127:0] even_tile;
  logic         store_write;
  logic         upper_write;
  logic         lower_write;
  logic         copy_read;
  logic [5:0]   copy_store_address;
  // Only row 3 of the two tiles of a pair is copied
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] lower_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ips_clock_gate u_even_gate (
    .clk       (clk),
    .enable    ((beat_valid & !beat_tile[0]) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_tile <= beat_data;
  end

  assign store_write = beat_valid & beat_tile[0];
  assign upper_write = store_write & !beat_tile[1];
  assign lower_write = store_write & beat_tile[1];

  ips_sram_64x256 u_ram_0 (
    .clk        (clk),
    .enable     (upper_write),
    .write      (1'b1),
    .address    (beat_tile[7:2]),
    .write_data ({beat_data, even_tile}),
    // Only the bottom row of the CTU is read back, and it lies in macro 1
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ips_sram_64x256 u_ram_1 (
    .clk        (clk),
    .enable     (lower_write | copy_read),
    .write      (lower_write),
    .address    (lower_write ? beat_tile[7:2] : copy_store_address),
    .write_data ({beat_data, even_tile}),
    .read_data  (lower_read_data)
  );

  // ---------------------------------------------------------------------------
  // Neighbour registers
  // ---------------------------------------------------------------------------

  logic [3:0] beat_column;
  logic [3:0] beat_row;
  logic [4:0] beat_diagonal;
  logic [3:0] orig_column;
  logic [3:0] orig_row;
  logic [4:0] orig_diagonal;

  // Diagonal index tx - ty + 15
  assign beat_column   = tile_column(beat_tile);
  assign beat_row      = tile_row(beat_tile);
  assign beat_diagonal = 5'(beat_column) + {1'b0, ~beat_row};
  assign orig_column   = tile_column(orig_update_tile);
  assign orig_row      = tile_row(orig_update_tile);
  assign orig_diagonal = 5'(orig_column) + {1'b0, ~orig_row};

  for (genvar parity = 0; parity < 2; parity++) begin : g_set
    logic        beat_here;
    logic        orig_here;
    logic [31:0] bottom_row;
    logic [31:0] right_column;
    logic [7:0]  bottom_right;

    // The repair writes originals of CTU n only after the last beat of CTU
    // n-2 has been written, so the two writers never meet on one parity. If
    // they do, the beat is the stale one and only the original is written.
    assign orig_here = orig_update & orig_update_parity == 1'(parity);
    assign beat_here = beat_valid & beat_seq[0] == 1'(parity) & !orig_here;

    assign bottom_row   = orig_here ? orig_update_data[127:96] : beat_data[127:96];
    assign right_column = orig_here ? {orig_update_data[127:120], orig_update_data[95:88],
                                       orig_update_data[63:56], orig_update_data[31:24]}
                                    : {beat_data[127:120], beat_data[95:88],
                                       beat_data[63:56], beat_data[31:24]};
    assign bottom_right = bottom_row[31:24];

    for (genvar index = 0; index < 16; index++) begin : g_line
      logic        top_enable;
      logic        left_enable;
      logic        top_clk;
      logic        left_clk;
      logic [31:0] top_value;
      logic [31:0] left_value;

      assign top_enable  = (beat_here & beat_column == 4'(index))
                         | (orig_here & orig_column == 4'(index));
      assign left_enable = (beat_here & beat_row == 4'(index))
                         | (orig_here & orig_row == 4'(index));

      ips_clock_gate u_top_gate (
        .clk       (clk),
        .enable    (top_enable | !rst_n),
        .test_mode (test_mode),
        .gated_clk (top_clk)
      );

      ips_clock_gate u_left_gate (
        .clk       (clk),
        .enable    (left_enable | !rst_n),
        .test_mode (test_mode),
        .gated_clk (left_clk)
      );

      always_ff @(posedge top_clk) begin
        top_value <= bottom_row;
      end

      always_ff @(posedge left_clk) begin
        left_value <= right_column;
      end

      assign nb_top[parity][4*index +: 4]  = top_value;
      assign nb_left[parity][4*index +: 4] = left_value;
    end

    for (genvar index = 0; index < 31; index++) begin : g_diagonal
      logic       corner_enable;
      logic       corner_clk;
      logic [7:0] corner_value;

      assign corner_enable = (beat_here & beat_diagonal == 5'(index))
                           | (orig_here & orig_diagonal == 5'(index));

      ips_clock_gate u_corner_gate (
        .clk       (clk),
        .enable    (corner_enable | !rst_n),
        .test_mode (test_mode),
        .gated_clk (corner_clk)
      );

      always_ff @(posedge corner_clk) begin
        corner_value <= bottom_right;
      end

      assign nb_corner[parity][index] = corner_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Received blocks
  // ---------------------------------------------------------------------------

  logic [63:0] block_done;

  assign block_done = (beat_tile[1:0] == 2'b11) ? 64'd1 << beat_tile[7:2] : 64'd0;

  // The first beat of a CTU claims the set of its parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nb_active <= '0;
      nb_done   <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (beat_valid && beat_seq[0] == 1'(parity)) begin
          nb_active[parity] <= 1'b1;
          if (!nb_active[parity] || nb_seq[parity] != beat_seq) begin
            nb_done[parity] <= block_done;
          end else begin
            nb_done[parity] <= nb_done[parity] | block_done;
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
  logic [2:0]  copy_index;
  logic        copy_clk;

  assign completion = pop & head_ctu_last;

  // Reads take macro 1 only in cycles without a beat pair write to it
  assign copy_read = done_pending & done_copy & copy_step == COPY_READ & !lower_write;

  assign copy_store_address = block_index(copy_index, 3'd7);
  assign copy_address       = {done_ctu_x, copy_index};

  assign copy_finish = done_pending
                     & (!done_copy | (copy_step == COPY_WRITE & copy_grant & copy_index == 3'd7));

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
      done_copy  <= head_copy;
      done_ctu_x <= head_ctu_x;
      done_tag   <= head_tag;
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

  // Row 3 of the even and the odd tile of the pair
  ips_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    ((copy_step == COPY_LOAD) | !rst_n),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= {lower_read_data[255:224], lower_read_data[127:96]};
  end

endmodule
