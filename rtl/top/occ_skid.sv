// =============================================================================
// occ_skid.sv : two-entry input buffer with a registered ready
// =============================================================================

module occ_skid #(
  parameter int               WIDTH     = 256,
  parameter logic [WIDTH-1:0] MARK_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             run,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,

  // Some held entry has a bit of MARK_MASK set
  output logic             marked
);

  logic             head_full;
  logic             tail_full;
  logic             head_next;
  logic             tail_next;
  logic             head_kept;
  logic             tail_kept;
  logic             tail_filled;
  logic             ready_q;
  logic             port_ready_q;
  logic             push;
  logic             pop;
  logic             head_enable;
  logic             tail_enable;
  logic             head_load;
  logic             head_shift;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------
  // One flag an entry, so the port's valid passes two gates to the flops.
  // Both outcomes of a push are formed first and the push only selects.
  // The ready is low whenever the tail is full, so a push never meets a
  // full buffer.
  assign push        = in_valid & ready_q;
  assign pop         = out_take & head_full;
  assign head_kept   = tail_full | (head_full & ~pop);
  assign tail_kept   = tail_full & ~pop;
  assign tail_filled = (tail_full | head_full) & ~pop;
  assign head_next   = push | head_kept;
  assign tail_next   = push ? tail_filled : tail_kept;

  // The port's ready has a flop of its own, so it stays beside the pin and
  // carries no load of the buffer's logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full    <= 1'b0;
      tail_full    <= 1'b0;
      ready_q      <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      head_full    <= head_next;
      tail_full    <= tail_next;
      ready_q      <= run & ~tail_next;
      port_ready_q <= run & ~tail_next;
    end
  end

  // The port's own reset synchronizer clears the ready at once, between
  // clock edges; the ready flop itself follows the core reset.
  assign in_ready  = port_ready_q & port_rst_n;
  assign out_valid = head_full;
  assign out_data  = head_q;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The entries load whenever their slot is free, without waiting for the
  // input valid, to keep the port's valid off the wide enables. Their flops
  // take the ungated clock and hold through a multiplexer. Behind clock
  // gates they sat a tree stage away from the other port registers, which
  // closed the sample port's window between setup and hold.
  assign head_enable = ~head_full | pop;
  assign tail_enable = head_full & ~tail_full & ~pop;
  assign head_load   = head_enable & ~tail_full;
  assign head_shift  = head_enable & tail_full;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= in_data;
    end else if (head_shift) begin
      head_q <= tail_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_enable) begin
      tail_q <= in_data;
    end
  end

  assign marked = (head_full & ((head_q & MARK_MASK) != '0))
                | (tail_full & ((tail_q & MARK_MASK) != '0));

endmodule
