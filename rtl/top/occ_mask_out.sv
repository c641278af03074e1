// =============================================================================
// occ_mask_out.sv : mask output buffer, port register and bin counter
// =============================================================================

module occ_mask_out
  import occ_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [MASK_W-1:0] in_data,

  output logic              msk_valid,
  input  logic              msk_ready,
  output logic [MASK_W-1:0] msk_data,

  output logic              leave,
  output logic              holding,
  output logic [15:0]       bin_count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  // Rotating one-hot pointers. The merger's credits keep the buffer, the two
  // entries ahead of the port and the port register within DEPTH + 3 beats,
  // so a store never finds the buffer full.
  logic [DEPTH-1:0]   write_sel;
  logic [DEPTH-1:0]   read_sel;
  logic [COUNT_W-1:0] count;
  logic [MASK_W-1:0]  entry_q [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [MASK_W-1:0]  buffer_head;
  logic               fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= DEPTH'(1);
      read_sel  <= DEPTH'(1);
      count     <= '0;
    end else begin
      if (in_valid) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (fetch) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      count <= count + COUNT_W'(in_valid) - COUNT_W'(fetch);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [MASK_W-1:0] stored_q;

    occ_clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid & write_sel[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_q <= in_data;
    end

    assign entry_q[e] = stored_q;
  end

  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      buffer_head = buffer_head | (entry_q[e] & {MASK_W{read_sel[e]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Two entries ahead of the port
  // ---------------------------------------------------------------------------
  // The buffer refills these from its own registered state, so msk_ready
  // reaches only the port register's enable and the few flops below.
  logic [1:0]        ahead_valid;
  logic              fill_q;
  logic              take_q;
  logic [MASK_W-1:0] ahead_q [2];
  logic [1:0]        ahead_clk;
  logic              load;
  logic              take;
  logic              out_valid_q;
  logic [MASK_W-1:0] out_data_q;
  logic              out_clk;
  logic              leave_q;

  assign fetch = (count != '0) & ~ahead_valid[fill_q];
  assign load  = ~out_valid_q | msk_ready;
  assign take  = load & ahead_valid[take_q];

  for (genvar a = 0; a < 2; a++) begin : g_ahead
    logic [MASK_W-1:0] stored_q;

    occ_clock_gate u_gate (
      .clk      (clk),
      .enable   (fetch & (fill_q == 1'(a))),
      .scan_en  (scan_en),
      .gated_clk(ahead_clk[a])
    );

    always_ff @(posedge ahead_clk[a]) begin
      stored_q <= buffer_head;
    end

    assign ahead_q[a] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 2'b00;
      fill_q      <= 1'b0;
      take_q      <= 1'b0;
      out_valid_q <= 1'b0;
      leave_q     <= 1'b0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (fetch && fill_q == 1'(a)) begin
          ahead_valid[a] <= 1'b1;
        end else if (take && take_q == 1'(a)) begin
          ahead_valid[a] <= 1'b0;
        end
      end
      if (fetch) begin
        fill_q <= ~fill_q;
      end
      if (take) begin
        take_q <= ~take_q;
      end
      if (load) begin
        out_valid_q <= ahead_valid[take_q];
      end
      leave_q <= out_valid_q & msk_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  occ_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= ahead_q[take_q];
  end

  // The port's own reset synchronizer clears the valid at once, between
  // clock edges; the valid flop itself follows the core reset.
  assign msk_valid = out_valid_q & port_rst_n;
  assign msk_data  = out_data_q;
  assign leave     = leave_q;
  assign holding   = out_valid_q | leave_q | (ahead_valid != 2'b00) | (count != '0);

  // ---------------------------------------------------------------------------
  // Bin counter
  // ---------------------------------------------------------------------------
  // Counted from the registered transfer, one cycle after the port.
  logic [1:0] beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q    <= 2'd0;
      bin_count <= 16'd0;
    end else if (leave_q) begin
      beat_q <= beat_q + 2'd1;
      if (beat_q == 2'(MASK_BEATS - 1)) begin
        bin_count <= bin_count + 16'd1;
      end
    end
  end

  // Checks start at the first reset, because flops start at random values
  // in simulation. A random start can also show the synchronized reset low
  // for a few edges, so only four low edges in a row arm the checks, and an
  // unknown reset in a four-state start counts as released. Only the
  // assertions read the flag, so synthesis drops it.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'd4) begin
      if (!rst_n) begin
        reset_edges <= reset_edges + 3'd1;
      end else begin
        reset_edges <= 3'd0;
      end
    end
  end

  assign checks_armed = (reset_edges == 3'd4);

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    in_valid |-> (count != COUNT_W'(DEPTH)));

endmodule
