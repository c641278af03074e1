// =============================================================================
// occ_spine_pipe.sv : pipeline stages along the spine
// =============================================================================

module occ_spine_pipe #(
  parameter int WIDTH   = 1,
  parameter int STAGES  = 1,
  parameter int RESET_W = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The low RESET_W bits (valids and control) clear in reset; the bits
  // above them are data and have no reset.
  if (RESET_W > 0) begin : g_control
    logic [RESET_W-1:0] control_q [STAGES];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < STAGES; s++) begin
          control_q[s] <= '0;
        end
      end else begin
        control_q[0] <= d[RESET_W-1:0];
        for (int s = 1; s < STAGES; s++) begin
          control_q[s] <= control_q[s-1];
        end
      end
    end

    assign q[RESET_W-1:0] = control_q[STAGES-1];
  end

  if (RESET_W < WIDTH) begin : g_data
    logic [WIDTH-RESET_W-1:0] data_q [STAGES];

    always_ff @(posedge clk) begin
      data_q[0] <= d[WIDTH-1:RESET_W];
      for (int s = 1; s < STAGES; s++) begin
        data_q[s] <= data_q[s-1];
      end
    end

    assign q[WIDTH-1:RESET_W] = data_q[STAGES-1];
  end

  if (RESET_W == 0) begin : g_no_reset
    logic reset_unused;
    assign reset_unused = rst_n;
  end

endmodule
