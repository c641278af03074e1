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
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [TILE_BITS-1:0] entry_q [DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     tri_ptr;
  logic [PTR_W-1:0]     merge_ptr;
  logic [COUNT_W-1:0]   tri_count;
  logic [COUNT_W-1:0]   merge_count;
  logic [PTR_W-1:0]     place [LANES];
  logic [3:0]           added;

  // Every sum here stays below twice the depth.
  function automatic logic [PTR_W-1:0] wrap(input int value);
    return PTR_W'((value >= DEPTH) ? value - DEPTH : value);
  endfunction

  // ---------------------------------------------------------------------------
  // Append
  // ---------------------------------------------------------------------------
  always_comb begin
    added = 4'd0;
    for (int j = 0; j < LANES; j++) begin
      place[j] = wrap(int'(write_ptr) + int'(added));
      added    = added + 4'(append[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (append[j]) begin
        entry_q[place[j]] <= append_tile[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      tri_ptr     <= '0;
      merge_ptr   <= '0;
      tri_count   <= '0;
      merge_count <= '0;
    end else begin
      write_ptr   <= wrap(int'(write_ptr) + int'(added));
      tri_count   <= tri_count + COUNT_W'(added) - COUNT_W'(tri_advance);
      merge_count <= merge_count + COUNT_W'(added) - COUNT_W'(merge_advance);
      if (tri_advance) begin
        tri_ptr <= wrap(int'(tri_ptr) + 1);
      end
      if (merge_advance) begin
        merge_ptr <= wrap(int'(merge_ptr) + 1);
      end
    end
  end

  assign tri_valid   = (tri_count != '0);
  assign tri_tile    = entry_q[tri_ptr];
  assign merge_valid = (merge_count != '0);
  assign merge_tile  = entry_q[merge_ptr];

  // Every numbered bin holds a bank until the merger returns it.
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    int'(merge_count) + int'(added) <= DEPTH);

endmodule
