--- a/rtl/lzxd_bit_reader.sv
+++ b/rtl/lzxd_bit_reader.sv
@@ -147,16 +147,23 @@
   end
 
   // Word counters, kept through an abort for the registers
+  // The drain count starts at a job's START and is neither cleared by a reset
+  // nor by a drain that starts again after one, so it holds every word that
+  // the job's drain discards.
   always_ff @(posedge clk) begin
-    if (reset) begin
-      drain_count <= '0;
-      words_taken <= '0;
-    end else if (!abort) begin
-      if (drain && tlast_due) begin
+    if (!reset && !abort) begin
+      if (job_start) begin
         drain_count <= '0;
       end else if (draining && buffer_has_word) begin
         drain_count <= drain_count + 32'd1;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      words_taken <= '0;
+    end else if (!abort) begin
       if (job_start) begin
         words_taken <= '0;
       end else if (read_now) begin
--- a/rtl/lzxd_block_parser.sv
+++ b/rtl/lzxd_block_parser.sv
@@ -277,6 +277,7 @@
               e8_size <= format ? IMAGE_E8_SIZE : 32'd0;
               blocks <= '0;
               error <= '0;
+              end_code <= '0;
               state <= format ? P_START_CMD : P_E8_FLAG;
             end
           end
@@ -287,7 +288,7 @@
               state <= peek_bits[31] ? P_E8_SIZE : P_START_CMD;
             end else if (short_input) begin
               end_code <= ERROR_INPUT_ENDED;
-              state <= P_END;
+              state <= P_START_CMD;
             end
           end
 
@@ -297,17 +298,19 @@
               state <= P_START_CMD;
             end else if (short_input) begin
               end_code <= ERROR_INPUT_ENDED;
-              state <= P_END;
+              state <= P_START_CMD;
             end
           end
 
+          // The START command opens the job's packet on the core side, so a
+          // stream that ends in the E8 header sends it before its END.
           P_START_CMD: begin
             if (emit_free) begin
               out_valid <= 1'b1;
               out_kind <= KIND_START;
               out_count <= '0;
               out_payload <= {31'd0, e8_enable, e8_size};
-              state <= P_BLOCK;
+              state <= end_code != 4'd0 ? P_END : P_BLOCK;
             end
           end
 
--- a/rtl/lzxd_clkgen.sv
+++ b/rtl/lzxd_clkgen.sv
@@ -52,6 +52,9 @@
   logic [2:0] sync_delay;
   logic       sync_seen;
   logic       in_block;
+  logic       any_seen;
+  logic       block_open;
+  logic       sync_window;
   logic [1:0] phase;
   logic [1:0] phase_next;
   logic       phase_agrees;
@@ -112,17 +115,21 @@
     .gclk        (clk_in_free)
   );
 
-  // Port masks, asserted asynchronously
+  // Port masks of the streams, asserted asynchronously: each stream's reset
+  // also resets the unit behind its port.
   lzxd_reset_sync u_port_core (
     .clk           (clk_core_free),
     .async_reset_n (rst_core_n),
     .sync_reset_n  (core_port_enable)
   );
 
-  lzxd_reset_sync u_port_dec (
-    .clk           (clk_dec_free),
-    .async_reset_n (rst_dec_n),
-    .sync_reset_n  (dec_port_enable)
+  // Port mask of the AXI4-Lite slave, which rst_dec_n does not reset: a
+  // two-flop synchronizer on clk_dec_free, so that the mask changes only just
+  // after the edges at which both sides take their handshakes.
+  lzxd_sync u_sync_dec_port (
+    .clk      (clk_dec_free),
+    .data_in  (rst_dec_n),
+    .data_out (dec_port_enable)
   );
 
   lzxd_reset_sync u_port_in (
@@ -171,13 +178,27 @@
   assign sync_seen = sync_delay[2];
   assign in_block = block_seen || block_seen_q;
 
+  // Window for the pulse of a block reset: from the edge at which all three
+  // resets are first seen low until the edge after the one at which none is
+  // seen low any more, so that a pulse before the last of staggered releases
+  // still counts. After the first release a pulse is taken only while the
+  // domains are still held for alignment, so it never moves a running clock
+  // edge or resets a domain whose pin is released.
+  assign any_seen = core_seen || dec_seen || in_seen;
+
+  always_ff @(posedge clk_core_free) begin
+    block_open <= block_seen || (block_open && any_seen);
+  end
+
+  assign sync_window = in_block || (block_open && !settled);
+
   // Phase counter
   // The counter has no reset on purpose: div_sync is its only load, so that a
   // reset can never move a divided clock edge away from the fabric's. Edge E
   // left the counter at 0, so it must read 3 after E + 3.
   assign phase_agrees = phase == 2'd2;
-  assign sync_load = sync_seen && in_block;
-  assign sync_ignored = sync_seen && !phase_agrees && !in_block && settled;
+  assign sync_load = sync_seen && sync_window;
+  assign sync_ignored = sync_seen && !phase_agrees && !sync_window && settled;
   assign phase_next = sync_load ? 2'd3 : phase + 2'd1;
 
   always_ff @(posedge clk_core_free) begin
@@ -192,8 +213,8 @@
 
   // Aligned flag
   // Cleared only at the edge where the block reset is first seen, so that a
-  // div_sync anywhere later in the same block reset, the last cycle included,
-  // still counts. A load at that same edge wins.
+  // div_sync anywhere later in the window of the same block reset still
+  // counts. A load at that same edge wins.
   always_ff @(posedge clk_core_free) begin
     if (sync_load) begin
       aligned <= 1'b1;
--- a/rtl/lzxd_regs.sv
+++ b/rtl/lzxd_regs.sv
@@ -133,8 +133,9 @@
   logic [15:0] rebuild_cycles_shadow;
 
   // Handshakes
-  // Every ready and valid is masked by the port enable, which asserts with
-  // rst_dec_n, and each take below uses the masked value.
+  // Every ready and valid is masked by the port enable, which follows
+  // rst_dec_n through a synchronizer on this clock, and each take below uses
+  // the masked value.
   assign s_axil_awready = !aw_full && !reset && port_enable;
   assign s_axil_wready = !w_full && !reset && port_enable;
   assign s_axil_bvalid = b_valid && port_enable;
@@ -354,7 +355,10 @@
         blocks_shadow <= blocks;
       end
 
-      if (!dec_frozen && !job_start) begin
+      // The rebuild unit clears its count in a reset or abort and sets it only
+      // when a rebuild ends, so a count of zero is never copied and the last
+      // rebuild's count stands until a later rebuild ends.
+      if (rebuild_cycles != 16'd0) begin
         rebuild_cycles_shadow <= rebuild_cycles;
       end
 
