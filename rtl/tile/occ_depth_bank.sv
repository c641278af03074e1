// =============================================================================
// occ_depth_bank.sv : 64-pixel depth bin with nearest-wins update
// =============================================================================

module occ_depth_bank
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic          clear,
  input  logic          write,
  input  logic [63:0]   footprint,
  input  logic [15:0]   sample_depth,
  input  logic [15:0]   read_select,
  output logic [63:0]   read_depth
);

  localparam int PIXELS       = 64;
  localparam int GROUPS       = 16;
  localparam int GROUP_PIXELS = 4;

  logic [15:0] write_depth;
  logic [15:0] depth [PIXELS];

  assign write_depth = clear ? DEPTH_EMPTY : sample_depth;

  // ---------------------------------------------------------------------------
  // Pixels
  // ---------------------------------------------------------------------------
  // Each pixel compares its own stored depth, so the loop from a flop back to
  // its clock gate has no read multiplexer in it and closes in one cycle.
  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    logic        nearer;
    logic        enable;
    logic        pixel_clk;
    logic [15:0] depth_q;

    assign nearer = sample_depth < depth_q;
    assign enable = clear | (write & footprint[p] & nearer);

    occ_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      depth_q <= write_depth;
    end

    assign depth[p] = depth_q;
  end

  // ---------------------------------------------------------------------------
  // Group read
  // ---------------------------------------------------------------------------
  always_comb begin
    read_depth = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int n = 0; n < GROUP_PIXELS; n++) begin
        read_depth[16*n +: 16] |= {16{read_select[g]}} & depth[GROUP_PIXELS*g + n];
      end
    end
  end

endmodule
