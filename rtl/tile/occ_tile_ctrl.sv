// =============================================================================
// occ_tile_ctrl.sv : bank states and triangle issue
// =============================================================================

module occ_tile_ctrl (
  input  logic       clk,
  input  logic       reset,

  input  logic [1:0] close,
  output logic [1:0] clear,

  input  logic       head_present,
  input  logic       head_has_triangle,
  input  logic       head_last,
  output logic       pop,

  input  logic       raster_ready,
  output logic       load,
  output logic       load_first,
  output logic       load_bank,

  input  logic       last_beat
);

  // ---------------------------------------------------------------------------
  // Bank order
  // ---------------------------------------------------------------------------
  // Bins free in the order in which they close, so the raster and the send
  // side each follow the banks with a single toggling pointer.
  logic [1:0] closed_q;
  logic       raster_bank_q;
  logic       send_bank_q;
  logic       first_q;
  logic [1:0] clear_q;
  logic       pass;
  logic       drop;
  logic       bin_done;

  // Triangles and closing markers make a raster pass, and a beat with neither
  // flag leaves the queue with its credit and no other effect.
  assign pass     = head_present & (head_has_triangle | head_last) & closed_q[raster_bank_q] & raster_ready;
  assign drop     = head_present & ~head_has_triangle & ~head_last;
  assign bin_done = pass & head_last;

  // Both banks are cleared throughout reset, so the first bin after it
  // starts from empty pixels.
  always_ff @(posedge clk) begin
    if (reset) begin
      closed_q      <= 2'b00;
      raster_bank_q <= 1'b0;
      send_bank_q   <= 1'b0;
      first_q       <= 1'b1;
      clear_q       <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (close[b]) begin
          closed_q[b] <= 1'b1;
        end else if (bin_done && raster_bank_q == 1'(b)) begin
          closed_q[b] <= 1'b0;
        end
        clear_q[b] <= last_beat & (send_bank_q == 1'(b));
      end
      if (bin_done) begin
        raster_bank_q <= ~raster_bank_q;
      end
      if (pass) begin
        first_q <= head_last;
      end
      if (last_beat) begin
        send_bank_q <= ~send_bank_q;
      end
    end
  end

  // Checks start after eight reset edges in a row, because flops start at
  // random values in simulation, and a random start can show the pipelined
  // reset for a few edges. An unknown reset counts as released. Only the
  // assertions read the flag, so synthesis drops it.
  logic [3:0] reset_edges = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (reset_edges != 4'd8) begin
      if (reset) begin
        reset_edges <= reset_edges + 4'd1;
      end else begin
        reset_edges <= 4'd0;
      end
    end
  end

  assign checks_armed = (reset_edges == 4'd8);

  // A bank closes only after its previous bin has been rasterized
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert ((close & closed_q) == 2'b00);
    end
  end

  assign pop        = pass | drop;
  assign load       = pass;
  assign load_first = first_q;
  assign load_bank  = raster_bank_q;
  assign clear      = clear_q;

endmodule
