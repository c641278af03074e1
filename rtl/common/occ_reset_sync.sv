// =============================================================================
// occ_reset_sync.sv : reset synchronizer, asynchronous assert
// =============================================================================

module occ_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic       reset_n;
  logic [1:0] stage_q;

  // Scan bypass
  // The reset pin is masked in scan mode and the output is held inactive,
  // so the shift never resets the chains.
  assign reset_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign rst_n_out = stage_q[1] | scan_mode;

endmodule
