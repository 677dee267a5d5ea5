--- tb/README.rst
+++ tb/README.rst
@@ -24,7 +24,9 @@
 ``ide_tb_aes_engine.sv``  AES engine next to the slice (stand-in cipher)
 ``ide_tb_fabric.sv``      AXI4 write slave standing in for the fabric; it can
                           let one address or one response through a stall
-``bench.f``               File list: RTL, macro models, bench
+``models/``               Macro models, which fail a select while the reset
+                          window watch of ``ide_macro_watch_pkg.sv`` is armed
+``bench.f``               File list: RTL, watch package, macro models, bench
 ``run_bench.sh``          Builds the bench with Verilator and runs every test
 ``proofs/``               Proofs of single properties of the RTL (section 6)
 ========================= ====================================================
@@ -147,7 +149,7 @@
                  window write, a read record taken at once and traffic; a
                  core reset from idle followed by traffic
 quarter          One stream at a quarter of line rate                           (power)
-reset_core       ``rst_n`` alone at its minimum length in mid-traffic, falling  R10
+reset_core       ``rst_n`` alone at its minimum length in mid-traffic, falling  R10, G5
                  in each pclk cycle of a core register transfer; ingress,
                  record and APB used in the first cycle after; cancels held
                  high during reset are ignored; clearing, pslverr, recovery;
@@ -156,7 +158,8 @@
                  open reads and posted writes before the first write to
                  set 0 way 0; a reset while the last
                  ciphertext beat waits for ``aes_tx_ready``, and one while
-                 the last W beat waits for ``fab_wready``
+                 the last W beat waits for ``fab_wready``; the six masked
+                 handshakes held through a reset (section 4.2)
 reset_apb        ``presetn`` alone at its minimum length in mid-traffic and     R10
                  mid-transfer, every third clk cycle of a transfer; access in
                  the first cycle after; ``apb_irq``; traffic undisturbed
@@ -284,6 +287,68 @@
 tag at the start. No run starts a stream with a read still open, so the gap
 has not shown, and a run that reaches it must first correct the scoreboard.
 
+4.2 Handshakes held through a core reset
+----------------------------------------
+
+The slice must take only what its ports accepted. The six masked handshakes
+are low from the first edge of a core reset and through the clearing, so an
+idle slice must not select a macro until its first access after the
+clearing. The bench cannot see the units, so each macro model fails every
+edge of its clock with a select while the case arms the watch in
+``ide_macro_watch_pkg``. The package must be compiled ahead of the models,
+so it heads every macro's model list. Writes of zeros to a 256x128 bank are
+allowed, because the window sweep writes zeros to set 0 in the reset and to
+every set in the clearing.
+
+The case ends the ``reset_core`` run with 20 resets of minimum length. In
+each, the holds start at edge 1 to 5 of the reset and stay on. ``rst_n``
+falls 0.12, 0.37, 0.62 or 0.87 of a ``clk`` period after a rising edge, so
+each start edge meets one fall before and one after the falling edge at
+which the drivers act. Five edges cover the window, because the reset
+reaches every unit through the synchronizer, which is asserted with the
+port, and at most three tree stages. In the first cycle after the clearing
+the header and the record must both be taken with ``fab_bready`` high, and
+``IRQ_STATUS`` must then show only their causes (5 and 7). A step in which a
+port shows a transfer during the reset is not watched. The table gives the
+steps.
+
+============ ========================================= =========================================
+Steps        Held from the start edge                  A unit's own accept shows as
+============ ========================================= =========================================
+10           ``pcie_tvalid`` with the header of a      A key table read (header) or a tracker
+             posted write of stream 0, which is        write (record), and cause 9 in
+             enabled in an idle slice;                 ``IRQ_STATUS`` for a response taken in
+             ``pcie_rreq_valid`` with a record of      the clearing
+             stream 0; ``fab_bvalid`` with an error
+             response, until ``fab_bready`` rises
+5            ``fab_wready`` with a 64-DW burst at its  A hold bank read for a later beat
+             first W beat, ``aes_tx_ready`` with a
+             descriptor behind it
+5            ``fab_awready`` with a 16-DW burst at its Nothing (see below)
+             address, ``aes_tx_ready`` with a
+             descriptor behind it
+============ ========================================= =========================================
+
+On the release 1.1 RTL the run fails on four of the ports: a record is
+written into the tracker with the holds from edge 1 and 2, a header reads
+the key table with the holds from edge 1, every step of the first set logs
+cause 9, and the 64-DW burst reads a hold bank with the hold from edge 1.
+The case has these gaps:
+
+* ``aes_tx_ready`` and ``fab_awready``. A descriptor or address counted as
+  sent in the reset is cleared with its unit before it reaches a macro or a
+  port, so a copy of the release 1.2 RTL without either mask passes.
+* ``pcie_tready``. On release 1.1 the header taken reaches the key table
+  only because the lookup branch also wakes on the ingress's own accept. On
+  a copy of the release 1.2 RTL without the ingress's mask the branch stays
+  stopped and only the RTL's branch activity assertion fails the run. The
+  netlists have no such assertion.
+* ``fab_bready``. A response taken while ``rst_n`` is low is cleared before
+  it is logged, so a copy of the release 1.2 RTL whose egress mask leaves
+  out ``core_sync_n`` passes.
+* ``fab_wready`` shows only with the hold from edge 1, and a hold bank write
+  of zeros in the window would be taken for the window sweep.
+
 5. Running
 ==========
 
--- tb/bench.f
+++ tb/bench.f
@@ -25,6 +25,7 @@
 rtl/ide_tracker.sv
 rtl/ide_verdict.sv
 rtl/ide_window.sv
+tb/models/ide_macro_watch_pkg.sv
 tb/models/fakeram_256x128.sv
 tb/models/fakeram7_64x256.sv
 tb/models/fakeregfile_128x64.sv
--- tb/ide_slice_tb.sv
+++ tb/ide_slice_tb.sv
@@ -80,6 +80,23 @@
   logic         aes_busy;
   logic         fabric_busy;
 
+  // Neighbour outputs before the holds of a reset window case
+  logic         engine_tx_ready;
+  logic         fabric_awready;
+  logic         fabric_wready;
+  logic         fabric_bvalid;
+  logic [1:0]   fabric_bresp;
+  logic         held_tx_ready = '0;
+  logic         held_awready = '0;
+  logic         held_wready = '0;
+  logic         held_bvalid = '0;
+
+  assign aes_tx_ready = engine_tx_ready | held_tx_ready;
+  assign fab_awready  = fabric_awready | held_awready;
+  assign fab_wready   = fabric_wready | held_wready;
+  assign fab_bvalid   = fabric_bvalid | held_bvalid;
+  assign fab_bresp    = held_bvalid ? 2'b10 : fabric_bresp;
+
   initial begin
     period_ns = 0.943;
     if ($value$plusargs("period_ns=%f", period_ns)) begin
@@ -160,7 +177,7 @@
     .tx_valid (aes_tx_valid),
     .tx_first (aes_tx_first),
     .tx_last  (aes_tx_last),
-    .tx_ready (aes_tx_ready),
+    .tx_ready (engine_tx_ready),
     .rx_data  (aes_rx_data),
     .rx_valid (aes_rx_valid),
     .rx_last  (aes_rx_last),
@@ -171,17 +188,17 @@
     .clk     (clk),
     .rst_n   (rst_n),
     .awvalid (fab_awvalid),
-    .awready (fab_awready),
+    .awready (fabric_awready),
     .awaddr  (fab_awaddr),
     .awlen   (fab_awlen),
     .wvalid  (fab_wvalid),
-    .wready  (fab_wready),
+    .wready  (fabric_wready),
     .wdata   (fab_wdata),
     .wstrb   (fab_wstrb),
     .wlast   (fab_wlast),
-    .bvalid  (fab_bvalid),
+    .bvalid  (fabric_bvalid),
     .bready  (fab_bready),
-    .bresp   (fab_bresp),
+    .bresp   (fabric_bresp),
     .busy    (fabric_busy)
   );
 
@@ -239,6 +256,12 @@
   int            posted_max_dwords = 0;
   int            cpl_pct = 0;
 
+  // A header and a read record held through a core reset from the edge that
+  // opens the offer
+  bit            offer_armed = '0;
+  bit            offer_inputs = '0;
+  bit            offer_open = '0;
+
   // Completions that may be sent, by read
   read_request   cpl_pool [$];
   read_request   tag_request [128] = '{default: null};
@@ -347,6 +370,15 @@
     bit offer;
     bit holding;
     header_cancel_tag = -1;
+    if (!rst_n && offer_armed && offer_inputs) begin
+      if (beat_data.size() == 0 && tlp_queue.size() != 0) begin
+        load_tlp();
+      end
+      pcie_tvalid = offer_open && beat_data.size() != 0;
+      pcie_tdata  = pcie_tvalid ? beat_data[0] : random_beat();
+      pcie_tlast  = pcie_tvalid ? beat_last[0] : 1'($urandom_range(0, 1));
+      return;
+    end
     if (!rst_n) begin
       pcie_tvalid = 1'b0;
       pcie_tdata  = random_beat();
@@ -468,7 +500,13 @@
   endfunction
 
   task automatic drive_records();
-    if (!rst_n) begin
+    if (!rst_n && offer_armed && offer_inputs) begin
+      pcie_rreq_cancel     = cancel_in_reset;
+      if (record_cur == null && record_queue.size() != 0) begin
+        record_cur      = record_queue.pop_front();
+        records_pending = 1;
+      end
+    end else if (!rst_n) begin
       pcie_rreq_valid      = 1'b0;
       pcie_rreq_cancel     = cancel_in_reset;
       record_cur           = null;
@@ -501,7 +539,7 @@
         pcie_rreq_cancel     = 1'b0;
       end
     end
-    if (record_cur != null) begin
+    if (record_cur != null && (rst_n || offer_open)) begin
       pcie_rreq_valid  = 1'b1;
       pcie_rreq_tag    = 7'(record_cur.tag);
       pcie_rreq_stream = 7'(record_cur.stream);
@@ -522,6 +560,7 @@
   endtask
 
   always @(negedge clk) begin
+    drive_reset_offer();
     drive_ingress();
     drive_records();
   end
@@ -538,6 +577,8 @@
   logic [240:0]  core_snapshot = '0;
   realtime       rst_change_time = 0.0;
   realtime       core_snapshot_time = 0.0;
+  bit            first_access_due = '0;
+  bit            window_transfer = '0;
 
   assign core_outputs = {pcie_tready, pcie_rreq_ready, aes_tx_data, aes_tx_valid, aes_tx_first, aes_tx_last,
                          fab_awvalid, fab_awaddr, fab_awlen, fab_wvalid, fab_wlast, fab_wstrb, fab_bready,
@@ -561,6 +602,18 @@
     if (!rst_n) begin
       rst_low_edges++;
       bready_seen = 0;
+
+      // A transfer that a port shows in the reset may lead to macro use
+      if (offer_armed && ((pcie_tvalid === 1'b1 && pcie_tready === 1'b1) ||
+                          (pcie_rreq_valid === 1'b1 && pcie_rreq_ready === 1'b1) ||
+                          (aes_tx_valid === 1'b1 && aes_tx_ready === 1'b1) ||
+                          (fab_awvalid === 1'b1 && fab_awready === 1'b1) ||
+                          (fab_wvalid === 1'b1 && fab_wready === 1'b1) ||
+                          (fab_bvalid === 1'b1 && fab_bready === 1'b1))) begin
+        window_transfer   = 1;
+        ide_macro_watch_pkg::armed = 0;
+        note($sformatf("port transfer at edge %0d of the reset", rst_low_edges));
+      end
       if (rst_low_edges > RESET_OUTPUT_LAG &&
           {pcie_tready, pcie_rreq_ready, aes_tx_valid, fab_awvalid, fab_wvalid, fab_bready} !== 6'b0) begin
         bench_fail($sformatf("ready or valid output high while rst_n is low: tready %b rreq_ready %b aes_tx_valid %b awvalid %b wvalid %b bready %b",
@@ -597,6 +650,17 @@
       if (clear_watch && pcie_tready === 1'b1 && !bready_seen) begin
         bench_fail("pcie_tready rose before fab_bready at the end of the clearing");
       end
+
+      // The header and record held through the clearing are both taken in
+      // its first cycle, which ends the macro watch
+      if (first_access_due && (pcie_tready === 1'b1 || pcie_rreq_ready === 1'b1)) begin
+        if (!ingress_fire || !rreq_fire || fab_bready !== 1'b1) begin
+          bench_fail($sformatf("first cycle after the clearing: header taken %b, record taken %b, fab_bready %b",
+                               ingress_fire, rreq_fire, fab_bready));
+        end
+        first_access_due  = 0;
+        ide_macro_watch_pkg::armed = 0;
+      end
       if (cycle - rise_cycle > 4 && $isunknown({pcie_tready, pcie_rreq_ready, aes_tx_valid, fab_awvalid, fab_wvalid})) begin
         bench_fail($sformatf("a handshake output is unknown after reset: tready %b rreq_ready %b aes_tx_valid %b awvalid %b wvalid %b",
                              pcie_tready, pcie_rreq_ready, aes_tx_valid, fab_awvalid, fab_wvalid));
@@ -1559,6 +1623,7 @@
       reset_at_last_beat(0);
       reset_at_last_beat(1);
       check_log(1);
+      reset_window();
     end
   endtask
 
@@ -1657,6 +1722,186 @@
     settle(60);
   endtask
 
+  // Handshakes held through a core reset. No port accepts anything while
+  // rst_n is low or during the clearing, so the slice must leave every macro
+  // alone until the first access afterwards, apart from the zero writes of
+  // the window clearing sweep.
+  localparam int  WINDOW_EDGES = 5;
+  localparam real WINDOW_PHASES [4] = '{0.12, 0.37, 0.62, 0.87};
+
+  int            offer_edge = 0;
+  bit            offer_outputs = '0;
+  int            window_steps = 0;
+  int            window_watched = 0;
+
+  // The holds open after edge offer_edge of the reset; the error response
+  // stays until fab_bready rises
+  function automatic void drive_reset_offer();
+    if (!offer_armed) begin
+      return;
+    end
+    if (!rst_n && rst_low_edges >= offer_edge) begin
+      offer_open    = 1;
+      held_bvalid   = offer_inputs;
+      held_tx_ready = offer_outputs;
+      held_awready  = offer_outputs;
+      held_wready   = offer_outputs;
+    end
+    if (rst_n) begin
+      held_tx_ready = 1'b0;
+      held_awready  = 1'b0;
+      held_wready   = 1'b0;
+      if (fab_bready === 1'b1) begin
+        held_bvalid = 1'b0;
+      end
+    end
+  endfunction
+
+  // rst_n falls at a phase of the clk period. With offer_edge 0 the holds
+  // open at the fall itself, so they meet the first edge of the reset.
+  task automatic window_reset(input real phase, input int start_edge);
+    logic [31:0] rdata;
+    bit          error;
+    int          limit;
+    @(posedge clk);
+    #(phase * period_ns);
+    rst_n = 1'b0;
+    flush_stimulus();
+    reset_low_hook();
+    offer_edge        = start_edge;
+    offer_armed       = 1;
+    offer_open        = 0;
+    window_transfer   = 0;
+    ide_macro_watch_pkg::armed = 1;
+    if (start_edge == 0) begin
+      drive_reset_offer();
+      drive_ingress();
+      drive_records();
+    end
+    #(reset_length());
+    @(posedge pclk);
+    #2.0;
+    rst_n            = 1'b1;
+    first_access_due = 1;
+
+    // First access after the clearing
+    limit = 0;
+    while (first_access_due && limit < CLEAR_CYCLES + 20) begin
+      @(posedge clk);
+      limit++;
+    end
+    if (first_access_due) begin
+      bench_fail("neither the header nor the record was taken after the clearing");
+    end
+    first_access_due  = 0;
+    offer_armed       = 0;
+    offer_open        = 0;
+    held_bvalid       = 1'b0;
+    ide_macro_watch_pkg::armed = 0;
+    window_steps++;
+    if (!window_transfer) begin
+      window_watched++;
+    end
+
+    // Only the header's and the record's causes may be logged
+    settle(30);
+    wait_ready();
+    reg_read(REG_IRQ_STATUS, rdata, error);
+    if (error || ((rdata ^ board.irq_status) & ~board.irq_maybe) !== '0) begin
+      bench_fail($sformatf("IRQ_STATUS reads %h after %s, expected %h", rdata, ide_macro_watch_pkg::step,
+                           board.irq_status));
+    end
+  endtask
+
+  // Header, record and error response in front of an idle slice; stream 0 is
+  // enabled so that a header or record taken would use the key table or the
+  // tracker
+  task automatic inputs_through_reset(input real phase, input int start_edge);
+    reg_write(stream_reg(0, REG_STREAM_CTRL), {7'h0, 1'b0, stream_context[0], 2'b00, stream_slot[0], 7'h0, 1'b1});
+    settle(30);
+    ide_macro_watch_pkg::step = $sformatf("header, record and error response held from reset edge %0d",
+                                       start_edge + 1);
+    offer_inputs = 1;
+    window_reset(phase, start_edge);
+    offer_inputs = 0;
+  endtask
+
+  // Output valids by port: AES engine, address channel, data channel
+  function automatic bit beat_waiting(input int port);
+    case (port)
+      0:       return aes_tx_valid === 1'b1;
+      1:       return fab_awvalid === 1'b1;
+      default: return fab_wvalid === 1'b1;
+    endcase
+  endfunction
+
+  task automatic wait_beat(input int port);
+    string names [3] = '{"aes_tx_valid", "fab_awvalid", "fab_wvalid"};
+    int    limit;
+    limit = 0;
+    while (limit < 2000 && !beat_waiting(port)) begin
+      @(posedge clk);
+      limit++;
+    end
+    if (!beat_waiting(port)) begin
+      bench_fail($sformatf("no %s before the reset", names[port]));
+    end
+  endtask
+
+  // A 64-DW burst waits for fab_wready, or a 16-DW burst for fab_awready,
+  // and behind it a descriptor for aes_tx_ready. The egress fetches a few W
+  // beats ahead, so only a long burst needs a hold read for the next beat,
+  // and it then presents no further address.
+  task automatic outputs_through_reset(input real phase, input int start_edge, input bit address);
+    start_stream(0, 0, 0);
+    if (address) begin
+      board.aw_ready_pct = 0;
+      send_posted(0, 16);
+      wait_beat(1);
+    end else begin
+      board.w_ready_pct = 0;
+      send_posted(0, 64);
+      wait_beat(2);
+    end
+    board.aes_ready_pct = 0;
+    send_posted(0, 4);
+    wait_beat(0);
+    wait_cycles(2 * AES_LATENCY);
+    if (address) begin
+      ide_macro_watch_pkg::step = $sformatf("aes_tx_ready and fab_awready held from reset edge %0d", start_edge + 1);
+    end else begin
+      ide_macro_watch_pkg::step = $sformatf("aes_tx_ready and fab_wready held from reset edge %0d", start_edge + 1);
+    end
+    offer_outputs = 1;
+    window_reset(phase, start_edge);
+    offer_outputs       = 0;
+    board.aes_ready_pct = 100;
+    board.aw_ready_pct  = 100;
+    board.w_ready_pct   = 100;
+  endtask
+
+  // Each start edge meets one rst_n fall before and one after the falling
+  // clk edge, at which the drivers act
+  task automatic reset_window();
+    note("handshakes held through a core reset");
+    first_cycle_stimulus = 1;
+    for (int round = 0; round < 2; round++) begin
+      for (int start_edge = 0; start_edge < WINDOW_EDGES; start_edge++) begin
+        inputs_through_reset(WINDOW_PHASES[(start_edge + 2 * round) % 4], start_edge);
+      end
+    end
+    for (int round = 0; round < 2; round++) begin
+      for (int start_edge = 0; start_edge < WINDOW_EDGES; start_edge++) begin
+        outputs_through_reset(WINDOW_PHASES[(start_edge + 2 * round) % 4], start_edge, round == 1);
+      end
+    end
+    $display("reset window: %0d steps, %0d without a port transfer in the reset", window_steps, window_watched);
+    if (window_watched == 0) begin
+      bench_fail("every reset window step had a port transfer, so none watched the macros");
+    end
+    check_log(1);
+  endtask
+
   //----------------------------------------------------------------------------
   // reset_apb
   //----------------------------------------------------------------------------
--- tb/models/fakeram7_64x256.sv
+++ tb/models/fakeram7_64x256.sv
@@ -25,4 +25,12 @@
     end
   end
 
+  // Selects fail while the bench watches a reset window
+  always @(posedge clk) begin
+    if (ce_in !== 1'b0 && ide_macro_watch_pkg::armed) begin
+      ide_macro_watch_pkg::misuse($sformatf("fakeram7_64x256 %m %s at address %0d",
+                                                we_in === 1'b1 ? "written" : "read", addr_in));
+    end
+  end
+
 endmodule
--- tb/models/fakeram_256x128.sv
+++ tb/models/fakeram_256x128.sv
@@ -25,4 +25,13 @@
     end
   end
 
+  // Selects fail while the bench watches a reset window, except the zero
+  // writes of the window clearing sweep
+  always @(posedge clk) begin
+    if (ce_in !== 1'b0 && ide_macro_watch_pkg::armed && !(we_in === 1'b1 && wd_in === '0)) begin
+      ide_macro_watch_pkg::misuse($sformatf("fakeram_256x128 %m %s at address %0d",
+                                                we_in === 1'b1 ? "written" : "read", addr_in));
+    end
+  end
+
 endmodule
--- tb/models/fakeregfile_128x64.sv
+++ tb/models/fakeregfile_128x64.sv
@@ -32,4 +32,17 @@
     end
   end
 
+  // Selects fail while the bench watches a reset window
+  always @(posedge wclk) begin
+    if (wen_in !== 1'b0 && ide_macro_watch_pkg::armed) begin
+      ide_macro_watch_pkg::misuse($sformatf("fakeregfile_128x64 %m written at address %0d", waddr_in));
+    end
+  end
+
+  always @(posedge rclk) begin
+    if (ren_in !== 1'b0 && ide_macro_watch_pkg::armed) begin
+      ide_macro_watch_pkg::misuse($sformatf("fakeregfile_128x64 %m read at address %0d", raddr_in));
+    end
+  end
+
 endmodule
--- tb/models/ide_macro_watch_pkg.sv
+++ tb/models/ide_macro_watch_pkg.sv
@@ -0,0 +1,21 @@
+//==============================================================================
+// ide_macro_watch_pkg.sv  Macro use watch of the reset window cases
+//==============================================================================
+
+// Every macro model's list starts with this file, so it is guarded against a
+// second compile in one build
+`ifndef IDE_MACRO_WATCH_PKG
+`define IDE_MACRO_WATCH_PKG
+
+package ide_macro_watch_pkg;
+
+  bit    armed = 1'b0;
+  string step  = "";
+
+  function automatic void misuse(input string access);
+    $error("%s with nothing accepted, %s", access, step);
+  endfunction
+
+endpackage
+
+`endif
