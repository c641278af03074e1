// =============================================================================
// occ_mask_out.sv : mask output buffer and bin counter
// =============================================================================

module occ_mask_out
  import occ_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic              clk,
  input  logic              rst_n,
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

  localparam int PTR_W = $clog2(DEPTH);

  logic [MASK_W-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0]  entry_clk;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    count;
  logic              out_valid_q;
  logic [MASK_W-1:0] out_data_q;
  logic              out_free;
  logic              direct;
  logic              store;
  logic              refill;
  logic [1:0]        beat_q;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  // The synchronized reset clears the valid at once, between clock edges.
  assign msk_valid = out_valid_q & rst_n;
  assign msk_data  = out_data_q;
  assign leave     = out_valid_q & msk_ready;
  assign out_free  = ~out_valid_q | msk_ready;

  assign refill = out_free & (count != '0);
  assign direct = out_free & (count == '0) & in_valid;
  assign store  = in_valid & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= refill | direct;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      out_data_q <= entry_q[read_ptr];
    end else if (direct) begin
      out_data_q <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  // The merger's credits keep the port register and the buffer together
  // within DEPTH + 1 beats, so a store never finds the buffer full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (store) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (refill) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(store) - (PTR_W+1)'(refill);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    occ_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && write_ptr == PTR_W'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [MASK_W-1:0] stored_q;

    always_ff @(posedge entry_clk[e]) begin
      stored_q <= in_data;
    end

    assign entry_q[e] = stored_q;
  end

  assign holding = out_valid_q | (count != '0);

  // ---------------------------------------------------------------------------
  // Bin counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q    <= 2'd0;
      bin_count <= 16'd0;
    end else if (leave) begin
      beat_q <= beat_q + 2'd1;
      if (beat_q == 2'(MASK_BEATS - 1)) begin
        bin_count <= bin_count + 16'd1;
      end
    end
  end

endmodule
