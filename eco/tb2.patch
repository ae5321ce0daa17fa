--- a/model/dsk_ref_pkg.sv
+++ b/model/dsk_ref_pkg.sv
@@ -214,6 +214,10 @@
     longint misses[LANES];
     longint losses[LANES];
     int misphase_losses[LANES];
+    int grace_markers[LANES];
+
+    // rounds that closed good with the lane's event in them
+    int good_rounds[LANES];
     longint lane_errors[LANES];
 
     // logs of what the registers show
@@ -255,6 +259,10 @@
     // print each round close and lock change
     bit verbose;
 
+    // The release 1.1 rule of step grace. Clear, the model follows release
+    // 1.0, in which such a marker fails the misphase check.
+    bit step_grace;
+
     function new();
       for (int i = 0; i < LANES; i++) begin
         lock_log[i] = new(0);
@@ -287,6 +295,7 @@
       rounds_closed = 0;
       moves = 0;
       restart_shift = RESTART_SHIFT;
+      step_grace = 1;
       clear(0);
     endfunction
 
@@ -317,6 +326,8 @@
         misses[i] = 0;
         losses[i] = 0;
         misphase_losses[i] = 0;
+        grace_markers[i] = 0;
+        good_rounds[i] = 0;
         lock_time[i] = -1;
         loss_time[i] = -1;
         map_change_time[i] = -1;
@@ -497,11 +508,16 @@
     endfunction
 
     function void marker_event(int lane, longint position, longint t, bit valid);
-      longint n;
       arriving[lane] = 1;
       arriving_valid[lane] = valid;
       arriving_at[lane] = t;
       arriving_position[lane] = position;
+      marker_flag(lane, position);
+    endfunction
+
+    // the realigned word that carries a marker flag into the data path
+    function void marker_flag(int lane, longint position);
+      longint n;
       n = (position - offset[lane]) / WORD_BITS;
       marker_word[lane].push_back(n);
       marker_bit[lane].push_back(int'((position - offset[lane]) % WORD_BITS));
@@ -587,10 +603,26 @@
         $display("[%0d] model: lane %0d locks at bit %0d, realign offset %0d", now, lane, position, offset[lane]);
     endfunction
 
+    // A locked lane is in step grace at a marker whose realigned word ends in
+    // the later of its two cycles, with a step of the phase between the two,
+    // and that starts at bit 5p of its word for the earlier cycle's phase p.
+    function bit in_step_grace(int lane, longint position);
+      int o;
+      int r;
+      int early_phase;
+      o = int'(position % WORD_BITS);
+      r = offset[lane];
+      early_phase = phase_at(now - 1);
+      if (!step_grace || r == 0 || o < r || early_phase == phase_at(now))
+        return 0;
+      return ((o - 5 * early_phase) % 25 + 25) % 25 == r;
+    endfunction
+
     // one position of one lane, whose 120 bits have all arrived
     function void look(int lane, longint position);
       bit [119:0] m;
       bit ok;
+      bit grace;
       longint t;
       int p;
       m = marker_at(lane, position);
@@ -637,24 +669,34 @@
               misses_log[lane].set(now, misses[lane]);
             end
 
-            // a marker off the phase of the round its event joins ends lock at once
-            if ((position - offset[lane]) % WORD_BITS != 5 * p) begin
+            // a marker off the phase of the round its event joins ends lock at once, unless in step grace
+            grace = in_step_grace(lane, position);
+            if ((position - offset[lane]) % WORD_BITS != 5 * p && !grace) begin
               if (verbose)
                 $display("[%0d] model: lane %0d marker at bit %0d of its word, phase %0d", now, lane,
                          (position - offset[lane]) % WORD_BITS, p);
               misphase_losses[lane]++;
               lose_lock(lane);
             end
-            else if (ok) begin
-              miss_run[lane] = 0;
-              marker_event(lane, position, t, 1);
-              take_number(lane, m);
-            end
             else begin
-              miss_run[lane]++;
-              marker_event(lane, position, t, 0);
-              if (miss_run[lane] >= MISS_LIMIT)
-                lose_lock(lane);
+              // A marker in step grace gives no event but keeps its flag in the data path
+              if (grace) begin
+                grace_markers[lane]++;
+                marker_flag(lane, position);
+                if (verbose)
+                  $display("[%0d] model: lane %0d in step grace at bit %0d, no event", now, lane, position);
+              end
+              else
+                marker_event(lane, position, t, ok);
+              if (ok) begin
+                miss_run[lane] = 0;
+                take_number(lane, m);
+              end
+              else begin
+                miss_run[lane]++;
+                if (miss_run[lane] >= MISS_LIMIT)
+                  lose_lock(lane);
+              end
             end
           end
         end
@@ -796,6 +838,8 @@
         $display("[%0d] model: round closes at %0d, phase %0d, good %0d, latest lane %0d, words%s", now, step, phase, good, latest, text);
       end
       if (good) begin
+        for (int i = 0; i < LANES; i++)
+          good_rounds[i]++;
         next = new();
         next.words = words;
         next.latest = latest;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,6 +19,9 @@
        and round-phase checks, watchdog
    * - ``tb/dsk_tb_runs.svh``
      - the runs, included by the bench top
+   * - ``tb/dsk_tb_place.svh``
+     - the run ``no_fit_place`` and the groups of ``step_sweep`` around the
+       place that fits no realign offset, included after the runs
    * - ``tb/dsk_tb_pkg.sv``
      - the alignment marker table and its check, register map, random
        numbers, the lane source class and the FIFO bit-flip hook variables
@@ -140,6 +143,41 @@
   stops ``POST`` + 1 entries after the named one. The dark run therefore
   judges the count only for a firing in the cycle of the close.
 
+Step grace
+----------
+
+Release 1.1 changes the misphase check of the lane partition, and the model
+follows the new rule. At a predicted marker of a locked lane, let p_early and
+p_late be the phases of the round that an event would join in the earlier
+and in the later of its two cycles, as the lane's copy of the round phase
+gives them. The lane is in step grace at that marker when the realigned
+marker word ends in the later cycle (the marker starts at or after bit R of
+its lane word, R = 0 counting as 25), p_early and p_late differ, and the
+marker starts at bit 5 p_early of its realigned word.
+
+A marker in step grace keeps the lane locked and gives no marker event, so
+the lane has no event in that round. Everything else stays as for any
+predicted marker. A valid one counts in ``MARKERS`` and gives its lane
+number, an invalid one counts in ``MISSES`` and towards the three misses,
+and its marker flag goes into the data path. The model counts these markers
+per lane in ``grace_markers`` and the good rounds that held each lane's
+event in ``good_rounds``. A marker that fails the misphase check and is not
+in step grace ends lock as before.
+
+The plusarg ``+rules=1v0`` makes the model follow release 1.0, in which such
+a marker fails the misphase check. Only the runs on the RTL of that release
+take it. Any value other than ``1v0`` and ``1v1`` fails the run.
+
+The place that fits no realign offset is five bits wide. Next to a step that
+closes a round of phase p, a marker is there when it starts at bit
+``25 (c - 6) + 5p + b`` of its lane's stream, with b from 1 to 5 and c the
+cycle after the step for p from 0 to 3, or the step cycle itself for p = 4.
+Its event would come in cycle c, W cycles after the step that opens its
+round. A lane that confirms there takes R from the earlier phase, and under
+step grace it stays locked and silent until its marker of phase 4. That
+marker's event comes in the step cycle of a round of phase 4 and moves the
+timer, and the lane is in phase from then on.
+
 SRAM models
 -----------
 
@@ -219,7 +257,11 @@
 All runs use ``AM_SPACING`` = 30005 bits (1,200 words and 5 bits) unless
 noted. Times are wall-clock times of the Verilator build of ``tb/bench.mk``,
 which uses the options of the sign-off build. The eleven runs take 14.3 s
-together.
+together. The times of ``step_sweep`` with its two groups around the place
+and of ``no_fit_place`` were taken on a build of the release 1.1 bench with
+the same optimization, on the RTL of release 1.0, so the twelve runs take
+about 19.5 s. The builds of ``eco/bench2.mk`` compile without optimization,
+and each run there takes five to six times as long.
 
 .. list-table::
    :header-rows: 1
@@ -321,8 +363,38 @@
        which move the timer once, and 15 lanes across it. Each group then
        holds ten rounds with the trigger armed: no loss of lock, no misphase
        check failed, no firing, ``dsk_valid`` up throughout and every
-       snapshot as the sources sent it
-     - 2.3 s
+       snapshot as the sources sent it. Two more groups take their
+       confirming markers around the place that fits no realign offset,
+       three lanes in each cycle from W - 2 to W + 2 cycles after the step
+       that opens their round, the three at W inside the place. In one the
+       place is the step cycle after a round of phase 4, in the other the
+       cycle after a step out of another phase. Their leaders stay until the
+       group locks. Under step grace no lane from W - 2 to W may lose lock
+       and a lane at W + 1 or W + 2 at most once, and each group must hold
+       its ten rounds as the others do. The group after a step out of phase
+       1 fails, see Known misses
+     - 4.4 s
+   * - ``+test=no_fit_place +seed=15``
+     - a lane at the place that fits no realign offset, in two cases. At
+       link-up after a block reset the lane, in one lane partition, confirms
+       in the step cycle of a round of phase 4. After every lane has gone
+       dark without a reset and a new leader has brought the link back, a
+       lane of another partition confirms in the cycle after a step out of
+       phase 0. Nine more lanes confirm at the place, at each of its five
+       bits, on the same marker or a later one, and five lock 2 to 180
+       cycles before the step of the phase-4 marker. The leader goes dark at
+       the first lock and comes back before the step. From the first lock the
+       trigger is armed with every cause and 20 rounds are held; the run
+       counts losses of lock (``LOCK_LOSSES`` and the model), misphase
+       relocks, firings besides the leader's loss and falls of ``dsk_valid``
+       for every lane but the leader, and expects none. It then checks
+       ``dsk_valid`` and three snapshots against the skews sent, and prints
+       ``FIGURE no_fit_losses``, ``no_fit_model_losses``,
+       ``no_fit_misphase``, ``no_fit_fires``, ``no_fit_valid_falls``,
+       ``no_fit_rounds_to_settle`` (rounds from the first lock to the first
+       good round with the lane's event, the larger case) and
+       ``no_fit_grace_markers``
+     - 3.1 s
 
 ``+test=lock_losses +seed=14`` is a run of its own, outside ``design.json``.
 SerDes lane 9 locks and loses lock 256 times while the other lanes are dark,
@@ -738,7 +810,34 @@
 
     build/bench/obj/bench +test=workload +seed=1 +period_ns=0.941
 
+The bench of release 1.1 is built by ``eco/bench2.mk`` from the parity
+change's bench with ``eco/tb2.patch`` applied, into ``build/eco2``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Target
+     - Does
+   * - ``make eco2-tb``
+     - copies the parity change's bench and applies ``eco/tb2.patch`` with
+       no fuzz
+   * - ``make eco2-design``, ``make eco2-design-check``
+     - write and check ``eco/design_eco2.json``, the parity change's
+       description with its paths under ``build/eco2`` and ``no_fit_place``
+       added, 12 runs
+   * - ``make no-fit-place``
+     - ``no_fit_place`` on the RTL of release 1.1, which must pass
+   * - ``make no-fit-place-1v0``
+     - ``no_fit_place`` on the RTL of release 1.0 with ``+rules=1v0``, which
+       passes only when the run fails on lost locks and the design and the
+       model agree
+   * - ``make eco2-bench``
+     - every run of ``eco/design_eco2.json`` on the RTL of release 1.1
+   * - ``make eco2-bench-1v0``
+     - every other run on the RTL of release 1.0 with ``+rules=1v0``
+
 ``+verbose`` prints the model's round closes, moves and lock changes.
+``+max_failures=N`` prints the first N failed checks rather than 20.
 ``+restart_shift=N`` gives the model another delay from a lock to the first
 step, to measure it again after a change of the lane's or the timer's
 pipeline. The same file list runs in the four-state simulator with the top
@@ -752,10 +851,32 @@
   ``lock_losses``, takes too long to be a sign-off run.
 * ``step_sweep`` holds its groups after a step for ten rounds, but a group
   before a step moves the timer at once, so those places are held only
-  until the move. The specification's one place that fits no realign
-  offset, a realigned marker word exactly W cycles after the step that
-  opens its round, is not aimed at. A lane there may lose lock up to four
-  times, which the run would report as a failure.
+  until the move. The same holds for the groups around the place that fits
+  no realign offset. Their lanes at W - 2 and W - 1 move the timer one
+  round after the lock, and their lanes at W + 1 and W + 2 then lose lock
+  once, the limit for a group that straddles a step that the Bowfell-DSK
+  specification states in section Realignment and the round phase. Only
+  the ten held rounds are free of losses for those lanes.
+* ``step_sweep`` fails in its last group, the one around the place after a
+  step out of phase 1, on the RTL of release 1.1 and in the same way on
+  that of release 1.0 with ``+rules=1v0``. The model finds the group good
+  from cycle 120,172 on, after the lanes at W + 1 and W + 2 and the leader
+  have locked again, but ``dsk_valid`` stays low until cycle 135,791. Between
+  the counter reads at cycles 126,404 and 126,701 ``LOCK_LOSSES`` of every
+  lane goes up by one in the design and not in the model, and the lost-lock
+  trigger fires. The data path and the history then differ from the model
+  too. The cause has not been found, and it is not the step grace, since
+  both releases fail alike. The group in the step cycle after a round of
+  phase 4 passes on both.
+* ``no_fit_place`` keeps its lanes at the place until their marker of phase
+  4. Lanes just after the step are left out on purpose, since a group that
+  straddles the step loses them once. No marker in step grace is invalid,
+  so the three-miss rule in step grace is not reached, and no lane takes a
+  new number there.
+* The leader of each ``no_fit_place`` case goes dark on purpose and loses
+  lock once. Its loss fires the armed trigger, which the run re-arms and
+  leaves out of ``FIGURE no_fit_fires``. The firings that do count are
+  those seen at the pins with any other cause or at another time.
 * The phase monitor checks the model's events; the design's stamps are
   seen only through the history snapshots.
 * The mutant checks of the top and the lane partition have not been run
--- a/tb/bowfell_dsk_tb.sv
+++ b/tb/bowfell_dsk_tb.sv
@@ -69,6 +69,7 @@
   int seed;
   int watchdog_us;
   int failures;
+  int failure_limit;
   dsk_ref_model model;
   lane_source source[LANES];
   rng random;
@@ -105,6 +106,7 @@
   value_log valid_log;
   int valid_run;
   longint valid_cycles;
+  longint valid_falls;
   longint checked_words;
   longint phase_checks;
 
@@ -134,7 +136,7 @@
 
   function automatic void fail(string text);
     failures++;
-    if (failures <= MAX_FAILURES)
+    if (failures <= failure_limit)
       $display("BENCH FAIL %s (cycle %0d, %s)", text, cyc, test_name);
   endfunction
 
@@ -179,6 +181,8 @@
     valid_run = out_valid[slot] ? valid_run + 1 : 0;
     if (out_valid[slot])
       valid_cycles++;
+    if (cyc > 1 && !out_valid[slot] && out_valid[(cyc - 1) % OUT_RING])
+      valid_falls++;
     if (out_fire[slot] && outputs_defined) begin
       fires_seen++;
       last_fire_cycle = cyc;
@@ -282,7 +286,7 @@
         end
         else begin
           wrong++;
-          if (!quiet && failures < MAX_FAILURES)
+          if (!quiet && failures < failure_limit)
             say($sformatf("logical lane %0d (SerDes %0d) word %0d: got %h, expected %h", j, lane, n, got, expected));
         end
       end
@@ -872,6 +876,7 @@
 
   `include "dsk_tb_runs.svh"
   `include "dsk_tb_parity.svh"
+  `include "dsk_tb_place.svh"
 
   // ------------------------------------------------------------------
   // start
@@ -879,6 +884,7 @@
   initial begin
     int table_row;
     string table_reason;
+    string rules;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.941;
     if (!$value$plusargs("test=%s", test_name))
@@ -888,6 +894,8 @@
     watchdog_us = (test_name == "lock_losses") ? 1400 : 200;
 
     failures = 0;
+    if (!$value$plusargs("max_failures=%d", failure_limit))
+      failure_limit = MAX_FAILURES;
     cyc = 0;
     mcyc = 0;
     reset_low_edge = -10;
@@ -909,6 +917,7 @@
     block_accesses = 0;
     valid_run = 0;
     valid_cycles = 0;
+    valid_falls = 0;
     checked_words = 0;
     phase_checks = 0;
     latency = -1;
@@ -929,6 +938,14 @@
     model = new();
     model.verbose = $test$plusargs("verbose");
     void'($value$plusargs("restart_shift=%d", model.restart_shift));
+
+    // follow the rules of release 1.0, without step grace, for the RTL of that release
+    if ($value$plusargs("rules=%s", rules)) begin
+      if (rules == "1v0")
+        model.step_grace = 0;
+      else if (rules != "1v1")
+        fail($sformatf("no rules named %s", rules));
+    end
     for (int i = 0; i < LANES; i++)
       source[i] = new(i, seed);
 
@@ -955,6 +972,7 @@
     scan_in = '0;
     model.reset_begin(0);
     say($sformatf("seed %0d, clk period %0.3f ns, %0d search offsets", seed, period_ns, dsk_pkg::SEARCH_OFFSETS));
+    say(model.step_grace ? "model with the step grace of release 1.1" : "model with the rules of release 1.0, without step grace");
     if (dsk_pkg::SEARCH_OFFSETS != 25)
       fail("the model follows the search at 25 offsets only");
 
--- a/tb/dsk_tb_runs.svh
+++ b/tb/dsk_tb_runs.svh
@@ -2027,24 +2027,12 @@
     int numbers[LANES];
     int order[LANES];
     int place[LANES];
-    int sent[LANES];
     int leader;
     int companion;
     int lane;
-    int after_least;
-    int after_most;
-    int before_least;
-    int before_most;
     longint step;
     longint limit;
-    longint start;
-    longint valid_before;
-    longint fires_before;
     longint resume;
-    int misphase_before[LANES];
-    bit [31:0] losses_before[LANES];
-    bit [31:0] losses_after[LANES];
-    bit [15:0] read_skews[LANES];
     restart_block();
     random_numbers(numbers);
     random_numbers(order);
@@ -2089,8 +2077,24 @@
     say($sformatf("lane %0d returns 15 bits ahead of lane %0d, which started %0d cycles from the step", leader, companion, companion_place));
     wait_deskewed(5 * spacing_now / 25);
     wait_close(150);
+    hold_ten_rounds();
+  endtask
 
-    // ten rounds held
+  // Ten rounds with the trigger armed: lock held, no misphase check failed,
+  // no firing, dsk_valid up throughout and every snapshot as the sources sent it
+  task automatic hold_ten_rounds();
+    int sent[LANES];
+    int after_least;
+    int after_most;
+    int before_least;
+    int before_most;
+    longint start;
+    longint valid_before;
+    longint fires_before;
+    int misphase_before[LANES];
+    bit [31:0] losses_before[LANES];
+    bit [31:0] losses_after[LANES];
+    bit [15:0] read_skews[LANES];
     write_trig_ctrl(TRIG_CTRL_DEFAULT);
     arm_trigger();
     read_losses(losses_before);
@@ -2149,6 +2153,12 @@
     // a group around the step
     say("a group across the step");
     step_group(-7, 0);
+
+    // lanes from two cycles before the place that fits no realign offset to two after it, in both forms
+    say("a group around the place in the last cycle of a round of phase 4");
+    place_group(4);
+    say("a group around the place in the first cycle of a round of another phase");
+    place_group(0);
     report_port_timing();
   endtask
 
@@ -2219,6 +2229,7 @@
       "line_errors": run_line_errors();
       "round_phase": run_round_phase();
       "step_sweep": run_step_sweep();
+      "no_fit_place": run_no_fit_place();
       "lock_losses": run_lock_losses();
       default: fail($sformatf("no run named %s", test_name));
     endcase
--- /dev/null
+++ b/tb/dsk_tb_place.svh
@@ -0,0 +1,454 @@
+// Bowfell-DSK bench: the place that fits no realign offset
+
+  localparam int STEP_PLAN = 16;
+  localparam int NO_FIT_ROUNDS = 20;
+  localparam int NO_FIT_SETTLE_MOST = 8;
+  localparam int PLACE_LANES = 9;
+
+  // Lanes before the step stay within the reset skew window of 4,800 bits,
+  // so that the armed trigger has no skew cause
+  localparam int BEFORE_MOST = 180;
+
+  // figures of no_fit_place over both its cases
+  int no_fit_losses;
+  int no_fit_model_losses;
+  int no_fit_misphase;
+  int no_fit_fires;
+  int no_fit_valid_falls;
+  int no_fit_settle;
+  int no_fit_grace;
+
+  // The coming steps of the round phase, from the one that closes the open
+  // round, and the phase of the round that each step closes
+  function automatic void plan_steps(output longint steps[STEP_PLAN], output int closes[STEP_PLAN]);
+    steps[0] = model.next_step;
+    closes[0] = model.phase;
+    for (int j = 1; j < STEP_PLAN; j++) begin
+      closes[j] = (closes[j - 1] + 1) % 5;
+      steps[j] = steps[j - 1] + model.round_cycles(closes[j]);
+    end
+  endfunction
+
+  // First bit of a marker that starts at bit 5 x label of its realigned word
+  // and whose event comes in the given cycle. Values 1 to 25 of bit_in give
+  // that cycle with realign offsets 1 to 24 and then 0.
+  function automatic longint marker_for_event(longint event_cycle, int label, int bit_in);
+    return 25 * (event_cycle - 6) + 5 * label + bit_in;
+  endfunction
+
+  // A marker at the place that fits no realign offset next to a step that
+  // closes a round of phase p, at bit_in 1 to 5 of the place. The place is the
+  // step cycle itself after a round of phase 4 and the cycle after the step
+  // otherwise.
+  function automatic longint place_marker(longint step, int p, int bit_in);
+    return marker_for_event(p == 4 ? step : step + 1, p, bit_in);
+  endfunction
+
+  // The first planned step that closes a round of phase p, or of any phase
+  // but 4 for p < 0, and leaves room for a first marker one spacing before
+  // the place
+  function automatic int place_step(longint steps[STEP_PLAN], int closes[STEP_PLAN], int p);
+    for (int j = 0; j < STEP_PLAN - 6; j++) begin
+      if (p >= 0 ? closes[j] != p : closes[j] == 4)
+        continue;
+      if (place_marker(steps[j], closes[j], 1) - spacing_now > 25 * (cyc + 60))
+        return j;
+    end
+    return -1;
+  endfunction
+
+  // Whether the firing seen last is the leader's loss of lock and no other lane's
+  function automatic bit leader_firing(int leader, longint since);
+    longint loss;
+    loss = model.loss_time[leader];
+    if (last_fire_cause != 3'b001 || loss < since || last_fire_cycle < loss || last_fire_cycle > loss + 60)
+      return 0;
+    for (int i = 0; i < LANES; i++)
+      if (i != leader && model.loss_time[i] >= since && model.loss_time[i] <= last_fire_cycle
+          && model.loss_time[i] + 80 >= last_fire_cycle)
+        return 0;
+    return 1;
+  endfunction
+
+  // Start the leader and wait until it has started the round timer
+  task automatic lead(int leader, int number, output bit started);
+    longint limit;
+    source[leader].start(place_ahead(200, random.below(25)), spacing_now, number);
+    limit = cyc + 3 * spacing_now / 25;
+    while (!model.timer_on && cyc < limit)
+      @(posedge clk);
+    started = model.timer_on && model.state[leader] == LOCKED;
+    if (!started)
+      fail($sformatf("leader lane %0d did not lock and start the timer", leader));
+  endtask
+
+  // ------------------------------------------------------------------
+  // 12: a lane at the place that fits no realign offset, held 20 rounds
+
+  // One case of no_fit_place. The leader locks and starts the timer. The
+  // target lane confirms at the place, in the step cycle of a round of phase 4
+  // for form 4 and in the cycle after the step out of phase 0 for form 0. Nine
+  // more lanes confirm at the place, at its bits 1 to 5, on the target's marker
+  // or a later one before its phase-4 marker. The last five lock on the marker
+  // before that one, 2 to 180 cycles before the step, so that their first events
+  // join the round of the target's phase-4 marker. The leader goes dark when
+  // the target locks and comes back before the step once it has lost lock.
+  task automatic no_fit_case(int form, int target, int leader, int numbers[LANES]);
+    longint steps[STEP_PLAN];
+    int closes[STEP_PLAN];
+    int order[LANES];
+    int confirm_index[LANES];
+    int bit_of[LANES];
+    int sent[LANES];
+    int misphase_before[LANES];
+    longint model_losses_before[LANES];
+    bit [31:0] losses_before[LANES];
+    bit [31:0] losses_after[LANES];
+    bit [15:0] read_skews[LANES];
+    int j;
+    int settle_index;
+    int gap;
+    int lane;
+    int placed;
+    int first_bit;
+    int settle;
+    int rounds_before;
+    int grace_before;
+    int good_before;
+    int leader_losses;
+    int fires;
+    int losses;
+    int model_losses;
+    int misphase;
+    int falls;
+    int grace;
+    int index;
+    string lost;
+    bit started;
+    bit returned;
+    bit leader_fired;
+    longint first_lock;
+    longint limit;
+    longint fires_known;
+    longint falls_before;
+    longint train;
+    longint position;
+
+    // the leader starts the timer and stays until the target locks
+    lead(leader, numbers[leader], started);
+    if (!started)
+      return;
+    plan_steps(steps, closes);
+    j = place_step(steps, closes, form);
+    if (j < 0) begin
+      fail($sformatf("no step out of phase %0d within %0d steps", form, STEP_PLAN));
+      return;
+    end
+    settle_index = (form == 4) ? 5 : 4;
+    train = place_marker(steps[j], form, 1);
+    say($sformatf("lane %0d leads; the place is at cycle %0d after the step at %0d out of phase %0d, the phase-4 marker at the step at %0d",
+                  leader, form == 4 ? steps[j] : steps[j] + 1, steps[j], form, steps[j + settle_index]));
+
+    // the target and nine lanes at the place, five before the step of the phase-4 marker
+    random_numbers(order);
+    first_bit = random.below(5);
+    placed = 0;
+    for (int k = -1; k < LANES; k++) begin
+      lane = (k < 0) ? target : order[k];
+      if (lane == leader || (k >= 0 && lane == target))
+        continue;
+      if (placed <= PLACE_LANES) begin
+        bit_of[lane] = 1 + (placed < 5 ? (placed + first_bit) % 5 : random.below(5));
+        confirm_index[lane] = (placed < 4) ? 0 : random.below(settle_index);
+        position = train + bit_of[lane] - 1 + longint'(confirm_index[lane]) * spacing_now;
+        say($sformatf("lane %0d at bit %0d of the place, confirming on marker %0d", lane, bit_of[lane], confirm_index[lane]));
+      end
+      else begin
+        gap = random.range(2, BEFORE_MOST);
+        confirm_index[lane] = settle_index - 1;
+        position = marker_for_event(steps[j + settle_index] - gap, 4, random.range(1, 25)) - spacing_now;
+        say($sformatf("lane %0d %0d cycles before the step of the phase-4 marker", lane, gap));
+      end
+      source[lane].start(position - spacing_now, spacing_now, numbers[lane]);
+      placed++;
+    end
+
+    // the first lock at the place
+    limit = steps[j] + 200;
+    while (model.state[target] != LOCKED && cyc < limit)
+      @(posedge clk);
+    if (model.state[target] != LOCKED) begin
+      fail($sformatf("lane %0d did not lock at the place", target));
+      return;
+    end
+    first_lock = cyc;
+    rounds_before = model.rounds_closed;
+    source[leader].active = 0;
+    leader_losses = int'(model.losses[leader]);
+    grace_before = model.grace_markers[target];
+    good_before = model.good_rounds[target];
+    falls_before = valid_falls;
+    foreach (misphase_before[i]) begin
+      misphase_before[i] = model.misphase_losses[i];
+      model_losses_before[i] = model.losses[i];
+    end
+    say($sformatf("lane %0d locks at the place with realign offset %0d; the leader goes dark", target, model.offset[target]));
+
+    // arm the trigger with every cause and take the counts
+    write_trig_ctrl(TRIG_CTRL_DEFAULT);
+    arm_trigger();
+    fires_known = fires_seen;
+    read_losses(losses_before);
+
+    // hold the rounds, bring the leader back and re-arm after each firing
+    returned = 0;
+    leader_fired = 0;
+    fires = 0;
+    settle = -1;
+    limit = first_lock + longint'(NO_FIT_ROUNDS + 4) * spacing_now / 25;
+    while (model.rounds_closed - rounds_before < NO_FIT_ROUNDS && cyc < limit) begin
+      idle(200);
+      if (!returned && model.losses[leader] > leader_losses) begin
+        gap = random.range(20, BEFORE_MOST);
+        index = settle_index - 2;
+        while (train + longint'(index) * spacing_now - 25 * gap < 25 * (cyc + 40))
+          index++;
+        source[leader].start(train + longint'(index) * spacing_now - 25 * gap - random.below(25), spacing_now, numbers[leader]);
+        say($sformatf("lane %0d has lost lock and comes back %0d cycles before the place", leader, gap));
+        returned = 1;
+      end
+      if (fires_seen != fires_known) begin
+        fires_known = fires_seen;
+        if (!leader_fired && leader_firing(leader, first_lock)) begin
+          leader_fired = 1;
+          say("the firing is the leader's loss of lock; armed again");
+        end
+        else begin
+          fires++;
+          say($sformatf("firing %0d with causes %b; armed again", fires, last_fire_cause));
+        end
+        arm_trigger();
+      end
+      if (settle < 0 && model.good_rounds[target] > good_before) begin
+        settle = model.rounds_closed - rounds_before;
+        say($sformatf("lane %0d has an event in a good round, %0d rounds after its lock", target, settle));
+      end
+    end
+    if (model.rounds_closed - rounds_before < NO_FIT_ROUNDS)
+      fail($sformatf("only %0d rounds closed after the lock at the place", model.rounds_closed - rounds_before));
+
+    // dsk_valid up and three snapshots as sent
+    if (!(model.deskewed && valid_run > 40))
+      fail($sformatf("not deskewed after %0d rounds (model %0d, dsk_valid run %0d)", NO_FIT_ROUNDS, model.deskewed, valid_run));
+    for (int r = 0; r < 3; r++) begin
+      wait_close(150);
+      check_history_entry(last_entry(), read_skews);
+      sent_skews(sent);
+      for (int i = 0; i < LANES; i++)
+        if (read_skews[i] != 16'(sent[i]))
+          fail($sformatf("round %0d after the hold: lane %0d skew reads %0d bits, %0d were sent", r, i, read_skews[i], sent[i]));
+    end
+    read_losses(losses_after);
+
+    // counts from the first lock, the leader left out
+    losses = 0;
+    model_losses = 0;
+    misphase = 0;
+    lost = "";
+    for (int i = 0; i < LANES; i++) begin
+      if (i == leader)
+        continue;
+      losses += int'(losses_after[i] - losses_before[i]);
+      model_losses += int'(model.losses[i] - model_losses_before[i]);
+      misphase += model.misphase_losses[i] - misphase_before[i];
+      if (losses_after[i] != losses_before[i])
+        lost = {lost, $sformatf(" %0d", i)};
+    end
+    if (losses != 0)
+      fail($sformatf("%0d losses of lock on lanes%s from the first lock at the place, read from LOCK_LOSSES", losses, lost));
+    falls = int'(valid_falls - falls_before);
+    grace = model.grace_markers[target] - grace_before;
+    if (settle < 0)
+      settle = model.rounds_closed - rounds_before + 1;
+    say($sformatf("form %0d: %0d losses of lock (the model %0d), %0d on the misphase check, %0d firings, %0d falls of dsk_valid, settled in %0d rounds, %0d markers in step grace",
+                  form, losses, model_losses, misphase, fires, falls, settle, grace));
+    if (misphase != 0)
+      fail($sformatf("%0d misphase relocks in the model from the first lock at the place", misphase));
+    if (fires != 0)
+      fail($sformatf("%0d firings from the first lock at the place besides the leader's loss", fires));
+    if (falls != 0)
+      fail($sformatf("dsk_valid fell %0d times from the first lock at the place", falls));
+    if (settle > NO_FIT_SETTLE_MOST)
+      fail($sformatf("lane %0d had no event in a good round until %0d rounds after its lock", target, settle));
+    if (model.step_grace && grace != settle_index - 1)
+      fail($sformatf("lane %0d had %0d markers in step grace, %0d expected", target, grace, settle_index - 1));
+    no_fit_losses += losses;
+    no_fit_model_losses += model_losses;
+    no_fit_misphase += misphase;
+    no_fit_fires += fires;
+    no_fit_valid_falls += falls;
+    no_fit_settle = (settle > no_fit_settle) ? settle : no_fit_settle;
+    no_fit_grace += grace;
+  endtask
+
+  task automatic run_no_fit_place();
+    int numbers[LANES];
+    int order[LANES];
+    int first_partition;
+    int second_partition;
+    int target;
+    int leader;
+    int next_leader;
+    longint limit;
+    no_fit_losses = 0;
+    no_fit_model_losses = 0;
+    no_fit_misphase = 0;
+    no_fit_fires = 0;
+    no_fit_valid_falls = 0;
+    no_fit_settle = 0;
+    no_fit_grace = 0;
+    start_block();
+    random_numbers(numbers);
+
+    // link-up after the block reset, the target in one lane partition
+    first_partition = random.below(4);
+    target = 4 * first_partition + random.below(4);
+    random_numbers(order);
+    leader = (order[0] == target) ? order[1] : order[0];
+    say($sformatf("link-up: lane %0d of lane partition %0d at the place, in the step cycle of a round of phase 4", target, first_partition));
+    no_fit_case(4, target, leader, numbers);
+
+    // every lane goes dark without a reset
+    say("every lane goes dark, without a block reset");
+    stop_lanes();
+    limit = cyc + 5 * spacing_now / 25;
+    while (model.locked_lanes > 0 && cyc < limit)
+      idle(200);
+    if (model.locked_lanes > 0)
+      fail($sformatf("%0d lanes still locked after every lane went dark", model.locked_lanes));
+    say($sformatf("every lane has lost lock; the round phase holds %0d", model.phase));
+
+    // relock with a new leader, the target in another lane partition
+    second_partition = (first_partition + 1 + random.below(3)) % 4;
+    target = 4 * second_partition + random.below(4);
+    random_numbers(order);
+    next_leader = 0;
+    while (order[next_leader] == target || order[next_leader] == leader)
+      next_leader++;
+    say($sformatf("relock: lane %0d of lane partition %0d at the place, in the cycle after a step out of phase 0", target, second_partition));
+    no_fit_case(0, target, order[next_leader], numbers);
+
+    $display("FIGURE no_fit_losses %0d", no_fit_losses);
+    $display("FIGURE no_fit_model_losses %0d", no_fit_model_losses);
+    $display("FIGURE no_fit_misphase %0d", no_fit_misphase);
+    $display("FIGURE no_fit_fires %0d", no_fit_fires);
+    $display("FIGURE no_fit_valid_falls %0d", no_fit_valid_falls);
+    $display("FIGURE no_fit_rounds_to_settle %0d", no_fit_settle);
+    $display("FIGURE no_fit_grace_markers %0d", no_fit_grace);
+    report_port_timing();
+  endtask
+
+  // ------------------------------------------------------------------
+  // 11b: the step sweep around the place that fits no realign offset
+
+  // A leader locks and starts the timer. Fifteen lanes confirm around the
+  // place next to a step that closes a round of phase 4 (form 4) or of another
+  // phase (form 0), three in each cycle from two before the place to two after
+  // it, the three at the place at its bits 1 to 5. The leader goes dark when
+  // the first of them locks and returns 15 bits ahead of a lane two cycles
+  // before the place. The group must then hold ten rounds as step_group does.
+  // Under step grace the lanes up to the place never lose lock. The lanes
+  // after it lose lock once, since the lanes before the step move the timer.
+  task automatic place_group(int form);
+    longint steps[STEP_PLAN];
+    int closes[STEP_PLAN];
+    int numbers[LANES];
+    int order[LANES];
+    int cycle_of[LANES];
+    bit [31:0] losses[LANES];
+    int j;
+    int p;
+    int lane;
+    int companion;
+    int locked;
+    bit started;
+    longint place;
+    longint position;
+    longint limit;
+    longint resume;
+    restart_block();
+    random_numbers(numbers);
+    random_numbers(order);
+    lead(order[0], numbers[order[0]], started);
+    if (!started)
+      return;
+    plan_steps(steps, closes);
+    j = place_step(steps, closes, form == 4 ? 4 : -1);
+    if (j < 0) begin
+      fail("no step for the group within the plan");
+      return;
+    end
+    p = closes[j];
+    place = (p == 4) ? steps[j] : steps[j] + 1;
+
+    // three lanes in each cycle, labelled with the phase of the round each event joins
+    companion = order[1];
+    for (int k = 1; k < LANES; k++) begin
+      lane = order[k];
+      cycle_of[lane] = (k - 1) / 3 - 2;
+      if (cycle_of[lane] == 0)
+        position = place_marker(steps[j], p, random.range(1, 5));
+      else if (cycle_of[lane] < 0)
+        position = marker_for_event(place + cycle_of[lane], p, random.range(1, 25));
+      else
+        position = marker_for_event(place + cycle_of[lane], (p + 1) % 5, random.range(1, 25));
+      source[lane].start(position - spacing_now, spacing_now, numbers[lane]);
+    end
+    say($sformatf("lane %0d leads; 15 lanes confirm from two cycles before to two after the place at cycle %0d, by the step at %0d out of phase %0d",
+                  order[0], place, steps[j], p));
+
+    // the leader goes dark at the group's first lock
+    limit = steps[j] + 200;
+    locked = 0;
+    while (locked == 0 && cyc < limit) begin
+      @(posedge clk);
+      foreach (order[k])
+        if (k > 0 && model.state[order[k]] == LOCKED)
+          locked++;
+    end
+    source[order[0]].active = 0;
+    if (locked == 0) begin
+      fail("no lane of the group locked");
+      return;
+    end
+
+    // the leader returns once it has lost lock
+    limit = cyc + 6 * spacing_now / 25;
+    while (model.losses[order[0]] == 0 && cyc < limit)
+      idle(100);
+    if (model.losses[order[0]] == 0) begin
+      fail("the leader never lost lock in the model");
+      return;
+    end
+    resume = source[companion].next_marker;
+    if (resume / 25 < cyc + 20)
+      resume += spacing_now;
+    source[order[0]].start(resume - 15, spacing_now, numbers[order[0]]);
+    wait_deskewed(6 * spacing_now / 25);
+    wait_close(150);
+
+    // losses since the reset, by cycle from the place
+    read_losses(losses);
+    for (int k = 1; k < LANES; k++) begin
+      lane = order[k];
+      if (model.step_grace && cycle_of[lane] <= 0 && losses[lane] != 0)
+        fail($sformatf("lane %0d, %0d cycles from the place, lost lock %0d times", lane, cycle_of[lane], losses[lane]));
+      if (model.step_grace && cycle_of[lane] > 0 && losses[lane] > 1)
+        fail($sformatf("lane %0d, %0d cycles after the place, lost lock %0d times", lane, cycle_of[lane], losses[lane]));
+    end
+    say($sformatf("losses of lock from two cycles before the place to two after: %0d %0d %0d, %0d %0d %0d, %0d %0d %0d, %0d %0d %0d, %0d %0d %0d",
+                  losses[order[1]], losses[order[2]], losses[order[3]], losses[order[4]], losses[order[5]], losses[order[6]],
+                  losses[order[7]], losses[order[8]], losses[order[9]], losses[order[10]], losses[order[11]], losses[order[12]],
+                  losses[order[13]], losses[order[14]], losses[order[15]]));
+    hold_ten_rounds();
+  endtask
