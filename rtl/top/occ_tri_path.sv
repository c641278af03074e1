// =============================================================================
// occ_tri_path.sv : triangle port, credits and broadcast bus
// =============================================================================

module occ_tri_path
  import occ_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 run,

  // Triangle port
  input  logic                 tri_valid,
  output logic                 tri_ready,
  input  logic [255:0]         tri_data,

  // Triangle order
  input  logic                 order_valid,
  input  logic [TILE_BITS-1:0] order_tile,
  output logic                 order_advance,

  // Broadcast bus and credits
  output logic [TILES-1:0]     bus_valid,
  output logic [TRI_BUS_W-1:0] bus_data,
  input  logic [TILES-1:0]     tile_credit
);

  // ---------------------------------------------------------------------------
  // Port buffer
  // ---------------------------------------------------------------------------
  logic         head_valid;
  logic [255:0] head;
  logic         take;
  logic         marked_unused;

  occ_skid #(
    .WIDTH(256)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .run       (run),
    .in_valid  (tri_valid),
    .in_ready  (tri_ready),
    .in_data   (tri_data),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (take),
    .marked    (marked_unused)
  );

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A returned credit counts from the cycle after its pulse is registered.
  logic [TILES-1:0] credit_in_q;
  logic [1:0]       credits [TILES];
  logic             has_credit;

  always_comb begin
    has_credit = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (order_tile == TILE_BITS'(t)) begin
        has_credit = (credits[t] != 2'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two bus beats a triangle beat
  // ---------------------------------------------------------------------------
  // The first bus beat takes the tile's credit and moves the triangle order
  // on if the beat ends the list; the second frees the buffer entry. A beat
  // with neither valid nor last is dropped here without a credit.
  logic                 second_q;
  logic [TILE_BITS-1:0] second_tile_q;
  logic                 ignored;
  logic                 start;
  logic                 bus_enable;
  logic                 bus_clk;

  assign ignored       = ~head[TRI_VALID] & ~head[TRI_LAST];
  assign start         = head_valid & ~second_q & ~ignored & order_valid & has_credit;
  assign take          = second_q | (head_valid & ignored);
  assign order_advance = start & head[TRI_LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q    <= 1'b0;
      credit_in_q <= '0;
      bus_valid   <= '0;
      for (int t = 0; t < TILES; t++) begin
        credits[t] <= 2'd2;
      end
    end else begin
      second_q    <= start;
      credit_in_q <= tile_credit;
      for (int t = 0; t < TILES; t++) begin
        bus_valid[t] <= (start & (order_tile == TILE_BITS'(t)))
                      | (second_q & (second_tile_q == TILE_BITS'(t)));
        credits[t]   <= credits[t]
                      - 2'(start & (order_tile == TILE_BITS'(t)))
                      + 2'(credit_in_q[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_tile_q <= order_tile;
    end
  end

  assign bus_enable = start | second_q;

  occ_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (bus_enable),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= second_q ? head[255:128] : head[127:0];
  end

endmodule
