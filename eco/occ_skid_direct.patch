--- a/rtl/top/occ_skid.sv
+++ b/rtl/top/occ_skid.sv
@@ -23,89 +23,96 @@
   output logic             marked
 );
 
-  logic             head_full;
-  logic             tail_full;
-  logic             head_next;
-  logic             tail_next;
-  logic             head_kept;
-  logic             tail_kept;
-  logic             tail_filled;
+  logic             occupied;
+  logic             full;
+  logic             occupied_next;
+  logic             full_next;
+  logic             occupied_kept;
+  logic             full_kept;
+  logic             full_filled;
   logic             ready_q;
   logic             port_ready_q;
   logic             push;
   logic             pop;
-  logic             head_enable;
-  logic             tail_enable;
-  logic             head_load;
-  logic             head_shift;
-  logic [WIDTH-1:0] head_q;
-  logic [WIDTH-1:0] tail_q;
+  logic             read_slot;
+  logic [1:0]       held;
+  logic [WIDTH-1:0] entry_q [2];
 
   // ---------------------------------------------------------------------------
   // Occupancy and ready
   // ---------------------------------------------------------------------------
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
+  // One flag for one beat held and one for two, so the port's valid passes
+  // two gates to the flops. Both outcomes of a push are formed first and the
+  // push only selects. The ready is low whenever the buffer is full, so a
+  // push never meets a full buffer.
+  assign push          = in_valid & ready_q;
+  assign pop           = out_take & occupied;
+  assign occupied_kept = full | (occupied & ~pop);
+  assign full_kept     = full & ~pop;
+  assign full_filled   = (full | occupied) & ~pop;
+  assign occupied_next = push | occupied_kept;
+  assign full_next     = push ? full_filled : full_kept;
 
   // The port's ready has a flop of its own, so it stays beside the pin and
   // carries no load of the buffer's logic.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      head_full    <= 1'b0;
-      tail_full    <= 1'b0;
+      occupied     <= 1'b0;
+      full         <= 1'b0;
       ready_q      <= 1'b0;
       port_ready_q <= 1'b0;
     end else begin
-      head_full    <= head_next;
-      tail_full    <= tail_next;
-      ready_q      <= run & ~tail_next;
-      port_ready_q <= run & ~tail_next;
+      occupied     <= occupied_next;
+      full         <= full_next;
+      ready_q      <= run & ~full_next;
+      port_ready_q <= run & ~full_next;
     end
   end
 
   // The port's own reset synchronizer clears the ready at once, between
   // clock edges; the ready flop itself follows the core reset.
   assign in_ready  = port_ready_q & port_rst_n;
-  assign out_valid = head_full;
-  assign out_data  = head_q;
+  assign out_valid = occupied;
 
   // ---------------------------------------------------------------------------
-  // Entries
+  // Read slot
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
+  // The read slot names the entry of the oldest beat, and the other entry
+  // takes the next one. It has no reset: a core reset only empties the
+  // buffer, and out_data must then keep release 1.4's value, which a forced
+  // slot would change. An empty buffer returns it to entry 0.
+  always_ff @(posedge clk) begin
+    read_slot <= occupied & (read_slot ^ pop);
+  end
+
+  assign held[0] = full | (occupied & ~read_slot);
+  assign held[1] = full | (occupied & read_slot);
 
+  // ---------------------------------------------------------------------------
+  // Entries
+  // ---------------------------------------------------------------------------
+  // Each entry loads the port whenever it holds no beat, without waiting for
+  // the input valid, and otherwise holds. Its enable comes from flops alone
+  // and its data from the port alone, so the port passes one multiplexer to
+  // the entry and the valid stays off the wide enables. The flops take the
+  // ungated clock and hold through that multiplexer. Behind clock gates they
+  // sat a tree stage away from the other port registers, which closed the
+  // sample port's window between setup and hold.
   always_ff @(posedge clk) begin
-    if (head_load) begin
-      head_q <= in_data;
-    end else if (head_shift) begin
-      head_q <= tail_q;
+    if (!held[0]) begin
+      entry_q[0] <= in_data;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (tail_enable) begin
-      tail_q <= in_data;
+    if (!held[1]) begin
+      entry_q[1] <= in_data;
     end
   end
 
-  assign marked = (head_full & ((head_q & MARK_MASK) != '0))
-                | (tail_full & ((tail_q & MARK_MASK) != '0));
+  assign out_data = read_slot ? entry_q[1] : entry_q[0];
+
+  assign marked = (held[0] & ((entry_q[0] & MARK_MASK) != '0))
+                | (held[1] & ((entry_q[1] & MARK_MASK) != '0));
 
 endmodule
