// =============================================================================
// occ_bin_order.sv : bin-order queue with triangle and merger read sides
// =============================================================================

module occ_bin_order
  import occ_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Closing slots of one issued beat, numbered lane 0 first
  input  logic [LANES-1:0]     append,
  input  logic [TILE_BITS-1:0] append_tile [LANES],

  // Triangle order
  output logic                 tri_valid,
  output logic [TILE_BITS-1:0] tri_tile,
  input  logic                 tri_advance,

  // Merger order
  output logic                 merge_valid,
  output logic [TILE_BITS-1:0] merge_tile,
  input  logic                 merge_advance
);

  localparam int DEPTH  = 2 * TILES;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int LANE_W = $clog2(LANES + 1);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // Each pointer is an index and a lap bit, so a read side is valid while
  // it differs from the write pointer and no count sits behind the late
  // advance.
  typedef struct packed {
    logic             lap;
    logic [PTR_W-1:0] index;
  } pointer_t;

  function automatic pointer_t step(input pointer_t pointer, input int amount);
    pointer_t next;
    int       sum;
    sum = int'(pointer.index) + amount;
    if (sum >= DEPTH) begin
      next.index = PTR_W'(sum - DEPTH);
      next.lap   = ~pointer.lap;
    end else begin
      next.index = PTR_W'(sum);
      next.lap   = pointer.lap;
    end
    return next;
  endfunction

  pointer_t write_ptr;
  pointer_t tri_ptr;
  pointer_t merge_ptr;

  // ---------------------------------------------------------------------------
  // Append
  // ---------------------------------------------------------------------------
  // The closing lanes of a beat are first packed in lane order into a
  // register, then written from the write pointer on in the next cycle.
  logic [LANE_W-1:0]    added;
  logic [LANE_W-1:0]    added_q;
  logic [TILE_BITS-1:0] packed_tile   [LANES];
  logic [TILE_BITS-1:0] packed_tile_q [LANES];
  logic [LANE_W-1:0]    rank;

  always_comb begin
    rank = '0;
    for (int k = 0; k < LANES; k++) begin
      packed_tile[k] = '0;
    end
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        if (append[j] && rank == LANE_W'(k)) begin
          packed_tile[k] = packed_tile[k] | append_tile[j];
        end
      end
      rank = rank + LANE_W'(append[j]);
    end
    added = rank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_q <= '0;
    end else begin
      added_q <= added;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      packed_tile_q[k] <= packed_tile[k];
    end
  end

  logic [TILE_BITS-1:0] entry_q  [DEPTH];
  logic [PTR_W-1:0]     distance [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (e >= int'(write_ptr.index)) begin
        distance[e] = PTR_W'(e - int'(write_ptr.index));
      end else begin
        distance[e] = PTR_W'(e + DEPTH - int'(write_ptr.index));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (int'(distance[e]) < int'(added_q)) begin
        entry_q[e] <= packed_tile_q[distance[e][$clog2(LANES)-1:0]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sides
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      tri_ptr   <= '0;
      merge_ptr <= '0;
    end else begin
      write_ptr <= step(write_ptr, int'(added_q));
      if (tri_advance) begin
        tri_ptr <= step(tri_ptr, 1);
      end
      if (merge_advance) begin
        merge_ptr <= step(merge_ptr, 1);
      end
    end
  end

  assign tri_valid   = (tri_ptr != write_ptr);
  assign tri_tile    = entry_q[tri_ptr.index];
  assign merge_valid = (merge_ptr != write_ptr);
  assign merge_tile  = entry_q[merge_ptr.index];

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

  // Every numbered bin holds a bank until the merger returns it.
  int held;

  always_comb begin
    held = int'(write_ptr.index) - int'(merge_ptr.index);
    if (write_ptr.lap != merge_ptr.lap) begin
      held = held + DEPTH;
    end
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    held + int'(added_q) <= DEPTH);

endmodule
