// =============================================================================
// ips_pixel_in.sv   Pixel port, CTU bookkeeping and original buffer writes
// =============================================================================

module ips_pixel_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               pix_valid,
  input  logic               pix_first,
  input  logic [127:0]       pix_data,
  output logic               pix_ready,

  input  logic [7:0]         cfg_lambda,
  input  logic [3:0]         cfg_bits_planar,
  input  logic [3:0]         cfg_bits_dc,
  input  logic [3:0]         cfg_bits_angular,
  input  logic [9:0]         cfg_width8,
  input  logic [9:0]         cfg_height8,
  input  logic               cfg_ready,

  output logic               write_request,
  output logic               write_buffer,
  output logic [6:0]         write_pair,
  output logic [255:0]       write_data,
  input  logic               write_grant,

  input  logic               release_valid,
  input  logic               release_buffer,
  input  logic [8:0]         release_count,
  input  logic               release_done,

  input  logic               slot_free,
  output logic               ctu_complete,
  output ips_pkg::ips_ctx_t  ctu_ctx
);

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------

  // The clock gates of this unit decode their enables from the port in
  // their own cycle. Their reset term comes from a flop copy of the reset,
  // which keeps the reset fan-out tree out of the enables and, like every
  // gate enable flop, forces them a cycle late.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= !rst_n;
  end

  logic         transfer;
  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;
  logic         beat_clk;

  assign transfer = pix_valid && pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  // The beat is held until its pair is written, so the next beat is only
  // taken once the write has been granted.
  ips_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (transfer || gate_reset),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= pix_first;
    beat_data  <= pix_data;
  end

  // ---------------------------------------------------------------------------
  // Beat classification
  // ---------------------------------------------------------------------------

  logic       discard;
  logic [7:0] tile;
  logic       buffer;
  logic       taken;
  logic       even_beat;
  logic       first_beat;
  logic       write_hold;
  logic       write_done;
  logic       last_write;

  // After a core reset, beats are dropped until one with pix_first
  assign taken      = beat_valid && (!discard || beat_first);
  assign even_beat  = taken && !tile[0];
  assign first_beat = taken && (tile == 8'd0);

  assign write_request = (taken && tile[0]) || write_hold;
  assign write_buffer  = buffer;
  assign write_pair    = tile[7:1];
  assign write_done    = write_request && write_grant;
  assign last_write    = write_done && (tile == 8'd255);

  // ---------------------------------------------------------------------------
  // Pair assembly
  // ---------------------------------------------------------------------------

  logic [127:0] even_data;
  logic         even_clk;

  ips_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_beat || gate_reset),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= beat_data;
  end

  assign write_data = {beat_data, even_data};

  // ---------------------------------------------------------------------------
  // Picture geometry
  // ---------------------------------------------------------------------------

  logic [9:0] picture_width8;
  logic [9:0] picture_height8;
  logic [6:0] picture_columns;
  logic [7:0] picture_rows;
  logic [6:0] cfg_columns;
  logic [7:0] cfg_rows;
  logic       picture_open;
  logic [6:0] next_x;
  logic [6:0] next_y;
  logic [1:0] picture_tag;
  logic [1:0] sequence_number;

  // A picture 8,184 samples high has 128 CTU rows
  assign cfg_columns = cfg_width8[9:3] + 7'(cfg_width8[2:0] != 3'd0);
  assign cfg_rows    = {1'b0, cfg_height8[9:3]} + 8'(cfg_height8[2:0] != 3'd0);

  // CTU position of a first beat
  logic       new_picture;
  logic [9:0] ctu_width8;
  logic [9:0] ctu_height8;
  logic [6:0] ctu_columns;
  logic [7:0] ctu_rows;
  logic [6:0] ctu_x;
  logic [6:0] ctu_y;
  logic       row_end;
  logic       picture_end;

  assign new_picture = beat_first || !picture_open;
  assign ctu_width8  = beat_first ? cfg_width8 : picture_width8;
  assign ctu_height8 = beat_first ? cfg_height8 : picture_height8;
  assign ctu_columns = beat_first ? cfg_columns : picture_columns;
  assign ctu_rows    = beat_first ? cfg_rows : picture_rows;
  assign ctu_x       = new_picture ? 7'd0 : next_x;
  assign ctu_y       = new_picture ? 7'd0 : next_y;
  assign row_end     = (ctu_x + 7'd1) == ctu_columns;
  assign picture_end = row_end && ({1'b0, ctu_y} + 8'd1 == ctu_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_open    <= 1'b0;
      picture_tag     <= 2'd0;
      sequence_number <= 2'd0;
    end else if (first_beat) begin
      picture_open    <= !picture_end;
      sequence_number <= sequence_number + 2'd1;
      if (new_picture) begin
        picture_tag <= picture_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      picture_width8  <= ctu_width8;
      picture_height8 <= ctu_height8;
      picture_columns <= ctu_columns;
      picture_rows    <= ctu_rows;
      next_x          <= row_end ? 7'd0 : ctu_x + 7'd1;
      next_y          <= row_end ? ctu_y + 7'd1 : ctu_y;
    end
  end

  // ---------------------------------------------------------------------------
  // CTU snapshot
  // ---------------------------------------------------------------------------

  logic [7:0] snapshot_lambda;
  logic [3:0] snapshot_bits_planar;
  logic [3:0] snapshot_bits_dc;
  logic [3:0] snapshot_bits_angular;
  logic [9:0] snapshot_width8;
  logic [9:0] snapshot_height8;
  logic [6:0] snapshot_x;
  logic [6:0] snapshot_y;
  logic       snapshot_first;
  logic [1:0] snapshot_tag;
  logic [1:0] snapshot_sequence;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      snapshot_lambda       <= cfg_lambda;
      snapshot_bits_planar  <= cfg_bits_planar;
      snapshot_bits_dc      <= cfg_bits_dc;
      snapshot_bits_angular <= cfg_bits_angular;
      snapshot_width8       <= ctu_width8;
      snapshot_height8      <= ctu_height8;
      snapshot_x            <= ctu_x;
      snapshot_y            <= ctu_y;
      snapshot_first        <= new_picture;
      snapshot_tag          <= new_picture ? picture_tag + 2'd1 : picture_tag;
      snapshot_sequence     <= sequence_number;
    end
  end

  // The corner is added by ips_ctu_control when the search starts
  assign ctu_ctx = {snapshot_lambda, snapshot_bits_planar, snapshot_bits_dc, snapshot_bits_angular,
                    snapshot_width8, snapshot_height8, snapshot_x, snapshot_y, snapshot_first,
                    snapshot_tag, snapshot_sequence, 8'd0};

  // ---------------------------------------------------------------------------
  // Tile counter and buffer ownership
  // ---------------------------------------------------------------------------

  // occupied[b]: buffer b holds a complete CTU that its repair has not yet
  // finished with
  logic [1:0] occupied;
  logic [7:0] tile_next;
  logic       buffer_next;
  logic [1:0] occupied_next;
  logic       write_hold_next;
  logic       discard_next;

  assign discard_next = discard && !(taken && beat_first);

  always_comb begin
    tile_next       = tile;
    buffer_next     = buffer;
    occupied_next   = occupied;
    write_hold_next = write_request && !write_grant;
    if (even_beat || write_done) begin
      tile_next = tile + 8'd1;
    end
    if (last_write) begin
      buffer_next           = !buffer;
      occupied_next[buffer] = 1'b1;
    end
    if (release_done) begin
      occupied_next[release_buffer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard      <= 1'b1;
      tile         <= 8'd0;
      buffer       <= 1'b0;
      occupied     <= 2'b00;
      write_hold   <= 1'b0;
      ctu_complete <= 1'b0;
    end else begin
      discard      <= discard_next;
      tile         <= tile_next;
      buffer       <= buffer_next;
      occupied     <= occupied_next;
      write_hold   <= write_hold_next;
      ctu_complete <= last_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // A beat is taken at most every other cycle, so the beat in the input flop
  // is always counted before the next ready is formed. The tile that the next
  // beat writes must have been released by the repair of the CTU two back,
  // and the last beat of a CTU needs a free context slot in ips_ctu_control.
  // Ready is formed as if a requested write were granted, and the grant is
  // applied last, because it comes late from the original store.
  logic [7:0] tile_granted;
  logic       buffer_granted;
  logic [1:0] occupied_granted;
  logic       tile_released;
  logic       ready_granted;
  logic       ready_next;

  always_comb begin
    tile_granted     = tile;
    buffer_granted   = buffer;
    occupied_granted = occupied;
    if (even_beat || write_request) begin
      tile_granted = tile + 8'd1;
    end
    if (write_request && (tile == 8'd255)) begin
      buffer_granted           = !buffer;
      occupied_granted[buffer] = 1'b1;
    end
    if (release_done) begin
      occupied_granted[release_buffer] = 1'b0;
    end
  end

  assign tile_released = !occupied_granted[buffer_granted]
                      || (release_valid && (release_buffer == buffer_granted) && ({1'b0, tile_granted} < release_count));

  assign ready_granted = cfg_ready
                      && !pix_ready
                      && (discard_next || (tile_released && ((tile_granted != 8'd255) || slot_free)));

  assign ready_next = ready_granted && (!write_request || write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

endmodule
