// =============================================================================
// occ_spine_pipe.sv : pipeline stages along the spine
// =============================================================================

module occ_spine_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1,
  parameter bit RESET  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [WIDTH-1:0] stage_q [STAGES];

    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        for (int s = 0; s < STAGES; s++) begin
          stage_q[s] <= '0;
        end
      end else begin
        stage_q[0] <= d;
        for (int s = 1; s < STAGES; s++) begin
          stage_q[s] <= stage_q[s-1];
        end
      end
    end

    assign q = stage_q[STAGES-1];
  end

endmodule
