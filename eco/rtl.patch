--- a/rtl/dsk_fifo_wr.sv
+++ b/rtl/dsk_fifo_wr.sv
@@ -9,6 +9,7 @@
   input  logic                 read_slot,
   input  logic [PTR_BITS-1:0]  write_pointer,
   input  logic [PTR_BITS-1:0]  next_entry,
+  input  logic                 fifo_filled,
 
   // realigned word and marker flag
   input  logic [WORD_BITS-1:0] word,
@@ -23,6 +24,10 @@
   output logic                 sram_we,
   output logic [PTR_BITS-1:0]  sram_addr,
   output logic [SRAM_BITS-1:0] sram_wdata,
+  input  logic [SRAM_BITS-1:0] sram_rdata,
+
+  // parity error of an entry read
+  output logic                 parity_error,
 
   // marker event
   output logic                 am_seen,
@@ -65,7 +70,29 @@
   assign sram_ce = !read_slot || read_enable;
   assign sram_we = !read_slot;
   assign sram_addr = read_slot ? read_addr : write_pointer;
-  assign sram_wdata = {(SRAM_BITS - ENTRY_BITS)'(0), entry};
+  assign sram_wdata = {(SRAM_BITS - PARITY_BIT - 1)'(0), ^entry, entry};
+
+  // note an enabled read once every entry has been written
+  logic read_checked;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_checked <= 1'b0;
+    end else begin
+      read_checked <= read_slot && read_enable && fifo_filled;
+    end
+  end
+
+  // check the entry read
+  // Sample the SRAM pins at the end of the write slot after the read, because
+  // the read-before-write of that slot then replaces them with the old entry.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_error <= 1'b0;
+    end else begin
+      parity_error <= read_checked && ^sram_rdata[PARITY_BIT:0];
+    end
+  end
 
   // report the entry and word phase of a marker word
   always_ff @(posedge clk) begin
--- a/rtl/dsk_lane.sv
+++ b/rtl/dsk_lane.sv
@@ -56,9 +56,12 @@
   assign reset_n = reset_stages[RESET_STAGES-1];
 
   // count slots and write entries
+  // The fill flag holds the parity check off until every entry has been written
+  // since the reset, because the SRAM keeps its contents through a reset.
   logic                read_slot;
   logic [PTR_BITS-1:0] write_pointer;
   logic [PTR_BITS-1:0] next_entry;
+  logic                fifo_filled;
 
   assign next_entry = write_pointer + PTR_BITS'(1);
 
@@ -66,11 +69,15 @@
     if (!reset_n) begin
       read_slot <= 1'b0;
       write_pointer <= '0;
+      fifo_filled <= 1'b0;
     end else begin
       read_slot <= !read_slot;
       if (read_slot) begin
         write_pointer <= next_entry;
       end
+      if (&write_pointer) begin
+        fifo_filled <= 1'b1;
+      end
     end
   end
 
@@ -217,6 +224,7 @@
       .read_slot     (read_slot),
       .write_pointer (write_pointer),
       .next_entry    (next_entry),
+      .fifo_filled   (fifo_filled),
       .word          (realigned_word),
       .marker        (realigned_marker),
       .rd_addr       (rd_addr[PTR_BITS*l +: PTR_BITS]),
@@ -225,6 +233,8 @@
       .sram_we       (sram_we),
       .sram_addr     (sram_addr),
       .sram_wdata    (sram_wdata),
+      .sram_rdata    (sram_rdata),
+      .parity_error  (ev_lane_err[l]),
       .am_seen       (am_seen[l]),
       .am_entry      (am_entry[PTR_BITS*l +: PTR_BITS]),
       .am_phase      (am_phase[l])
@@ -243,9 +253,6 @@
 
   end
 
-  // tie the lane errors low until the parity change
-  assign ev_lane_err = '0;
-
   // tie the scan outputs low, the chains are stitched in layout
   assign scan_out = '0;
 
