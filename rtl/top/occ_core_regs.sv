// =============================================================================
// occ_core_regs.sv : core copies of the ring's control state
// =============================================================================

module occ_core_regs (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic control_capture,
  input  logic control_enable,
  input  logic control_generation,
  input  logic error_event,
  output logic run,
  output logic loaded,
  output logic error_lane,
  output logic error_echo
);

  logic ring_live;

  // ---------------------------------------------------------------------------
  // Ring reset seen from the core
  // ---------------------------------------------------------------------------
  occ_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_rst_n),
    .q    (ring_live)
  );

  // ---------------------------------------------------------------------------
  // Configuration loaded
  // ---------------------------------------------------------------------------
  // A transfer that lands while the ring is seen in reset does not count:
  // the ring sends its reset values once its own reset ends. The ring raises
  // that request at least one ring cycle after its reset ends, which is
  // longer than this synchronizer takes to see the end.
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_live) begin
      loaded <= 1'b0;
    end else if (control_capture) begin
      loaded <= 1'b1;
    end
  end

  assign run = control_enable & loaded & ring_live;

  // ---------------------------------------------------------------------------
  // Sticky lane error
  // ---------------------------------------------------------------------------
  // The echo moves in the same cycle as the clear, so the ring never sees
  // the new generation together with an error from before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_lane <= 1'b0;
      error_echo <= 1'b0;
    end else begin
      error_echo <= control_generation;
      if (error_event) begin
        error_lane <= 1'b1;
      end else if (control_generation != error_echo) begin
        error_lane <= 1'b0;
      end
    end
  end

endmodule
