// =============================================================================
// occ_skid.sv : two-entry input buffer with a registered ready
// =============================================================================

module occ_skid #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,

  // Top data bit of any held entry
  output logic             marked
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             head_enable;
  logic             tail_enable;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------
  assign push       = in_valid & ready_q;
  assign pop        = out_take & out_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= run & (count_next != 2'd2);
    end
  end

  // The synchronized reset clears the ready at once, between clock edges.
  assign in_ready  = ready_q & rst_n;
  assign out_valid = (count != 2'd0);
  assign out_data  = head_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The entries load whenever their slot is free, without waiting for the
  // input valid, to keep the port's valid off the wide enables.
  assign head_enable = (count == 2'd0) | pop;
  assign tail_enable = (count == 2'd1) & ~pop;

  occ_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_enable),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  occ_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_enable),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      head_q <= tail_q;
    end else begin
      head_q <= in_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= in_data;
  end

  assign marked = ((count != 2'd0) & head_q[WIDTH-1]) | ((count == 2'd2) & tail_q[WIDTH-1]);

endmodule
