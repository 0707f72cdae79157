// =============================================================================
// ips_ctu_control.sv   CTU sequencing from pixels to search, compare and repair
// =============================================================================

module ips_ctu_control #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  output logic               slot_free,
  input  logic               ctu_complete,
  input  ips_pkg::ips_ctx_t  complete_ctx,

  output ips_pkg::ips_ctx_t  search_ctx,
  output logic               search_parity,
  output logic               bank_parity,
  output logic               item_valid,
  output logic               item_line,
  output logic [3:0]         item_line_index,
  output logic [63:0]        item_line_data,
  output logic [7:0]         item_tile,
  output logic [2:0]         item_mode,
  output logic               item_half,
  output logic [127:0]       item_tile_data,
  input  logic [2:0]         engine_busy,

  output logic               search_read,
  output logic [7:0]         search_tile,
  input  logic [127:0]       search_data,

  output logic               line_request,
  output logic [9:0]         line_address,
  input  logic [63:0]        line_data,

  output logic               compare_start,
  input  logic               compare_done,

  output ips_pkg::ips_ctx_t  repair_ctx,
  output ips_pkg::ips_edge_t repair_edge,
  output logic               repair_start,
  output logic               map_parity,
  input  logic               repair_done,
  output logic               release_valid,
  output logic               release_buffer,

  input  logic               line_done,
  input  logic [1:0]         line_done_tag
);

  import ips_pkg::*;

  localparam int HALVES       = (LANES == 8) ? 2 : 1;
  localparam int TILE_ITEMS   = 7 * HALVES;
  localparam int LINE_WORDS   = 12;
  localparam int READ_LATENCY = 3;
  localparam int DRAIN_GUARD  = 4;

  // Line reads take steps 0 to 11, the read of tile 0 step 12, and the tile
  // items start once its data has arrived
  localparam logic [3:0] STEP_TILE_READ = 4'd12;
  localparam logic [3:0] STEP_LAST      = 4'd14;

  // The next tile is read three items before the end of the current one, so
  // its data is loaded together with its first item
  localparam logic [3:0] PREFETCH_INDEX = 4'(TILE_ITEMS - READ_LATENCY);

  // ---------------------------------------------------------------------------
  // Search slot states
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_WAIT,
    SLOT_LINES,
    SLOT_TILES,
    SLOT_DRAIN,
    SLOT_COMPARE,
    SLOT_HOLD
  } slot_state_t;

  slot_state_t slot_state;
  logic        repair_busy;

  // ---------------------------------------------------------------------------
  // Line wait
  // ---------------------------------------------------------------------------

  // done_x and done_y point at the next CTU of the searched picture whose
  // bottom row has not been copied. Copies finish in raster order.
  // line_done comes from the far end of the strip and is taken into flops
  // first, which delays a search start by a cycle at most.
  logic       copied;
  logic [1:0] copied_tag;
  logic [1:0] done_tag;
  logic [6:0] done_columns;
  logic [6:0] done_x;
  logic [6:0] done_y;

  logic [6:0] complete_columns;

  assign complete_columns = complete_ctx.width8[9:3] + 7'(complete_ctx.width8[2:0] != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copied <= 1'b0;
    end else begin
      copied <= line_done;
    end
  end

  always_ff @(posedge clk) begin
    copied_tag <= line_done_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag     <= 2'd0;
      done_columns <= 7'd1;
      done_x       <= 7'd0;
      done_y       <= 7'd0;
    end else if (ctu_complete && complete_ctx.pic_first) begin
      done_tag     <= complete_ctx.pic_tag;
      done_columns <= complete_columns;
      done_x       <= 7'd0;
      done_y       <= 7'd0;
    end else if (copied && (copied_tag == done_tag)) begin
      if (done_x + 7'd1 == done_columns) begin
        done_x <= 7'd0;
        done_y <= done_y + 7'd1;
      end else begin
        done_x <= done_x + 7'd1;
      end
    end
  end

  // The search of (cx, cy) needs the rows of (cx, cy-1) and (cx+1, cy-1),
  // or only (cx, cy-1) in the last column. The CTU above is registered with
  // the context, so the wait compares registers only.
  logic [6:0] next_columns;
  logic [6:0] above_x;
  logic [6:0] above_y;
  logic       top_row;
  logic       lines_ready;

  assign next_columns = complete_ctx.pic_first ? complete_columns : done_columns;

  always_ff @(posedge clk) begin
    if (slot_state == SLOT_EMPTY && ctu_complete) begin
      above_x <= (complete_ctx.ctu_x + 7'd1 == next_columns) ? complete_ctx.ctu_x : complete_ctx.ctu_x + 7'd1;
      above_y <= complete_ctx.ctu_y - 7'd1;
      top_row <= complete_ctx.ctu_y == 7'd0;
    end
  end

  assign lines_ready = top_row
                    || (done_y > above_y)
                    || ((done_y == above_y) && (done_x > above_x));

  // ---------------------------------------------------------------------------
  // Search sequencer
  // ---------------------------------------------------------------------------

  logic [3:0] step;
  logic [7:0] tile;
  logic [2:0] mode;
  logic       half;
  logic [3:0] tile_index;
  logic [2:0] drain_count;
  logic       last_item;
  logic [7:0] corner;

  assign tile_index = (HALVES == 2) ? {mode, half} : {1'b0, mode};
  assign last_item  = (tile == 8'd255) && (tile_index == 4'(TILE_ITEMS - 1));

  // Registered busy of the engines, which sit at the far ends of the strip
  logic [2:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 3'b000;
    end else begin
      busy <= engine_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state    <= SLOT_EMPTY;
      step          <= 4'd0;
      tile          <= 8'd0;
      mode          <= 3'd0;
      half          <= 1'b0;
      drain_count   <= 3'd0;
      compare_start <= 1'b0;
      repair_start  <= 1'b0;
      repair_busy   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      compare_start <= 1'b0;
      repair_start  <= 1'b0;
      release_valid <= repair_busy && !repair_done;
      if (repair_done) begin
        repair_busy <= 1'b0;
      end

      case (slot_state)
        SLOT_EMPTY: begin
          if (ctu_complete) begin
            slot_state <= SLOT_WAIT;
          end
        end

        SLOT_WAIT: begin
          step <= 4'd0;
          if (lines_ready) begin
            slot_state <= SLOT_LINES;
          end
        end

        SLOT_LINES: begin
          step <= step + 4'd1;
          tile <= 8'd0;
          mode <= 3'd0;
          half <= 1'b0;
          if (step == STEP_LAST) begin
            slot_state <= SLOT_TILES;
          end
        end

        SLOT_TILES: begin
          drain_count <= 3'd0;
          if (HALVES == 2) begin
            half <= !half;
          end
          if (HALVES == 1 || half) begin
            if (mode == 3'd6) begin
              mode <= 3'd0;
              tile <= tile + 8'd1;
            end else begin
              mode <= mode + 3'd1;
            end
          end
          if (last_item) begin
            slot_state <= SLOT_DRAIN;
          end
        end

        SLOT_DRAIN: begin
          if (drain_count != 3'(DRAIN_GUARD)) begin
            drain_count <= drain_count + 3'd1;
          end else if (busy == 3'b000) begin
            compare_start <= 1'b1;
            slot_state    <= SLOT_COMPARE;
          end
        end

        SLOT_COMPARE: begin
          if (compare_done) begin
            slot_state <= SLOT_HOLD;
          end
        end

        SLOT_HOLD: begin
          if (!repair_busy) begin
            repair_start <= 1'b1;
            repair_busy  <= 1'b1;
            slot_state   <= SLOT_EMPTY;
          end
        end

        default: begin
          slot_state <= SLOT_EMPTY;
        end
      endcase
    end
  end

  assign slot_free = (slot_state == SLOT_EMPTY);

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------

  // The corner sample comes from the previous search, which read it as
  // column 63 of its own above row before its repair overwrote it
  always_ff @(posedge clk) begin
    if (slot_state == SLOT_EMPTY && ctu_complete) begin
      search_ctx <= complete_ctx;
    end else if (slot_state == SLOT_WAIT && lines_ready) begin
      search_ctx.corner <= corner;
    end
  end

  // The original store and the cost banks take the parity from copies of
  // their own, each placed near its macros. The store reads from the line
  // state on and the banks are used from the tile items on, so the copies
  // may follow search_ctx late, and their different load conditions keep
  // synthesis from merging them.
  always_ff @(posedge clk) begin
    search_parity <= search_ctx.seq[0];
  end

  always_ff @(posedge clk) begin
    if (slot_state == SLOT_LINES) begin
      bank_parity <= search_ctx.seq[0];
    end
  end

  // The repair starts from its picture edge, which is formed here from the
  // search context so that the repair receives it from flops
  always_ff @(posedge clk) begin
    if (slot_state == SLOT_HOLD && !repair_busy) begin
      repair_ctx  <= search_ctx;
      repair_edge <= edge_of(search_ctx);
    end
  end

  // The pixel port reads the parity only from the cycle after the hand-over,
  // so its copy is a cycle late and can be placed beside the port
  always_ff @(posedge clk) begin
    release_buffer <= repair_ctx.seq[0];
  end

  // The map select follows the search context while no repair runs, so it
  // has settled in the cycle of repair_start. The repair reads the map only
  // from then on and no longer after repair_done. The load condition keeps
  // synthesis from merging this flop with repair_ctx, so it can be placed
  // beside the maps.
  always_ff @(posedge clk) begin
    if (!repair_busy) begin
      map_parity <= search_ctx.seq[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Line and tile reads
  // ---------------------------------------------------------------------------

  logic tile_read;

  assign line_request = (slot_state == SLOT_LINES) && (step < 4'(LINE_WORDS));
  assign line_address = {search_ctx.ctu_x, 3'd0} + 10'(step);

  assign tile_read = ((slot_state == SLOT_LINES) && (step == STEP_TILE_READ))
                  || ((slot_state == SLOT_TILES) && (tile_index == PREFETCH_INDEX) && (tile != 8'd255));

  assign search_read = tile_read;
  assign search_tile = (slot_state == SLOT_LINES) ? 8'd0 : tile + 8'd1;

  logic [READ_LATENCY-1:0]      line_pending;
  logic [READ_LATENCY-1:0][3:0] line_index;
  logic [READ_LATENCY-1:0]      tile_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pending <= '0;
      tile_pending <= '0;
    end else begin
      line_pending <= {line_pending[READ_LATENCY-2:0], line_request};
      tile_pending <= {tile_pending[READ_LATENCY-2:0], tile_read};
    end
  end

  always_ff @(posedge clk) begin
    line_index[0] <= step;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      line_index[stage] <= line_index[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Items
  // ---------------------------------------------------------------------------

  logic line_arrives;

  assign line_arrives = line_pending[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= line_arrives || (slot_state == SLOT_TILES);
    end
  end

  always_ff @(posedge clk) begin
    item_line       <= line_arrives;
    item_line_index <= line_index[READ_LATENCY-1];
    item_line_data  <= line_data;
    item_tile       <= tile;
    item_mode       <= mode;
    item_half       <= half;
  end

  always_ff @(posedge clk) begin
    if (line_arrives && (line_index[READ_LATENCY-1] == 4'd7)) begin
      corner <= line_data[63:56];
    end
  end

  // A tile is held for all its items
  logic tile_open;
  logic tile_clk;

  always_ff @(posedge clk) begin
    tile_open <= !rst_n || tile_pending[READ_LATENCY-2];
  end

  ips_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_open),
    .test_mode (test_mode),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    item_tile_data <= search_data;
  end

endmodule
