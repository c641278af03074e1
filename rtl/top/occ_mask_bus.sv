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
  input  logic              west_rst_n,
  input  logic              east_rst_n,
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
  logic              west_valid_q;
  logic [MASK_W-1:0] west_data_q;
  logic              center_valid_q;
  logic [MASK_W-1:0] center_data_q;
  logic              east_valid_q;
  logic [MASK_W-1:0] east_data_q;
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
  // Stages
  // ---------------------------------------------------------------------------
  // West tiles reach the east edge through the west, center and out stages,
  // east tiles through the east and out stages.
  occ_spine_pipe #(
    .WIDTH  (MASK_W + 1),
    .STAGES (1),
    .RESET_W(1)
  ) u_west_stage (
    .clk  (clk),
    .rst_n(west_rst_n),
    .d    ({west_data, west_valid}),
    .q    ({west_data_q, west_valid_q})
  );

  occ_spine_pipe #(
    .WIDTH  (MASK_W + 1),
    .STAGES (1),
    .RESET_W(1)
  ) u_center_stage (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({west_data_q, west_valid_q}),
    .q    ({center_data_q, center_valid_q})
  );

  occ_spine_pipe #(
    .WIDTH  (MASK_W + 1),
    .STAGES (1),
    .RESET_W(1)
  ) u_east_stage (
    .clk  (clk),
    .rst_n(east_rst_n),
    .d    ({east_data, east_valid}),
    .q    ({east_data_q, east_valid_q})
  );

  occ_spine_pipe #(
    .WIDTH  (MASK_W + 1),
    .STAGES (1),
    .RESET_W(1)
  ) u_out_stage (
    .clk  (clk),
    .rst_n(east_rst_n),
    .d    ({center_data_q | east_data_q, center_valid_q | east_valid_q}),
    .q    ({out_data, out_valid})
  );

  // ---------------------------------------------------------------------------
  // Seen in the center
  // ---------------------------------------------------------------------------
  // A beat is seen two cycles after it leaves its tile on either side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_seen_q <= 1'b0;
    end else begin
      east_seen_q <= east_valid_q;
    end
  end

  assign seen = center_valid_q | east_seen_q;

  // Checks start at the first reset, because flops start at random values
  // in simulation. A random start can also show the synchronized reset low
  // for a few edges, so only four low edges in a row arm the checks, and an
  // unknown reset in a four-state start counts as released. Only the
  // assertions read the flag, so synthesis drops it.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      if (!rst_n) begin
        reset_edges <= reset_edges + 3'd1;
      end else begin
        reset_edges <= 3'd0;
      end
    end
  end

  assign checks_armed = (reset_edges == 3'd4);

  // ---------------------------------------------------------------------------
  // One driver a cycle
  // ---------------------------------------------------------------------------
  // The merger's request spacing keeps every beat of one bin ahead of every
  // beat of the next at each stage, so the OR gates never merge two beats.
  a_one_west : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $onehot0(tile_valid & ~EAST));
  a_one_east : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $onehot0(tile_valid & EAST));
  a_one_out : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(center_valid_q && east_valid_q));

endmodule
