// =============================================================================
// occ_lane_mux.sv : lane select and slot register beside a tile
// =============================================================================

module occ_lane_mux
  import occ_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES*SLOT_W-1:0]    beat,
  input  logic [LANES-1:0]           route_valid,
  input  logic [LANES*TILE_BITS-1:0] route_tile,
  output logic [SLOT_W-1:0]          slot
);

  logic [LANES-1:0]  match;
  logic [SLOT_W-1:0] chosen;

  // At most one lane holds this tile, so the select is one-hot or idle.
  always_comb begin
    chosen = '0;
    for (int j = 0; j < LANES; j++) begin
      match[j] = route_valid[j] & (route_tile[TILE_BITS*j +: TILE_BITS] == TILE_BITS'(TILE));
      chosen   = chosen | (beat[SLOT_W*j +: SLOT_W] & {SLOT_W{match[j]}});
    end
  end

  // An unselected cycle sends the idle slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= chosen;
    end
  end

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

  a_one_lane : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $onehot0(match));

endmodule
