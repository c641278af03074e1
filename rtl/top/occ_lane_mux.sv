// =============================================================================
// occ_lane_mux.sv : lane select and slot register beside a tile
// =============================================================================

module occ_lane_mux
  import occ_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES*SLOT_W-1:0] beat,
  input  logic                    select,
  input  logic [2:0]              lane,
  output logic [SLOT_W-1:0]       slot
);

  logic [SLOT_W-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int j = 0; j < LANES; j++) begin
      if (lane == 3'(j)) begin
        chosen = beat[SLOT_W*j +: SLOT_W];
      end
    end
  end

  // An unselected cycle sends the idle slot.
  always_ff @(posedge clk) begin
    if (!rst_n || !select) begin
      slot <= '0;
    end else begin
      slot <= chosen;
    end
  end

endmodule
