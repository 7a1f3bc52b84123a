diff --git a/rtl/key_compare.sv b/rtl/key_compare.sv
index 6fac6d2..fb1dbf8 100644
--- a/rtl/key_compare.sv
+++ b/rtl/key_compare.sv
@@ -225,9 +225,11 @@ module key_compare
   assign insert_possible = !way_valid[0] || !way_valid[1] || evictable[0] || evictable[1];
   assign packet_way = hit ? hit_way : (!way_valid[0] ? 1'b0 : (!way_valid[1] ? 1'b1 : victim_way));
 
+  // A closed record restarts only on a SYN without ACK and without RST: a
+  // SYN-ACK on it answers a handshake that has already ended.
   always_comb begin
     if (hit) begin
-      packet_write = !closed[hit_way] || (slot_packet.syn && !slot_packet.rst);
+      packet_write = !closed[hit_way] || (slot_packet.syn && !slot_packet.ack && !slot_packet.rst);
     end else begin
       packet_write = !slot_packet.rst && insert_possible;
     end
