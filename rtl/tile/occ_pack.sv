// =============================================================================
// occ_pack.sv : bin output buffer and mask beats
// =============================================================================

module occ_pack
  import occ_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              acc_ready,
  output logic              acc_taken,
  input  logic [511:0]      acc,

  input  logic              mask_req,
  output logic              last_beat,
  output logic              mask_valid,
  output logic [MASK_W-1:0] mask_data
);

  // ---------------------------------------------------------------------------
  // Buffer state and requests
  // ---------------------------------------------------------------------------
  logic                  full_q;
  logic [1:0]            requests_q;
  logic [MASK_BEATS-1:0] beat_q;
  logic                  sending;
  logic                  start;
  logic                  load;

  assign sending = |beat_q;
  assign load    = acc_ready & ~full_q;
  assign start   = full_q & ~sending & (mask_req | (requests_q != 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      full_q     <= 1'b0;
      requests_q <= 2'd0;
      beat_q     <= '0;
    end else begin
      requests_q <= requests_q + 2'(mask_req) - 2'(start);
      if (start) begin
        beat_q <= MASK_BEATS'(1);
      end else begin
        beat_q <= beat_q << 1;
      end
      if (load) begin
        full_q <= 1'b1;
      end else if (beat_q[MASK_BEATS-1]) begin
        full_q <= 1'b0;
      end
    end
  end

  assign acc_taken = load;
  assign last_beat = beat_q[MASK_BEATS-1];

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

  // At most two requests are open
  always_ff @(posedge clk) begin
    if (checks_armed && !reset && mask_req && !start) begin
      assert (requests_q != 2'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  logic [MASK_W-1:0] buffer [MASK_BEATS];

  for (genvar b = 0; b < MASK_BEATS; b++) begin : g_beat
    logic              beat_clk;
    logic [MASK_W-1:0] buffer_q;

    occ_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      buffer_q <= acc[MASK_W*b +: MASK_W];
    end

    assign buffer[b] = buffer_q;
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // The data returns to zero after the last beat and in reset, so the mask
  // buses of several tiles can be combined with an OR.
  logic              mask_valid_q;
  logic              output_clk;
  logic [MASK_W-1:0] selected;
  logic [MASK_W-1:0] mask_data_q;

  always_comb begin
    selected = '0;
    for (int b = 0; b < MASK_BEATS; b++) begin
      selected |= {MASK_W{beat_q[b]}} & buffer[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= sending;
    end
  end

  occ_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sending | mask_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mask_data_q <= selected;
  end

  assign mask_valid = mask_valid_q;
  assign mask_data  = mask_data_q;

endmodule
