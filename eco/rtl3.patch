--- a/rtl/dsk_am_lock.sv
+++ b/rtl/dsk_am_lock.sv
@@ -81,12 +81,36 @@
   assign retime = STRIDE > 1 && searching && spacing_changed;
   assign reload = hit || retime;
 
+  // Pause the timer for two cycles after each reload while searching
+  // The class then steps every spacing and two words, so a marker drifts across the step by at least one
+  // cycle per spacing and meets every class within six markers. A class stepped at the spacing itself
+  // can meet the marker in the cycle of the step at some markers and in the cycle after it at others,
+  // and then skip one class for good.
+  localparam int SEARCH_PAUSE = (STRIDE > 1) ? 2 : 0;
+
+  logic [1:0] pause;
+  logic       paused;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pause <= '0;
+    end else if (searching && reload) begin
+      pause <= 2'(SEARCH_PAUSE);
+    end else if (pause != '0) begin
+      pause <= pause - 2'd1;
+    end
+  end
+
+  assign paused = searching && (pause != '0);
+
   // count the spacing down by one word per cycle
   logic [SPACING_BITS-1:0] counted;
+  logic [SPACING_BITS-1:0] step;
   logic [SPACING_BITS-1:0] restart;
   logic                    near;
 
-  assign counted = (retime ? '0 : remaining) + (reload ? spacing_less_word : -SPACING_BITS'(WORD_BITS));
+  assign step = paused ? '0 : -SPACING_BITS'(WORD_BITS);
+  assign counted = (retime ? '0 : remaining) + (reload ? spacing_less_word : step);
   assign restart = spacing_less_search + SPACING_BITS'(found_offset);
   assign near = remaining < SPACING_BITS'(2 * WORD_BITS);
 
--- a/rtl/dsk_history.sv
+++ b/rtl/dsk_history.sv
@@ -31,6 +31,7 @@
 
   logic [7:0]                     post_limit;
   logic                           write_pending;
+  logic                           arm_before;
   logic                           counting;
   logic [7:0]                     post_count;
   logic                           post_done;
@@ -74,10 +75,24 @@
 
   assign post_done = counting && (post_count >= post_limit);
 
+  // Note an arm in the cycle of a cause
+  // The trigger judges such a cause against the state before the arm, so its firing comes first and the
+  // arm restarts the recording after it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      arm_before <= 1'b0;
+    end else begin
+      arm_before <= cfg_trig_arm;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset || cfg_trig_arm) begin
       counting <= 1'b0;
       post_count <= '0;
+    end else if (trig_fire && arm_before) begin
+      counting <= 1'b0;
+      post_count <= '0;
     end else if (trig_fire) begin
       counting <= 1'b1;
       post_count <= round_close ? 8'd1 : 8'd0;
@@ -90,12 +105,13 @@
 
   // Stop after the last counted snapshot
   // A round closed before the firing may still wait for its snapshot, and that one is written first.
+  // A snapshot written in this cycle is no longer waited for.
   always_ff @(posedge clk) begin
     if (reset || cfg_trig_arm) begin
       stopped <= 1'b0;
       stop_after_write <= 1'b0;
     end else if (post_done && !trig_fire) begin
-      if (write_pending) begin
+      if (write_pending && !snapshot_write) begin
         stop_after_write <= 1'b1;
       end else begin
         stopped <= 1'b1;
--- a/rtl/dsk_mgmt_xfer.sv
+++ b/rtl/dsk_mgmt_xfer.sv
@@ -30,6 +30,7 @@
   logic        req;
   logic        ack;
   logic        req_sync;
+  logic        req_seen_low;
   logic        ack_sync;
   logic        hold_clk;
   logic        take;
@@ -69,14 +70,24 @@
   end
 
   // bring the request into clk
-  dsk_sync u_req_sync (
+  // The synchronizer starts high and the block side takes only a request that it has seen low since its
+  // reset ended, so that a request raised before or during a block reset is never served after it.
+  dsk_sync #(.RESET_VALUE(1'b1)) u_req_sync (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (req),
     .q     (req_sync)
   );
 
-  assign take = !block_active && !ack && req_sync;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      req_seen_low <= 1'b0;
+    end else if (!req_sync) begin
+      req_seen_low <= 1'b1;
+    end
+  end
+
+  assign take = !block_active && !ack && req_sync && req_seen_low;
 
   // Capture the held access in clk when the request arrives. The held flops
   // have stood still since the request left, so the capture is clean and
--- a/rtl/dsk_skew.sv
+++ b/rtl/dsk_skew.sv
@@ -326,12 +326,11 @@
     .cfg_trig_arm      (cfg_trig_arm),
     .trig_fire         (trig_fire),
     .trig_cause        (trig_cause),
-    .armed             (st_trig_armed),
-    .fired             (st_trig_fired)
+    .status_armed      (st_trig_armed),
+    .status_fired      (st_trig_fired),
+    .status_cause      (st_trig_cause)
   );
 
-  assign st_trig_cause = trig_cause;
-
   // Record the history
   dsk_history u_history (
     .clk            (clk),
--- a/rtl/dsk_trigger.sv
+++ b/rtl/dsk_trigger.sv
@@ -20,8 +20,11 @@
   // firing and status
   output logic                               trig_fire,
   output logic [2:0]                         trig_cause,
-  output logic                               armed,
-  output logic                               fired
+
+  // state for TRIG_STATUS, in step with the history's entry at a firing
+  output logic                               status_armed,
+  output logic                               status_fired,
+  output logic [2:0]                         status_cause
 );
 
   logic [LANES-1:0]               locked_before;
@@ -31,6 +34,8 @@
   logic [LANES-1:0]               lane_renumbered;
   logic [2:0]                     cause;
   logic                           fire;
+  logic                           armed;
+  logic                           fired;
 
   // Keep the lane state of the previous cycle
   always_ff @(posedge clk) begin
@@ -89,4 +94,19 @@
     end
   end
 
+  // Show the state a cycle later
+  // The history notes its entry in the cycle after trig_fire, so TRIG_STATUS takes the armed state and
+  // the causes of a firing in that same cycle.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_armed <= 1'b0;
+      status_fired <= 1'b0;
+      status_cause <= '0;
+    end else begin
+      status_armed <= armed;
+      status_fired <= fired;
+      status_cause <= trig_cause;
+    end
+  end
+
 endmodule
