// =============================================================================
// occ_tri_queue.sv : two-entry triangle queue with credit return
// =============================================================================

module occ_tri_queue
  import occ_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  bus_valid,
  input  logic [TRI_BUS_W-1:0]  bus_data,

  output logic                  head_present,
  output logic                  head_has_triangle,
  output logic                  head_last,
  output logic [TRI_HELD_W-1:0] head_triangle,
  input  logic                  pop,

  output logic                  credit
);

  localparam int HIGH_W = TRI_HELD_W - TRI_BUS_W;

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  logic       phase_q;
  logic       write_ptr_q;
  logic       read_ptr_q;
  logic [1:0] full_q;
  logic       credit_q;
  logic       complete;

  // The second bus beat completes an entry
  assign complete = bus_valid & phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q     <= 1'b0;
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      full_q      <= 2'b00;
      credit_q    <= 1'b0;
    end else begin
      credit_q <= pop;
      if (bus_valid) begin
        phase_q <= ~phase_q;
      end
      if (complete) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      for (int e = 0; e < 2; e++) begin
        if (complete && write_ptr_q == 1'(e)) begin
          full_q[e] <= 1'b1;
        end else if (pop && read_ptr_q == 1'(e)) begin
          full_q[e] <= 1'b0;
        end
      end
    end
  end

  assign credit = credit_q;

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

  // A beat that starts an entry must find it empty, or the top sent a
  // triangle without a credit.
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && bus_valid && !phase_q) begin
      assert (!full_q[write_ptr_q]);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [TRI_BUS_W-1:0] low [2];
  logic [HIGH_W-1:0]    high [2];
  logic [1:0]           flags [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                 low_clk;
    logic                 high_clk;
    logic [TRI_BUS_W-1:0] low_q;
    logic [HIGH_W-1:0]    high_q;
    logic                 has_triangle_q;
    logic                 last_q;

    occ_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (bus_valid & ~phase_q & (write_ptr_q == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    occ_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (complete & (write_ptr_q == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= bus_data;
    end

    always_ff @(posedge high_clk) begin
      high_q         <= bus_data[HIGH_W-1:0];
      has_triangle_q <= bus_data[TRI_VALID-TRI_BUS_W];
      last_q         <= bus_data[TRI_LAST-TRI_BUS_W];
    end

    assign low[e]          = low_q;
    assign high[e]         = high_q;
    assign flags[e]        = {last_q, has_triangle_q};
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  assign head_present      = full_q[read_ptr_q];
  assign head_has_triangle = flags[read_ptr_q][0];
  assign head_last         = flags[read_ptr_q][1];
  assign head_triangle     = {high[read_ptr_q], low[read_ptr_q]};

endmodule
