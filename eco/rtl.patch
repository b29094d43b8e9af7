--- a/rtl/lpm_ring_core_registers.sv
+++ b/rtl/lpm_ring_core_registers.sv
@@ -229,8 +229,9 @@
     .count(cmd_count)
   );
 
-  // last uncorrectable index
-  assign dbe_index_enable = clear_dbe_index | dbe_index_valid_q;
+  // first uncorrectable index since the reset or the last write. a write clears the entries of its own cycle too,
+  // since the clear is taken ahead of them
+  assign dbe_index_enable = clear_dbe_index | (dbe_index_valid_q & !dbe_index_register[15]);
   assign dbe_index_next = clear_dbe_index ? 16'h0000 : {1'b1, dbe_index_q};
 
   lpm_ring_gated_register #(
