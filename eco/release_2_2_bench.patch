--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=divsync +seed=8",
       "+test=divsync +seed=9",
       "+test=regs,irqsync,irqabort +seed=10",
-      "+test=streams +seed=11"
+      "+test=streams +seed=11",
+      "+test=divwindow,e8short,rebuildkeep,drainkeep +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/lzxd_tb.sv
+++ b/tb/lzxd_tb.sv
@@ -485,6 +485,9 @@
     end
   endtask
 
+  // clk_core edges at which rst_dec_n has been sampled low in a row
+  int dec_reset_core_edges = 0;
+
   always @(posedge clk_core) begin
     int beat_bytes;
     logic [38:0] dec_outputs;
@@ -507,8 +510,13 @@
       // Ports idle in reset
       if (!rst_core_n && m_axis_tvalid) fail("m_axis_tvalid high while rst_core_n is asserted");
       if (!rst_in_n && s_axis_tready) fail("s_axis_tready high while rst_in_n is asserted");
-      if (!rst_dec_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
-        fail("AXI4-Lite handshake output high while rst_dec_n is asserted");
+      // The AXI4-Lite slave is not reset by rst_dec_n alone. Its mask follows the pin through
+      // a two-flop synchronizer on the block's clk_dec, so that it changes only at clk_dec
+      // edges: four clk_core edges with the pin low hold two of the block's clk_dec edges,
+      // whatever its phase against the fabric's.
+      if (!rst_dec_n && dec_reset_core_edges >= 4
+          && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
+        fail("AXI4-Lite handshake output high after rst_dec_n was sampled low at four clk_core edges");
 
       // Output handshake holds
       if (rst_core_n && previous_rst_core_n && previous_tvalid && !previous_tready) begin
@@ -535,6 +543,7 @@
         fail($sformatf("AXI4-Lite outputs changed after a clk_core edge of fabric phase %0d, not at clk_dec", previous_edge_phase));
     end
 
+    dec_reset_core_edges <= rst_dec_n ? 0 : dec_reset_core_edges + 1;
     previous_tvalid <= m_axis_tvalid;
     previous_tready <= m_axis_tready;
     previous_tdata <= m_axis_tdata;
