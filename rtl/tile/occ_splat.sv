// =============================================================================
// occ_splat.sv : sample footprint decode and ping-pong depth banks
// =============================================================================

module occ_splat
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [31:0]   slot,
  output logic [1:0]    close,

  input  logic [1:0]    clear,

  input  logic          read_bank,
  input  logic [15:0]   read_select,
  output logic [63:0]   read_depth
);

  // ---------------------------------------------------------------------------
  // Footprint decode
  // ---------------------------------------------------------------------------
  // A sample covers the pixels t - 1 and t, with t = floor((position + 8) / 16)
  // from 0 to 8, which needs only the position's upper four bits. Pixels -1
  // and 8 fall outside the bin and are dropped.
  function automatic logic [7:0] covered_span(input logic [3:0] coarse);
    logic [3:0] upper;
    logic [8:0] onehot;
    upper  = 4'((5'(coarse) + 5'd1) >> 1);
    onehot = 9'b1 << upper;
    return onehot[7:0] | onehot[8:1];
  endfunction

  logic        slot_valid;
  logic        slot_last;
  logic [7:0]  columns;
  logic [7:0]  rows;
  logic [63:0] footprint;

  assign slot_valid = slot[SLOT_VALID];
  assign slot_last  = slot[SLOT_LAST];
  assign columns    = covered_span(slot[SLOT_X+3 +: 4]);
  assign rows       = covered_span(slot[SLOT_Y+3 +: 4]);

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      footprint[8*y +: 8] = {8{rows[y]}} & columns;
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage registers
  // ---------------------------------------------------------------------------
  logic        bank_q;
  logic [1:0]  write_q;
  logic [1:0]  close_q;
  logic [63:0] footprint_q;
  logic [15:0] depth_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_q  <= 1'b0;
      write_q <= 2'b00;
      close_q <= 2'b00;
    end else begin
      write_q <= {slot_valid & bank_q, slot_valid & ~bank_q};
      close_q <= {slot_last & bank_q, slot_last & ~bank_q};
      if (slot_last) begin
        bank_q <= ~bank_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    footprint_q <= footprint;
    depth_q     <= slot[SLOT_DEPTH +: 16];
  end

  assign close = close_q;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [63:0] bank_depth [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    occ_depth_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .clear        (clear[b]),
      .write        (write_q[b]),
      .footprint    (footprint_q),
      .sample_depth (depth_q),
      .read_select  (read_select & {16{read_bank == 1'(b)}}),
      .read_depth   (bank_depth[b])
    );
  end

  assign read_depth = bank_depth[0] | bank_depth[1];

endmodule
