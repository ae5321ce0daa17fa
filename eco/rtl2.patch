--- a/rtl/dsk_fifo_wr.sv
+++ b/rtl/dsk_fifo_wr.sv
@@ -14,6 +14,7 @@
   // realigned word and marker flag
   input  logic [WORD_BITS-1:0] word,
   input  logic                 marker,
+  input  logic                 drop_event,
 
   // read request from the skew partition
   input  logic [PTR_BITS-1:0]  rd_addr,
@@ -95,13 +96,15 @@
   end
 
   // report the entry and word phase of a marker word
+  // The entry and word phase follow the marker flag even when its event is dropped, because the
+  // skew partition reads them only with am_seen.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       am_seen <= 1'b0;
       am_entry <= '0;
       am_phase <= 1'b0;
     end else begin
-      am_seen <= marker;
+      am_seen <= marker && !drop_event;
       if (marker) begin
         am_entry <= next_entry;
         am_phase <= read_slot;
--- a/rtl/dsk_lane.sv
+++ b/rtl/dsk_lane.sv
@@ -55,6 +55,24 @@
 
   assign reset_n = reset_stages[RESET_STAGES-1];
 
+  // The check starts after 16 cycles of reset, as those of the skew partition do.
+  logic [4:0] reset_cycles = '0;
+  logic       checks_on = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      reset_cycles <= '0;
+    end else if (!reset_cycles[4]) begin
+      reset_cycles <= reset_cycles + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_cycles[4]) begin
+      checks_on <= 1'b1;
+    end
+  end
+
   // count slots and write entries
   // The fill flag holds the parity check off until every entry has been written
   // since the reset, because the SRAM keeps its contents through a reset.
@@ -201,6 +219,8 @@
     // realignment
     logic [WORD_BITS-1:0] realigned_word;
     logic                 realigned_marker;
+    logic                 drop_event;
+    logic                 grace;
 
     dsk_realign u_realign (
       .clk           (clk),
@@ -211,12 +231,15 @@
       .locked        (am_lock[l]),
       .early_phase   (round_phase_before),
       .late_phase    (round_phase),
+      .next_phase    (am_round_phase),
       .marker_hit    (marker_hit),
       .marker_offset (marker_offset),
       .word          (realigned_word),
       .marker        (realigned_marker),
+      .drop_event    (drop_event),
       .offset        (am_offset[5*l +: 5]),
-      .phase_aligned (phase_aligned)
+      .phase_aligned (phase_aligned),
+      .grace         (grace)
     );
 
     // FIFO
@@ -235,6 +258,7 @@
       .fifo_filled   (fifo_filled),
       .word          (realigned_word),
       .marker        (realigned_marker),
+      .drop_event    (drop_event),
       .rd_addr       (rd_addr[PTR_BITS*l +: PTR_BITS]),
       .rd_en         (rd_en[l]),
       .sram_ce       (sram_ce),
@@ -259,6 +283,11 @@
 
     assign rd_data[ENTRY_BITS*l +: ENTRY_BITS] = sram_rdata[ENTRY_BITS-1:0];
 
+    // Check that a marker in step grace gives no event
+    assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
+      grace |-> !am_seen[l])
+      else $error("lane %0d: marker event in step grace", l);
+
   end
 
   // tie the scan outputs low, the chains are stitched in layout
--- a/rtl/dsk_realign.sv
+++ b/rtl/dsk_realign.sv
@@ -18,17 +18,24 @@
   input  logic [2:0]             early_phase,
   input  logic [2:0]             late_phase,
 
+  // late phase of the next cycle
+  input  logic [2:0]             next_phase,
+
   // predicted marker in the newer word
   input  logic                   marker_hit,
   input  logic [4:0]             marker_offset,
 
-  // realigned word and its marker flag
+  // realigned word, its marker flag and whether the marker's event is dropped
   output logic [WORD_BITS-1:0]   word,
   output logic                   marker,
+  output logic                   drop_event,
 
   // realign offset R, and whether the predicted marker starts at bit 5p
   output logic [4:0]             offset,
-  output logic                   phase_aligned
+  output logic                   phase_aligned,
+
+  // predicted marker in step grace
+  output logic                   grace
 );
 
   localparam int COARSE_BITS = WORD_BITS + 3;
@@ -42,11 +49,13 @@
   // A locked lane knows from R in which cycle its marker's event leaves, and takes that cycle's phase.
   // A confirming lane takes the later cycle if its phase puts the marker there, and the earlier
   // cycle otherwise. Where a step falls between the two cycles and neither phase fits, it takes the
-  // earlier phase and fails the phase check at a later marker.
+  // earlier phase, and its later markers are in step grace until its marker of phase 4.
   logic [5:0] early_difference;
   logic [5:0] late_difference;
   logic [4:0] early_wrapped;
   logic [4:0] late_wrapped;
+  logic [7:0] phase_fits;
+  logic       late_event;
   logic       take_late;
   logic [4:0] wrapped;
   logic [4:0] next_offset;
@@ -56,7 +65,21 @@
   assign late_difference = 6'(lock_offset) - 6'(5 * late_phase);
   assign early_wrapped = early_difference[5] ? 5'(early_difference + 6'(WORD_BITS)) : early_difference[4:0];
   assign late_wrapped = late_difference[5] ? 5'(late_difference + 6'(WORD_BITS)) : late_difference[4:0];
-  assign take_late = locked ? (lock_offset >= start) : (!late_difference[5] && (late_difference != '0));
+
+  // test the marker against R for each phase ahead
+  // The phases arrive late from registers and the port, so they only select one of five tests made from
+  // the offset alone, for step grace and for the event.
+  for (genvar p = 0; p < 8; p++) begin : g_phase_fit
+    logic [5:0] fit_difference;
+    logic [4:0] fit_wrapped;
+
+    assign fit_difference = 6'(lock_offset) - 6'(5 * p);
+    assign fit_wrapped = fit_difference[5] ? 5'(fit_difference + 6'(WORD_BITS)) : fit_difference[4:0];
+    assign phase_fits[p] = (p < 5) && (fit_wrapped == offset);
+  end
+
+  assign late_event = lock_offset >= start;
+  assign take_late = locked ? (late_event && !grace) : (!late_difference[5] && (late_difference != '0));
   assign wrapped = take_late ? late_wrapped : early_wrapped;
 
   always_ff @(posedge clk) begin
@@ -83,6 +106,17 @@
   // check the predicted marker against R and the round phase
   assign phase_aligned = next_offset == offset;
 
+  // hold the lock and drop the event in step grace
+  // A locked lane whose realigned marker word ends in the later cycle, with a step between the two
+  // cycles and the marker at bit 5p of the earlier cycle's phase, sits at the one place that no R fits.
+  // It takes the earlier phase for the check, so that it keeps its lock, and its event is dropped.
+  assign grace = locked && late_event && (early_phase != late_phase) && phase_fits[early_phase];
+
+  // drop the event of a marker off the phase of the round it joins
+  // The event leaves before the marker is judged and a loss of lock reaches the skew partition three
+  // cycles later, so the event register tests the marker against the phase arriving for its round.
+  assign drop_event = locked && !phase_fits[next_phase];
+
   // place the marker flag in the realigned word that holds its first bit
   logic early;
   logic late_marker;
