--- a/rtl/lzxd_regs.sv
+++ b/rtl/lzxd_regs.sv
@@ -2,8 +2,8 @@
 // of one domain never drops an accepted request and STATUS can still report
 // the aborted job. Counters of the units are copied into shadow registers that
 // stop following a unit while it is in reset, since the unit's own counters
-// clear there. The irq flop sits on clk_core_free, and DONE and SYNC_MISMATCH
-// each raise it when their enable is set.
+// clear there. The irq flop sits on clk_core_free, and DONE, ABORT and
+// SYNC_MISMATCH each raise it when their enable is set.
 module lzxd_regs (
   input  logic        clk,
   input  logic        reset,
@@ -94,6 +94,7 @@
   logic        ctrl_format;
   logic [31:0] out_size;
   logic        irq_enable;
+  logic        irq_enable_abort;
   logic        irq_enable_mismatch;
   logic        status_done;
   logic        status_abort;
@@ -244,6 +245,7 @@
       ctrl_format <= 1'b0;
       out_size <= '0;
       irq_enable <= 1'b0;
+      irq_enable_abort <= 1'b0;
       irq_enable_mismatch <= 1'b0;
     end else if (write_fire) begin
       if (aw_word == ADDR_CTRL && w_strb[0]) begin
@@ -254,6 +256,7 @@
       end
       if (aw_word == ADDR_IRQ_ENABLE && w_strb[0]) begin
         irq_enable <= w_data[0];
+        irq_enable_abort <= w_data[3];
         irq_enable_mismatch <= w_data[4];
       end
     end
@@ -386,7 +389,7 @@
       ADDR_CTRL:           read_value = {30'd0, ctrl_format, 1'b0};
       ADDR_STATUS:         read_value = status_word;
       ADDR_OUT_SIZE:       read_value = out_size;
-      ADDR_IRQ_ENABLE:     read_value = {27'd0, irq_enable_mismatch, 3'd0, irq_enable};
+      ADDR_IRQ_ENABLE:     read_value = {27'd0, irq_enable_mismatch, irq_enable_abort, 2'd0, irq_enable};
       ADDR_IN_WORDS:       read_value = in_words_shadow;
       ADDR_OUT_BYTES:      read_value = out_bytes_shadow;
       ADDR_DRAIN_WORDS:    read_value = drain_words_shadow;
@@ -419,7 +422,8 @@
     if (reset_core) begin
       irq <= 1'b0;
     end else begin
-      irq <= (status_done && irq_enable) || (status_mismatch && irq_enable_mismatch);
+      irq <= (status_done && irq_enable) || (status_abort && irq_enable_abort)
+             || (status_mismatch && irq_enable_mismatch);
     end
   end
 
