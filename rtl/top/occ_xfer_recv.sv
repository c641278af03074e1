// =============================================================================
// occ_xfer_recv.sv : receiving side of a held-data clock crossing
// =============================================================================

module occ_xfer_recv #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             ack,
  output logic             capture,
  output logic [WIDTH-1:0] data_q
);

  logic req_sync;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------
  occ_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_in),
    .q    (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Acknowledge and capture
  // ---------------------------------------------------------------------------
  // The acknowledge follows the synchronized request, so a reset on either
  // side leaves the handshake to finish by itself.
  assign capture = req_sync & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack    <= 1'b0;
      data_q <= RESET_VALUE;
    end else begin
      ack <= req_sync;
      if (capture) begin
        data_q <= data_in;
      end
    end
  end

endmodule
