--- a/rtl/top/occ_skid.sv
+++ b/rtl/top/occ_skid.sv
@@ -23,89 +23,132 @@
   output logic             marked
 );
 
-  logic             head_full;
-  logic             tail_full;
-  logic             head_next;
-  logic             tail_next;
-  logic             head_kept;
-  logic             tail_kept;
-  logic             tail_filled;
+  logic             pushed_q;
+  logic [WIDTH-1:0] in_q;
+  logic [1:0]       held_q;
+  logic             read_slot;
   logic             ready_q;
   logic             port_ready_q;
-  logic             push;
+  logic [WIDTH-1:0] entry_q [2];
+  logic             head_held;
   logic             pop;
-  logic             head_enable;
-  logic             tail_enable;
-  logic             head_load;
-  logic             head_shift;
-  logic [WIDTH-1:0] head_q;
-  logic [WIDTH-1:0] tail_q;
-
-  // ---------------------------------------------------------------------------
-  // Occupancy and ready
-  // ---------------------------------------------------------------------------
-  // One flag an entry, so the port's valid passes two gates to the flops.
-  // Both outcomes of a push are formed first and the push only selects.
-  // The ready is low whenever the tail is full, so a push never meets a
-  // full buffer.
-  assign push        = in_valid & ready_q;
-  assign pop         = out_take & head_full;
-  assign head_kept   = tail_full | (head_full & ~pop);
-  assign tail_kept   = tail_full & ~pop;
-  assign tail_filled = (tail_full | head_full) & ~pop;
-  assign head_next   = push | head_kept;
-  assign tail_next   = push ? tail_filled : tail_kept;
+  logic             pop_entry;
+  logic             keep_in;
+  logic [1:0]       held_left;
+  logic             slot_left;
+  logic             write_slot;
+  logic [1:0]       held_next;
+  logic             full_left;
+  logic             one_left;
+  logic             ready_kept;
+  logic             ready_any;
+  logic             ready_next;
+
+  // ---------------------------------------------------------------------------
+  // Port register
+  // ---------------------------------------------------------------------------
+  // The port's data goes straight to a register of its own in every cycle,
+  // with no gate between the port buffer and the flop, and the push is
+  // registered beside it. A taken beat is the newest one held, in the port
+  // register, for one cycle, and then moves to an entry unless it leaves.
+  always_ff @(posedge clk) begin
+    in_q <= in_data;
+  end
 
-  // The port's ready has a flop of its own, so it stays beside the pin and
-  // carries no load of the buffer's logic.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      head_full    <= 1'b0;
-      tail_full    <= 1'b0;
-      ready_q      <= 1'b0;
-      port_ready_q <= 1'b0;
+      pushed_q <= 1'b0;
     end else begin
-      head_full    <= head_next;
-      tail_full    <= tail_next;
-      ready_q      <= run & ~tail_next;
-      port_ready_q <= run & ~tail_next;
+      pushed_q <= in_valid & ready_q;
     end
   end
 
-  // The port's own reset synchronizer clears the ready at once, between
-  // clock edges; the ready flop itself follows the core reset.
-  assign in_ready  = port_ready_q & port_rst_n;
-  assign out_valid = head_full;
-  assign out_data  = head_q;
+  // ---------------------------------------------------------------------------
+  // Head and pop
+  // ---------------------------------------------------------------------------
+  // The read slot names the entry of the oldest beat whenever an entry holds
+  // one. With no entry held, the head is the port register, which also
+  // carries release 1.4's value of the output while the buffer is empty.
+  assign head_held = held_q[read_slot];
+  assign out_valid = held_q[0] | held_q[1] | pushed_q;
+  assign out_data  = head_held ? entry_q[read_slot] : in_q;
+  assign pop       = out_take & out_valid;
+  assign pop_entry = pop & head_held;
+  assign keep_in   = pushed_q & ~(pop & ~head_held);
 
   // ---------------------------------------------------------------------------
   // Entries
   // ---------------------------------------------------------------------------
-  // The entries load whenever their slot is free, without waiting for the
-  // input valid, to keep the port's valid off the wide enables. Their flops
-  // take the ungated clock and hold through a multiplexer. Behind clock
-  // gates they sat a tree stage away from the other port registers, which
-  // closed the sample port's window between setup and hold.
-  assign head_enable = ~head_full | pop;
-  assign tail_enable = head_full & ~tail_full & ~pop;
-  assign head_load   = head_enable & ~tail_full;
-  assign head_shift  = head_enable & tail_full;
+  // What is left after a pop, then the port register's beat into the free
+  // entry: after the held one, or at the read slot when none is held.
+  assign held_left[0] = held_q[0] & ~(pop_entry & ~read_slot);
+  assign held_left[1] = held_q[1] & ~(pop_entry & read_slot);
+  assign slot_left    = read_slot ^ pop_entry;
+  assign write_slot   = (held_left[0] | held_left[1]) ? ~slot_left : slot_left;
+  assign held_next[0] = held_left[0] | (keep_in & ~write_slot);
+  assign held_next[1] = held_left[1] | (keep_in & write_slot);
 
   always_ff @(posedge clk) begin
-    if (head_load) begin
-      head_q <= in_data;
-    end else if (head_shift) begin
-      head_q <= tail_q;
+    if (!rst_n) begin
+      held_q <= 2'b00;
+    end else begin
+      held_q <= held_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_slot <= 1'b0;
+    end else begin
+      read_slot <= slot_left;
     end
   end
 
+  // A free entry takes the port register in every cycle, so its enable
+  // comes from its own flag alone; the flags say which copy holds a beat.
   always_ff @(posedge clk) begin
-    if (tail_enable) begin
-      tail_q <= in_data;
+    if (!held_q[0]) begin
+      entry_q[0] <= in_q;
     end
   end
 
-  assign marked = (head_full & ((head_q & MARK_MASK) != '0))
-                | (tail_full & ((tail_q & MARK_MASK) != '0));
+  always_ff @(posedge clk) begin
+    if (!held_q[1]) begin
+      entry_q[1] <= in_q;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Ready
+  // ---------------------------------------------------------------------------
+  // The buffer holds two beats at most. The ready falls when two are left
+  // after the edge, or one and a new push. It is formed for either level of
+  // the port's valid, ready_any whatever the port does and ready_kept with
+  // no push, so the valid passes one gate to it. The port's ready has a flop
+  // of its own, so it stays beside the pin and carries no load of the
+  // buffer's logic.
+  assign full_left  = held_next[0] & held_next[1];
+  assign one_left   = held_next[0] ^ held_next[1];
+  assign ready_kept = run & ~full_left;
+  assign ready_any  = ready_kept & ~(ready_q & one_left);
+  assign ready_next = ready_any | (ready_kept & ~in_valid);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ready_q      <= 1'b0;
+      port_ready_q <= 1'b0;
+    end else begin
+      ready_q      <= ready_next;
+      port_ready_q <= ready_next;
+    end
+  end
+
+  // The port's own reset synchronizer clears the ready at once, between
+  // clock edges; the ready flop itself follows the core reset.
+  assign in_ready = port_ready_q & port_rst_n;
+
+  assign marked = (held_q[0] & ((entry_q[0] & MARK_MASK) != '0))
+                | (held_q[1] & ((entry_q[1] & MARK_MASK) != '0))
+                | (pushed_q & ((in_q & MARK_MASK) != '0));
 
 endmodule
