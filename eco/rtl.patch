--- rtl/ide_egress.sv
+++ rtl/ide_egress.sv
@@ -44,6 +44,7 @@
   output logic         fab_wlast,
   input  logic         fab_bvalid,
   output logic         fab_bready,
+  input  logic         handshake_enable,
   input  logic [1:0]   fab_bresp,
 
   output logic         active
@@ -491,8 +492,8 @@
       b_taken <= 1'b0;
       b_error <= 1'b0;
     end else begin
-      b_taken <= fab_bvalid & fab_bready;
-      b_error <= fab_bvalid & fab_bready & (fab_bresp != 2'b00);
+      b_taken <= fab_bvalid & fab_bready & handshake_enable;
+      b_error <= fab_bvalid & fab_bready & handshake_enable & (fab_bresp != 2'b00);
     end
   end
 
--- rtl/ide_ingress.sv
+++ rtl/ide_ingress.sv
@@ -13,6 +13,7 @@
   input  logic         pcie_tvalid,
   input  logic         pcie_tlast,
   output logic         pcie_tready,
+  input  logic         handshake_enable,
 
   input  logic         open,
   input  logic [4:0]   pipe_level,
@@ -83,7 +84,9 @@
   logic       is_payload;
   logic       is_trailer;
 
-  assign accept     = pcie_tvalid & pcie_tready;
+  // The top level masks the port's ready in reset, and a beat counts only
+  // where the port showed it
+  assign accept     = pcie_tvalid & pcie_tready & handshake_enable;
   assign is_header  = accept & (mode == MODE_HEADER);
   assign is_payload = accept & (mode == MODE_BODY) & (beats_left != 5'd0);
   assign is_trailer = accept & (mode == MODE_BODY) & (beats_left == 5'd0);
--- rtl/ide_slice.sv
+++ rtl/ide_slice.sv
@@ -234,6 +234,7 @@
     .pcie_tvalid        (pcie_tvalid),
     .pcie_tlast         (pcie_tlast),
     .pcie_tready        (ingress_ready),
+    .handshake_enable   (core_sync_n),
     .open               (core_ready),
     .pipe_level         (pipe_level),
     .header_room        (header_room),
@@ -251,7 +252,8 @@
   );
 
   // The reset tree lags the port, so the handshakes also follow the
-  // synchronizer, which is asserted with the port
+  // synchronizer, which is asserted with the port. Each unit takes the same
+  // mask into its own accept, so that it takes only what the port accepted.
   assign pcie_tready = ingress_ready & core_sync_n;
 
   //============================================================================
@@ -303,6 +305,7 @@
     .open                 (core_ready),
     .pcie_rreq_valid      (pcie_rreq_valid),
     .pcie_rreq_ready      (rreq_ready),
+    .handshake_enable     (core_sync_n),
     .pcie_rreq_tag        (pcie_rreq_tag),
     .pcie_rreq_stream     (pcie_rreq_stream),
     .pcie_rreq_haddr      (pcie_rreq_haddr),
@@ -735,7 +738,7 @@
     .aes_tx_valid    (aes_tx_valid_q),
     .aes_tx_first    (aes_tx_first_q),
     .aes_tx_last     (aes_tx_last_q),
-    .aes_tx_ready    (aes_tx_ready),
+    .aes_tx_ready    (aes_tx_ready & core_sync_n),
     .aes_rx_data     (aes_rx_data),
     .aes_rx_valid    (aes_rx_valid),
     .aes_rx_last     (aes_rx_last),
@@ -1072,16 +1075,17 @@
     .error_next         (egress_error_next),
     .error_bresp        (error_bresp),
     .fab_awvalid        (fab_awvalid_q),
-    .fab_awready        (fab_awready),
+    .fab_awready        (fab_awready & core_sync_n),
     .fab_awaddr         (fab_awaddr_q),
     .fab_awlen          (fab_awlen_q),
     .fab_wvalid         (fab_wvalid_q),
-    .fab_wready         (fab_wready),
+    .fab_wready         (fab_wready & core_sync_n),
     .fab_wdata          (fab_wdata_q),
     .fab_wstrb          (fab_wstrb_q),
     .fab_wlast          (fab_wlast_q),
     .fab_bvalid         (fab_bvalid),
     .fab_bready         (fab_bready_q),
+    .handshake_enable   (core_sync_n & core_ready),
     .fab_bresp          (fab_bresp),
     .active             (egress_active)
   );
@@ -1149,8 +1153,8 @@
   // Wake terms
   //============================================================================
 
-  assign ingress_accept = pcie_tvalid & ingress_ready;
-  assign record_accept  = pcie_rreq_valid & rreq_ready;
+  assign ingress_accept = pcie_tvalid & pcie_tready;
+  assign record_accept  = pcie_rreq_valid & pcie_rreq_ready;
 
   // Lookup branch flops change only in cycles with lookup_active high
   assign window_active = window_busy | ~core_ready | (table_valid & ~table_select)
--- rtl/ide_tracker.sv
+++ rtl/ide_tracker.sv
@@ -12,6 +12,7 @@
 
   input  logic               pcie_rreq_valid,
   output logic               pcie_rreq_ready,
+  input  logic               handshake_enable,
   input  logic [6:0]         pcie_rreq_tag,
   input  logic [6:0]         pcie_rreq_stream,
   input  logic [63:0]        pcie_rreq_haddr,
@@ -112,7 +113,8 @@
   logic [47:0] captured_daddr;
   logic [6:0]  captured_dwords;
 
-  assign record_accept = pcie_rreq_valid & pcie_rreq_ready;
+  // A record counts only where the port's masked ready showed it
+  assign record_accept = pcie_rreq_valid & pcie_rreq_ready & handshake_enable;
 
   ide_clock_gate u_capture_gate (
     .clk         (clk),
