// =============================================================================
// occ_xfer_send.sv : sending side of a held-data clock crossing
// =============================================================================

module occ_xfer_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             update,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack_in,
  output logic             req,
  output logic [WIDTH-1:0] data_q,
  output logic             launch,
  output logic             idle
);

  logic ack_sync;
  logic pending;

  // ---------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ---------------------------------------------------------------------------
  occ_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack_in),
    .q    (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Four-phase handshake
  // ---------------------------------------------------------------------------
  // A new transfer starts only once the previous acknowledge has fallen, so
  // the held data never changes while the far side may still sample it.
  assign launch = pending & ~req & ~ack_sync;
  assign idle   = ~req & ~ack_sync;

  // The pending flag comes out of reset set, so every reset of this side
  // sends the current values once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
      req     <= 1'b0;
    end else begin
      pending <= update | (pending & ~launch);
      if (launch) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // Held data
  // No reset, so a reset of this side never moves the data under a transfer
  // that the far side is still capturing.
  always_ff @(posedge clk) begin
    if (launch) begin
      data_q <= data_in;
    end
  end

endmodule
