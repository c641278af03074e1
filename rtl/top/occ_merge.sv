// =============================================================================
// occ_merge.sv : mask requests, beat count and bank return
// =============================================================================

module occ_merge
  import occ_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Merger order
  input  logic                 order_valid,
  input  logic [TILE_BITS-1:0] order_tile,
  output logic                 order_advance,

  // Mask bus and output buffer
  input  logic                 seen,
  input  logic                 leave,

  // Tiles and dispatcher
  output logic [TILES-1:0]     mask_req,
  output logic                 return_valid,
  output logic [TILE_BITS-1:0] return_tile,

  output logic                 busy
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  logic [1:0]           open_count;
  logic [TILE_BITS-1:0] open_tile;
  logic [1:0]           beat_count;
  logic [CREDIT_W-1:0]  credits;
  logic                 room;
  logic                 request;
  logic                 fourth;

  // ---------------------------------------------------------------------------
  // Request rule
  // ---------------------------------------------------------------------------
  // A bin is requested once the previous bin's fourth beat has been seen, or
  // earlier if it lies on the tile that holds the open request. Two tiles
  // therefore never drive the mask bus together, and no tile has more than
  // two requests open.
  assign room    = (credits >= CREDIT_W'(MASK_BEATS));
  assign request = order_valid & room
                 & ((open_count == 2'd0) | ((open_count == 2'd1) & (order_tile == open_tile)));
  assign fourth  = seen & (beat_count == 2'(MASK_BEATS - 1));

  assign order_advance = request;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // Credits count free places in the output buffer, taken four at a request
  // and given back one a beat as it leaves the port. The leave pulse comes
  // registered from the east edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count   <= 2'd0;
      beat_count   <= 2'd0;
      credits      <= CREDIT_W'(FIFO_DEPTH);
      mask_req     <= '0;
      return_valid <= 1'b0;
    end else begin
      open_count   <= open_count + 2'(request) - 2'(fourth);
      credits      <= credits - (request ? CREDIT_W'(MASK_BEATS) : '0) + CREDIT_W'(leave);
      return_valid <= fourth;
      if (seen) begin
        beat_count <= beat_count + 2'd1;
      end
      for (int t = 0; t < TILES; t++) begin
        mask_req[t] <= request & (order_tile == TILE_BITS'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      open_tile <= order_tile;
    end
    if (fourth) begin
      return_tile <= open_tile;
    end
  end

  assign busy = (open_count != 2'd0);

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

  a_beat_asked : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    seen |-> (open_count != 2'd0));

endmodule
