--- a/rtl/dsk_am_lock.sv
+++ b/rtl/dsk_am_lock.sv
@@ -17,10 +17,8 @@
   output logic [2:0]              residue,
   output logic [4:0]              check_slot,
 
-  // predicted marker at bit 5p of its realigned word, and where it sits
+  // predicted marker at bit 5p of its realigned word, or one phase behind R
   input  logic                    phase_aligned,
-  input  logic                    at_place,
-  input  logic                    phase_four,
   input  logic                    one_behind,
 
   // predicted marker in the lane input register
@@ -76,27 +74,14 @@
   // another round, so it loses lock at once.
   assign misphase = locked && check_now && !phase_aligned;
 
-  // Take R again for a lane that locked at the place that fits no R
-  // Such a lane is one phase behind a group that locked just after the step, and the timer's step that its
-  // marker of phase 4 moves steps the phase when that group is there. Its next marker is then one phase
-  // behind R, and the lane takes R from it and keeps its lock, so that the group needs no loss of lock.
-  logic placed;
-
-  assign refix = misphase && placed && one_behind;
+  // Take R again for a lane one phase behind R
+  // Only a moved step that steps the phase leaves a locked lane one phase behind: the phase has then stepped twice
+  // since its previous marker, which joined the round of phase 4 that the step before the move closed. Such a lane
+  // is the lane at the place that fits no R, or a lane whose events lie before that step or in its step cycle, and
+  // it belongs to the group that the move keeps in phase. It takes R from this marker and keeps its lock.
+  assign refix = misphase && one_behind;
   assign lose = (locked_miss && misses == 2'(MISS_LIMIT - 1)) || (misphase && !refix);
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      placed <= 1'b0;
-    end else if (confirm_pass) begin
-      placed <= at_place;
-    end else if (lose || refix || !locked) begin
-      placed <= 1'b0;
-    end else if (check_now) begin
-      placed <= at_place || (placed && phase_four);
-    end
-  end
-
   // The residue timer of a searching lane restarts on a new spacing, so that
   // a spacing written after reset does not wait for the old one to run out.
   logic retime;
--- a/rtl/dsk_lane.sv
+++ b/rtl/dsk_lane.sv
@@ -168,8 +168,6 @@
     logic                   refix;
     logic [4:0]             lock_offset;
     logic                   phase_aligned;
-    logic                   at_place;
-    logic                   phase_four;
     logic                   one_behind;
 
     dsk_am_search u_search (
@@ -196,8 +194,6 @@
       .residue             (residue),
       .check_slot          (check_slot),
       .phase_aligned       (phase_aligned),
-      .at_place            (at_place),
-      .phase_four          (phase_four),
       .one_behind          (one_behind),
       .marker_hit          (marker_hit),
       .marker_offset       (marker_offset),
@@ -249,8 +245,6 @@
       .offset        (am_offset[5*l +: 5]),
       .phase_aligned (phase_aligned),
       .grace         (grace),
-      .at_place      (at_place),
-      .phase_four    (phase_four),
       .one_behind    (one_behind)
     );
 
--- a/rtl/dsk_realign.sv
+++ b/rtl/dsk_realign.sv
@@ -38,10 +38,7 @@
   // predicted marker in step grace
   output logic                   grace,
 
-  // for the check of the predicted marker: the confirming marker or a marker in step grace at the place,
-  // a marker of phase 4, and a marker one phase behind R
-  output logic                   at_place,
-  output logic                   phase_four,
+  // for the check of the predicted marker: a marker one phase behind R
   output logic                   one_behind
 );
 
@@ -110,26 +107,15 @@
     end
   end
 
-  // note where the marker sits for the check
-  // A confirming lane is at the place that fits no R when a step falls between its two cycles, the later
-  // phase does not put the marker in the later cycle, and the earlier phase does. A locked lane is there
-  // when it is in step grace.
-  logic       early_late;
-  logic [2:0] joined_phase;
+  // note a marker one phase behind R for the check
   logic [4:0] behind_offset;
 
-  assign early_late = !early_difference[5] && (early_difference != '0);
-  assign joined_phase = take_late ? late_phase : early_phase;
   assign behind_offset = (wrapped >= 5'(WORD_BITS - 5)) ? wrapped - 5'(WORD_BITS - 5) : wrapped + 5'd5;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      at_place <= 1'b0;
-      phase_four <= 1'b0;
       one_behind <= 1'b0;
     end else begin
-      at_place <= locked ? grace : ((early_phase != late_phase) && !take_late && early_late);
-      phase_four <= joined_phase == 3'(ROUND_PHASES - 1);
       one_behind <= behind_offset == offset;
     end
   end
