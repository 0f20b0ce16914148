--- a/rtl/mdet_reg_port.sv
+++ b/rtl/mdet_reg_port.sv
@@ -29,6 +29,11 @@
   // ==========================================================================
 
   logic        req_q;
+  logic        flush_wait;
+  logic        flush;
+  logic        flush_end;
+  logic        flush_seen;
+  logic        flush_done;
   logic        we_q;
   logic [5:0]  addr_q;
   logic [31:0] wdata_q;
@@ -37,7 +42,7 @@
     if (cfg_rst) begin
       req_q <= 1'b0;
     end else begin
-      req_q <= reg_req;
+      req_q <= reg_req & ~flush_wait & ~flush & ~flush_end;
     end
   end
 
@@ -54,6 +59,15 @@
   // reg_ack falls only once the core has dropped its acknowledge, so a
   // request raised right after it finds the port idle and meets the
   // specification's round trip
+  //
+  // After a port reset the crossing is flushed before a new request is
+  // taken. The core may still hold the acknowledge of the request that the
+  // reset cut, or, where clk stopped, still see that request in its
+  // synchronizer. The flush has a four-phase handshake of its own, which
+  // clears the core's side of the crossing, so no acknowledge from before
+  // the reset can be taken for a new request. It is raised only once the
+  // return of an earlier flush is low, so that a return still on its way
+  // from before a second reset is not taken for its own.
 
   typedef enum logic [1:0] {
     IDLE = 2'd0,
@@ -117,6 +131,30 @@
 
   assign reg_ack = ack_q & ~cfg_rst;
 
+  // Flush of the crossing
+  sync_2ff u_flush_done_sync (
+    .clk      (cfg_clk),
+    .rst      (1'b0),
+    .data_in  (flush_seen),
+    .data_out (flush_done)
+  );
+
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      flush_wait <= 1'b1;
+      flush      <= 1'b0;
+      flush_end  <= 1'b0;
+    end else if (flush_wait && !flush_done) begin
+      flush_wait <= 1'b0;
+      flush      <= 1'b1;
+    end else if (flush && flush_done) begin
+      flush      <= 1'b0;
+      flush_end  <= 1'b1;
+    end else if (flush_end && !flush_done) begin
+      flush_end  <= 1'b0;
+    end
+  end
+
   // ==========================================================================
   // Crossing data (cfg_clk)
   // ==========================================================================
@@ -169,13 +207,22 @@
   logic read_capture;
   logic held_clk;
 
+  // The flush synchronizer stays out of both resets like the request's
+  sync_2ff u_flush_sync (
+    .clk      (clk),
+    .rst      (1'b0),
+    .data_in  (flush),
+    .data_out (flush_seen)
+  );
+
   // The request synchronizer, the acknowledge and the held read data stay
   // out of the core reset. A reset that cleared the acknowledge would let a
   // request still held high be performed a second time. They settle from
-  // the register-port reset instead, which clears cross_req.
+  // the register-port reset instead, whose flush clears the synchronizer,
+  // so that the acknowledge falls and no access starts while it lasts.
   sync_2ff u_request_sync (
     .clk      (clk),
-    .rst      (1'b0),
+    .rst      (flush_seen),
     .data_in  (cross_req),
     .data_out (request_seen)
   );
