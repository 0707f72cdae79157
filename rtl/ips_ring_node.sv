// =============================================================================
// ips_ring_node.sv   Configuration ring node and register bank
// =============================================================================

module ips_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic [7:0]  committed_lambda,
  output logic [3:0]  committed_bits_planar,
  output logic [3:0]  committed_bits_dc,
  output logic [3:0]  committed_bits_angular,
  output logic [9:0]  committed_width8,
  output logic [9:0]  committed_height8,
  output logic        committed_toggle
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [6:0] ADDRESS_LAMBDA       = 7'h00;
  localparam logic [6:0] ADDRESS_BITS_PLANAR  = 7'h01;
  localparam logic [6:0] ADDRESS_BITS_DC      = 7'h02;
  localparam logic [6:0] ADDRESS_BITS_ANGULAR = 7'h03;
  localparam logic [6:0] ADDRESS_WIDTH        = 7'h04;
  localparam logic [6:0] ADDRESS_HEIGHT       = 7'h05;
  localparam logic [6:0] ADDRESS_COMMIT       = 7'h06;
  localparam logic [6:0] COMMITTED_OFFSET     = 7'h10;

  localparam logic [7:0] RESET_LAMBDA       = 8'd16;
  localparam logic [3:0] RESET_BITS_PLANAR  = 4'd3;
  localparam logic [3:0] RESET_BITS_DC      = 4'd3;
  localparam logic [3:0] RESET_BITS_ANGULAR = 4'd5;
  localparam logic [9:0] RESET_WIDTH8       = 10'd240;
  localparam logic [9:0] RESET_HEIGHT8      = 10'd135;

  // ---------------------------------------------------------------------------
  // Input flop
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------------------

  logic [7:0]  word_hop;
  logic        word_write;
  logic [6:0]  word_address;
  logic [15:0] word_data;
  logic        word_here;
  logic        write_here;
  logic        commit;

  assign word_hop     = in_data[31:24];
  assign word_write   = in_data[23];
  assign word_address = in_data[22:16];
  assign word_data    = in_data[15:0];

  assign word_here  = in_valid && (word_hop == 8'd0);
  assign write_here = word_here && word_write;
  assign commit     = write_here && (word_address == ADDRESS_COMMIT);

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  logic [7:0] staging_lambda;
  logic [3:0] staging_bits_planar;
  logic [3:0] staging_bits_dc;
  logic [3:0] staging_bits_angular;
  logic [9:0] staging_width8;
  logic [9:0] staging_height8;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staging_lambda       <= RESET_LAMBDA;
      staging_bits_planar  <= RESET_BITS_PLANAR;
      staging_bits_dc      <= RESET_BITS_DC;
      staging_bits_angular <= RESET_BITS_ANGULAR;
      staging_width8       <= RESET_WIDTH8;
      staging_height8      <= RESET_HEIGHT8;
    end else if (write_here) begin
      case (word_address)
        ADDRESS_LAMBDA:       staging_lambda       <= word_data[7:0];
        ADDRESS_BITS_PLANAR:  staging_bits_planar  <= word_data[3:0];
        ADDRESS_BITS_DC:      staging_bits_dc      <= word_data[3:0];
        ADDRESS_BITS_ANGULAR: staging_bits_angular <= word_data[3:0];
        ADDRESS_WIDTH:        staging_width8       <= word_data[12:3];
        ADDRESS_HEIGHT:       staging_height8      <= word_data[12:3];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Committed registers and toggle
  // ---------------------------------------------------------------------------

  logic released;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed_lambda       <= RESET_LAMBDA;
      committed_bits_planar  <= RESET_BITS_PLANAR;
      committed_bits_dc      <= RESET_BITS_DC;
      committed_bits_angular <= RESET_BITS_ANGULAR;
      committed_width8       <= RESET_WIDTH8;
      committed_height8      <= RESET_HEIGHT8;
    end else if (commit) begin
      committed_lambda       <= staging_lambda;
      committed_bits_planar  <= staging_bits_planar;
      committed_bits_dc      <= staging_bits_dc;
      committed_bits_angular <= staging_bits_angular;
      committed_width8       <= staging_width8;
      committed_height8      <= staging_height8;
    end
  end

  // The toggle also flips in the first cycle after reset, so the core reloads
  // the reset values whatever the count of commits before the reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      released         <= 1'b0;
      committed_toggle <= 1'b0;
    end else begin
      released <= 1'b1;
      if (commit || !released) begin
        committed_toggle <= !committed_toggle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-back
  // ---------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (word_address)
      ADDRESS_LAMBDA:                          read_value = {8'd0, staging_lambda};
      ADDRESS_BITS_PLANAR:                     read_value = {12'd0, staging_bits_planar};
      ADDRESS_BITS_DC:                         read_value = {12'd0, staging_bits_dc};
      ADDRESS_BITS_ANGULAR:                    read_value = {12'd0, staging_bits_angular};
      ADDRESS_WIDTH:                           read_value = {3'd0, staging_width8, 3'd0};
      ADDRESS_HEIGHT:                          read_value = {3'd0, staging_height8, 3'd0};
      ADDRESS_LAMBDA | COMMITTED_OFFSET:       read_value = {8'd0, committed_lambda};
      ADDRESS_BITS_PLANAR | COMMITTED_OFFSET:  read_value = {12'd0, committed_bits_planar};
      ADDRESS_BITS_DC | COMMITTED_OFFSET:      read_value = {12'd0, committed_bits_dc};
      ADDRESS_BITS_ANGULAR | COMMITTED_OFFSET: read_value = {12'd0, committed_bits_angular};
      ADDRESS_WIDTH | COMMITTED_OFFSET:        read_value = {3'd0, committed_width8, 3'd0};
      ADDRESS_HEIGHT | COMMITTED_OFFSET:       read_value = {3'd0, committed_height8, 3'd0};
      default:                                 read_value = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data[31:24] <= word_hop - 8'd1;
    ring_out_data[23:16] <= in_data[23:16];
    if (word_here && !word_write) begin
      ring_out_data[15:0] <= read_value;
    end else begin
      ring_out_data[15:0] <= word_data;
    end
  end

endmodule
