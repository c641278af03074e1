// =============================================================================
// occ_mask_bus.sv : pipelined mask bus from the tiles to the east edge
// =============================================================================

module occ_mask_bus
  import occ_pkg::*;
#(
  parameter logic [TILES-1:0] EAST = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [TILES-1:0]  tile_valid,
  input  logic [MASK_W-1:0] tile_data [TILES],
  output logic              seen,
  output logic              out_valid,
  output logic [MASK_W-1:0] out_data
);

  logic              west_valid;
  logic [MASK_W-1:0] west_data;
  logic              east_valid;
  logic [MASK_W-1:0] east_data;
  logic              center_valid_q;
  logic [MASK_W-1:0] center_data_q;
  logic              east_seen_q;

  // ---------------------------------------------------------------------------
  // Gathering
  // ---------------------------------------------------------------------------
  // A tile's mask data is zero while its valid is low, so plain OR gates
  // gather the bus.
  always_comb begin
    west_valid = 1'b0;
    west_data  = '0;
    east_valid = 1'b0;
    east_data  = '0;
    for (int t = 0; t < TILES; t++) begin
      if (EAST[t]) begin
        east_valid = east_valid | tile_valid[t];
        east_data  = east_data | tile_data[t];
      end else begin
        west_valid = west_valid | tile_valid[t];
        west_data  = west_data | tile_data[t];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Center and east stages
  // ---------------------------------------------------------------------------
  // West tiles reach the east edge through the center stage, east tiles
  // through the east stage alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid_q <= 1'b0;
      east_seen_q    <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      center_valid_q <= west_valid;
      east_seen_q    <= east_valid;
      out_valid      <= center_valid_q | east_valid;
    end
  end

  always_ff @(posedge clk) begin
    center_data_q <= west_data;
    out_data      <= center_data_q | east_data;
  end

  // A beat is seen in the center one cycle after it leaves its tile.
  assign seen = center_valid_q | east_seen_q;

  // ---------------------------------------------------------------------------
  // One driver a cycle
  // ---------------------------------------------------------------------------
  // The merger's request spacing keeps every beat of one bin ahead of every
  // beat of the next at each stage, so the OR gates never merge two beats.
  a_one_west : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(tile_valid & ~EAST));
  a_one_east : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({tile_valid & EAST, center_valid_q}));

endmodule
