// =============================================================================
// ips_repair_walk.sv   Z-order walk of a compare map
// =============================================================================

module ips_repair_walk
  import ips_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       take,
  input  ips_map_t   map,
  output logic       found,
  output logic       finished,
  output logic [5:0] block,
  output logic [1:0] size,
  output logic [2:0] winner
);

  // ---------------------------------------------------------------------------
  // Node at the walk position
  // ---------------------------------------------------------------------------

  // position 64 means the walk has passed the last node of the CTU. Block 0
  // is looked at in the start cycle already.
  logic [6:0] position;
  logic [6:0] current;
  logic [5:0] here;
  logic       in_picture;
  logic       whole;
  logic       quarter;
  logic       sixteenth;
  logic [1:0] node_size;
  logic [2:0] node_winner;
  logic [6:0] node_blocks;
  logic       step;

  // Flat views of the map fields, so that every simulator takes a variable
  // index into them
  logic [63:0]  inside_bits;
  logic [3:0]   split32_bits;
  logic [15:0]  split16_bits;
  logic [11:0]  mode32_bits;
  logic [47:0]  mode16_bits;
  logic [191:0] mode8_bits;

  assign inside_bits  = map.inside8;
  assign split32_bits = map.split32;
  assign split16_bits = map.split16;
  assign mode32_bits  = map.mode32;
  assign mode16_bits  = map.mode16;
  assign mode8_bits   = map.mode8;

  assign current    = start ? 7'd0 : position;
  assign here       = current[5:0];
  assign in_picture = inside_bits[here];

  // An outside node is skipped whole, before its split flag is looked at
  assign whole     = here == 6'd0 && (!in_picture || !map.split64);
  assign quarter   = here[3:0] == 4'd0 && (!in_picture || !split32_bits[here[5:4]]);
  assign sixteenth = here[1:0] == 2'd0 && (!in_picture || !split16_bits[here[5:2]]);

  always_comb begin
    if (whole) begin
      node_size   = 2'd3;
      node_winner = map.mode64;
      node_blocks = 7'd64;
    end else if (quarter) begin
      node_size   = 2'd2;
      node_winner = mode32_bits[3*here[5:4] +: 3];
      node_blocks = 7'd16;
    end else if (sixteenth) begin
      node_size   = 2'd1;
      node_winner = mode16_bits[3*here[5:2] +: 3];
      node_blocks = 7'd4;
    end else begin
      node_size   = 2'd0;
      node_winner = mode8_bits[3*here +: 3];
      node_blocks = 7'd1;
    end
  end

  // finished comes from the register alone, so that no path runs from
  // start to the decision hand-over
  assign finished = position[6];
  assign step     = !current[6] && (!found || take || start);

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 7'd64;
      found    <= 1'b0;
    end else begin
      if (take || start) begin
        found <= 1'b0;
      end
      if (step) begin
        position <= current + node_blocks;
        if (in_picture) begin
          found <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && in_picture) begin
      block  <= here;
      size   <= node_size;
      winner <= node_winner;
    end
  end

endmodule
