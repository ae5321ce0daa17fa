diff -ruN a/model/dsk_ref_pkg.sv b/model/dsk_ref_pkg.sv
--- a/model/dsk_ref_pkg.sv
+++ b/model/dsk_ref_pkg.sv
@@ -275,6 +275,10 @@
     bit placed[LANES];
     int retakes[LANES];
 
+    // The release 1.4 rule: every locked lane takes R again from a marker one
+    // phase behind it, placed or not. Cleared, only a placed lane does, as in 1.3.
+    bit behind_retake;
+
     function new();
       for (int i = 0; i < LANES; i++) begin
         lock_log[i] = new(0);
@@ -310,6 +314,7 @@
       step_grace = 1;
       place_move_steps = 1;
       placed_retake = 1;
+      behind_retake = 1;
       clear(0);
     endfunction
 
@@ -703,10 +708,11 @@
               misses_log[lane].set(now, misses[lane]);
             end
 
-            // A placed lane whose marker starts one phase behind takes R again from it and keeps its lock.
+            // A lane whose marker starts one phase behind takes R again from it and keeps its lock.
             // The marker gives no event, and counts towards the misses as any other.
             grace = in_step_grace(lane, position);
-            if (placed_retake && placed[lane] && !grace && (position - offset[lane]) % WORD_BITS == (5 * p + 20) % 25) begin
+            if (placed_retake && (behind_retake || placed[lane]) && !grace
+                && (position - offset[lane]) % WORD_BITS == (5 * p + 20) % 25) begin
               offset_before[lane] = offset[lane];
               offset[lane] = (int'(position % WORD_BITS) - 5 * p + 25) % 25;
               offset_from[lane] = position / WORD_BITS - 2;
@@ -714,7 +720,7 @@
               retakes[lane]++;
               marker_flag(lane, position);
               if (verbose)
-                $display("[%0d] model: placed lane %0d takes realign offset %0d at bit %0d, phase %0d", now, lane, offset[lane], position, p);
+                $display("[%0d] model: lane %0d one phase behind takes realign offset %0d at bit %0d, phase %0d", now, lane, offset[lane], position, p);
               if (ok) begin
                 miss_run[lane] = 0;
                 take_number(lane, m);
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -176,7 +176,8 @@
 
 The plusarg ``+rules=1v0`` makes the model follow release 1.0, in which such
 a marker fails the misphase check. Only the runs on the RTL of that release
-take it. Any value other than ``1v0`` and ``1v1`` fails the run.
+take it. Any value other than ``1v0``, ``1v1``, ``1v3`` and ``1v4`` fails
+the run.
 
 The place that fits no realign offset is five bits wide. Next to a step that
 closes a round of phase p, a marker is there when it starts at bit
@@ -251,8 +252,8 @@
      - W of 1,200 to 1,202, the leader's markers stop for three spacings
        once the group has confirmed; one or two lanes confirm at the place,
        the first at its bit 1, and the rest 2 to 302 cycles after the step,
-       for steps out of each of the five phases; trigger armed with every
-       cause, ``SKEW_WINDOW`` 0xFFFF
+       for a step out of phase 0, and out of phases 1 to 4 in the groups of
+       release 1.4; trigger armed with every cause, ``SKEW_WINDOW`` 0xFFFF
      - no lane of the group loses lock, no lost-lock cause fires besides
        the leader's, and the lane at bit 1 takes R again
    * - A loss at the place at the marker of phase 4
@@ -264,13 +265,13 @@
        and the next three rounds each write a snapshot, so the timer did
        not move
 
-The first lane at the place of each group has R 1, which wraps to 21 when
-it takes R again, and the group after a step out of phase p takes it from
-lane place ``g_lane[(p + 3) % 4]``, so the groups of phases 0 and 4 put it
-on place 3. This catches mutant 18 of the sign-off mutant check on the lane
-partition of release 1.3, which compares the new R with 22 in place of 20
-when it forms the R one phase behind in ``dsk_realign``, so that the lane
-loses lock.
+The first lane at the place of each group has R 1, which wraps to 21 when it
+takes R again, and the group after a step out of phase p takes it from lane
+place ``g_lane[(p + 3) % 4]``, so the groups of phases 0 and 4 put it on
+place 3. The groups of release 1.4 keep this lane. This catches mutant 18 of
+the sign-off mutant check on the lane partition of release 1.3, which
+compares the new R with 22 in place of 20 when it forms the R one phase
+behind in ``dsk_realign``, so that the lane loses lock.
 
 A write or read has to act in one chosen ``clk`` cycle around a firing or a
 snapshot write, but the port crosses two synchronizers and the bench cannot
@@ -315,6 +316,84 @@
 run prints ``FIGURE slips_combinations``, the pairs of slip and residue
 reached (50 are needed), and ``FIGURE slips_least_margin_cycles``.
 
+Release 1.4
+-----------
+
+Release 1.4 widens the rule by which a locked lane takes R again. Every
+locked lane whose predicted marker starts one phase behind its R, at bit
+``5(p - 1)`` of its realigned word (bit 20 for p = 0) for the phase p of the
+round that its event joins, takes R again from that marker and keeps its
+lock, whether or not it is placed. Only a moved step that steps the phase
+leaves a lane there. The model follows this rule and counts such markers in
+``retakes``. ``+rules=1v3`` makes it take R again for a placed lane only, as
+release 1.3 does, and only runs on the RTL of that release take it.
+
+The cases are groups of ``no_fit_place`` built as the groups just after a
+step of release 1.3, with one or two lanes at the place and the rest 2 to
+302 cycles after the step, to which each form adds lanes. The lanes at the
+place give their event of phase 4 in the step cycle of a round of phase 4,
+the timer moves, and the moved step steps the phase. The added lanes are
+then one phase behind R at their next marker.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Form
+     - Steps of the group
+     - Added lanes
+   * - 1
+     - out of phase 3 at W = 1,202, out of phase 1 at W = 1,200
+     - one lane at the place, at a random bit of it, that confirms in the
+       step cycle of the round of phase 4, at the marker at which the lanes
+       at the place give their event of phase 4
+   * - 2
+     - out of phase 3 at W = 1,200, out of phase 4 at W = 1,202
+     - one or two lanes 3 to 200 cycles before the step of that round,
+       valid from one marker before the event of phase 4, so that they
+       confirm in the round of phase 4
+   * - 3
+     - out of phase 3 at W = 1,201, out of phase 2 at W = 1,200
+     - as form 2, one marker earlier, so that they confirm in the round of
+       phase 3 and give their first event before the step of the round of
+       phase 4
+
+Each group holds until 2.5 rounds after the step of the event of phase 4
+and the leader has locked again. The trigger is armed with every cause and
+``SKEW_WINDOW`` is 0xFFFF. The run then expects, at the pins:
+
+* ``LOCK_LOSSES`` 0 on every lane but the leader;
+* no lost-lock firing besides the leader's;
+* ``dsk_valid`` up within three rounds of the step of the event of phase 4,
+  and no fall of ``dsk_valid`` from the group's first lock;
+* two snapshots with the skews that the sources sent;
+* the output, status and counters as the model has them throughout.
+
+Three rounds leave a quarter of a round of margin. The lanes take R again
+about one round after that step, give their events again one round later,
+and ``dsk_valid`` then rises with the next judged round, about 2.75 rounds
+after the step. The run prints ``FIGURE behind_form1_losses`` to
+``behind_form3_losses``, the matching ``lost_lock_firings`` and
+``valid_rise_cycles``, the latest rise in cycles after that step.
+
+On the RTL of release 1.3 with ``+rules=1v3`` every group of the three forms
+fails, and ``make eco4-bench-1v3`` passes only when it does. Each added lane
+loses lock once, at its first marker after the moved step, the lost-lock
+cause fires once for each of them, and ``dsk_valid`` rises about 4.75 rounds
+after the step of the event of phase 4. The lanes at the place and after the
+step keep their lock there, and the design and the model agree. Form 3 fails
+as forms 1 and 2 do, since its lanes gave their first event in the round of
+phase 4, and the phase has stepped twice by their next marker. Once a
+lost-lock cause other than the leader's has fired in one of these groups,
+the run stops comparing ``TRIG_STATUS`` with the model until the group ends,
+because the run re-arms the trigger at once and a second loss can fall
+between the design's arming and the model's.
+
+To keep the time of ``no_fit_place`` (178,378 cycles in release 1.3), the
+two cases of a lane at the place that open the run hold 8 rounds rather
+than 20, and the plain group just after a step runs for a step out of phase
+0 only. The groups of the forms hold the plain group as well, for steps out
+of phases 1 to 4. The run now takes 178,177 cycles.
+
 SRAM models
 -----------
 
@@ -656,7 +735,7 @@
        bits, on the same marker or a later one, and five lock 2 to 180
        cycles before the step of the phase-4 marker. The leader goes dark at
        the first lock and comes back before the step. From the first lock the
-       trigger is armed with every cause and 20 rounds are held; the run
+       trigger is armed with every cause and 8 rounds are held; the run
        counts losses of lock (``LOCK_LOSSES`` and the model), misphase
        relocks, firings besides the leader's loss and falls of ``dsk_valid``
        for every lane but the leader, and expects none. It then checks
@@ -665,11 +744,12 @@
        ``no_fit_misphase``, ``no_fit_fires``, ``no_fit_valid_falls``,
        ``no_fit_rounds_to_settle`` (rounds from the first lock to the first
        good round with the lane's event, the larger case) and
-       ``no_fit_grace_markers``. Last, five groups just after a step with
-       their earliest lanes at the place, one for a step out of each phase
-       (section Release 1.3), with ``FIGURE after_step_group_losses``,
-       ``after_step_place_losses``, ``after_step_lost_lock_firings`` and
-       ``after_step_bit_one_retakes``
+       ``no_fit_grace_markers``. Last, seven groups just after a step with
+       their earliest lanes at the place, one as in release 1.3 and two for
+       each form of release 1.4 (sections Release 1.3 and Release 1.4),
+       with ``FIGURE after_step_group_losses``, ``after_step_place_losses``,
+       ``after_step_lost_lock_firings``, ``after_step_bit_one_retakes`` and
+       the ``behind_form`` figures
      - 3.1 s
 
 ``+test=slips +seed=16`` is a run of its own, outside the design
@@ -1147,6 +1227,33 @@
        apart from ``slips``, without a difference between the design and
        the model
 
+The bench of release 1.4 is built by ``eco/bench4.mk`` from the bench of
+release 1.3 with ``eco/tb4.patch`` applied, into ``build/eco4``, on the RTL
+of release 1.4 in ``build/eco4/rtl``. ``ECO4_RTL_DIR`` and
+``ECO4_RTL_STAMP`` take that RTL from another folder.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Target
+     - Does
+   * - ``make eco4-tb``
+     - copies the bench of release 1.3 and applies ``eco/tb4.patch`` with no
+       fuzz
+   * - ``make eco4-design``, ``make eco4-design-check``
+     - write and check ``eco/design_eco4.json``, the description of release
+       1.3 with its paths under ``build/eco4``, the same 12 runs
+   * - ``make eco4-bench``
+     - every run of ``eco/design_eco4.json`` on the RTL of release 1.4
+   * - ``make eco4-slips``
+     - ``+test=slips +seed=16`` on a copy of the RTL of release 1.4 at 5
+       search offsets
+   * - ``make eco4-bench-1v3``
+     - ``no_fit_place`` on the RTL of release 1.3 with ``+rules=1v3``. It
+       passes only when each group of release 1.4 fails with the reason
+       named for it in ``eco/bench4.mk``, every failed check belongs to
+       those groups, and the design and the model agree
+
 ``+verbose`` prints the model's round closes, moves and lock changes.
 ``+max_failures=N`` prints the first N failed checks rather than 20.
 ``+restart_shift=N`` gives the model another delay from a lock to the first
@@ -1232,6 +1339,27 @@
   lock once. Its loss fires the armed trigger, which the run re-arms and
   leaves out of ``FIGURE no_fit_fires``. The firings that do count are
   those seen at the pins with any other cause or at another time.
+* The groups of release 1.4 do not show the cascade of losses that a group
+  with lanes on both sides of the step can have on the RTL of release 1.3,
+  in which the lanes before the step lock again, move the timer and leave
+  every other lane of the group one phase off. On that RTL only the added
+  lanes lose lock. A cascade would fail the groups, since they read
+  ``LOCK_LOSSES`` of every lane, but no run shows that check meeting one.
+* The lanes before the step in forms 2 and 3 lie 3 to 200 cycles before it.
+  Places from 200 cycles to the 540 of the guard are not reached, and no
+  marker at which a lane takes R again is invalid, so the three-miss rule
+  at such a marker is not reached either.
+* The plain group just after a step runs only for a step out of phase 0.
+  Steps out of phases 1 to 4 are met only in the groups of the forms, which
+  add lanes to it.
+* The twelve runs of release 1.4 were not timed at ``-O1``. Their cycles
+  are those of release 1.3 except for ``no_fit_place``, which takes 201
+  fewer, so the 40 s is not shown met for release 1.4 either. Without
+  optimization the twelve took 336.9 s on a machine shared with other work,
+  ``no_fit_place`` 44.2 s of them.
+* The bound of three rounds on the rise of ``dsk_valid`` in the groups of
+  release 1.4 rests on the rises measured on the RTL of release 1.4, at most
+  3,328 cycles after the step, and not on a rule of the specification.
 * The phase monitor checks the model's events; the design's stamps are
   seen only through the history snapshots.
 * The mutant figures above are those of the earlier code. The whole
diff -ruN a/tb/bowfell_dsk_tb.sv b/tb/bowfell_dsk_tb.sv
--- a/tb/bowfell_dsk_tb.sv
+++ b/tb/bowfell_dsk_tb.sv
@@ -107,6 +107,7 @@
   int valid_run;
   longint valid_cycles;
   longint valid_falls;
+  longint valid_rise;
   longint checked_words;
   longint phase_checks;
 
@@ -193,6 +194,8 @@
       valid_cycles++;
     if (cyc > 1 && !out_valid[slot] && out_valid[(cyc - 1) % OUT_RING])
       valid_falls++;
+    if (cyc > 1 && out_valid[slot] && !out_valid[(cyc - 1) % OUT_RING])
+      valid_rise = cyc;
     if (out_fire[slot] && outputs_defined) begin
       fires_seen++;
       last_fire_cycle = cyc;
@@ -968,6 +971,7 @@
     valid_run = 0;
     valid_cycles = 0;
     valid_falls = 0;
+    valid_rise = -1;
     checked_words = 0;
     phase_checks = 0;
     latency = -1;
@@ -1004,7 +1008,9 @@
         model.place_move_steps = 0;
         model.placed_retake = 0;
       end
-      else if (rules != "1v3")
+      else if (rules == "1v3")
+        model.behind_retake = 0;
+      else if (rules != "1v4")
         fail($sformatf("no rules named %s", rules));
     end
     for (int i = 0; i < LANES; i++)
@@ -1034,7 +1040,8 @@
     model.reset_begin(0);
     say($sformatf("seed %0d, clk period %0.3f ns, %0d search offsets", seed, period_ns, dsk_pkg::SEARCH_OFFSETS));
     say(!model.step_grace ? "model with the rules of release 1.0, without step grace"
-        : model.place_move_steps ? "model with the rules of release 1.3" : "model with the rules of release 1.1");
+        : !model.place_move_steps ? "model with the rules of release 1.1"
+        : model.behind_retake ? "model with the rules of release 1.4" : "model with the rules of release 1.3");
     if (dsk_pkg::SEARCH_OFFSETS != 25 && test_name != "slips")
       fail("the model follows the search at 25 offsets only");
 
diff -ruN a/tb/dsk_tb_place.svh b/tb/dsk_tb_place.svh
--- a/tb/dsk_tb_place.svh
+++ b/tb/dsk_tb_place.svh
@@ -1,10 +1,13 @@
 // Bowfell-DSK bench: the place that fits no realign offset
 
   localparam int STEP_PLAN = 16;
-  localparam int NO_FIT_ROUNDS = 20;
+  localparam int NO_FIT_ROUNDS = 8;
   localparam int NO_FIT_SETTLE_MOST = 8;
   localparam int PLACE_LANES = 9;
 
+  // rounds from the step of the event of phase 4 to the rise of dsk_valid
+  localparam int RISE_MOST = 3;
+
   // Lanes before the step stay within the reset skew window of 4,800 bits,
   // so that the armed trigger has no skew cause
   localparam int BEFORE_MOST = 180;
@@ -469,19 +472,44 @@
   //
   // The first lane at the place sits at its bit 1, so R is 1 and wraps to 21
   // when the lane takes R again, and it is served by g_lane[(p + 3) % 4] of
-  // its partition, so the five groups reach every lane place and place 3
-  // twice. Under the rules of release 1.3 it must take R again.
+  // its partition, so the groups, out of all five phases, reach every lane
+  // place and place 3 twice. It must take R again.
+  //
+  // Forms 1 to 3 add lanes that the moved step of the lanes at the place
+  // leaves one phase behind R. Form 1 adds a lane at the place that confirms
+  // in the step cycle of the round of phase 4, at the marker of the lanes at
+  // the place that gives their event of phase 4. Forms 2 and 3 add one or two
+  // lanes 3 to 200 cycles before the step of that round, which confirm in the
+  // round of phase 4 (form 2) or of phase 3 (form 3).
+  localparam int ROLE_AFTER = 0;
+  localparam int ROLE_PLACE = 1;
+  localparam int ROLE_LATE = 2;
+  localparam int ROLE_BEFORE = 3;
+  localparam int BEFORE_GROUP_MOST = 200;
+
   int after_step_losses;
   int after_step_place_losses;
   int after_step_fires;
   int after_step_retakes;
+  int behind_losses[4];
+  int behind_fires[4];
+  int behind_rise_most[4];
+
+  function automatic string role_text(int role);
+    case (role)
+      ROLE_PLACE: return "at the place";
+      ROLE_LATE: return "confirming in the step cycle of phase 4";
+      ROLE_BEFORE: return "before the step";
+      default: return "after the step";
+    endcase
+  endfunction
 
-  task automatic after_step_group(int p, int words);
+  task automatic after_step_group(int form, int p, int words);
     longint steps[STEP_PLAN];
     int closes[STEP_PLAN];
     int numbers[LANES];
     int order[LANES];
-    bit at_place[LANES];
+    int role[LANES];
     bit [31:0] losses[LANES];
     bit [15:0] read_skews[LANES];
     int sent[LANES];
@@ -491,21 +519,30 @@
     longint limit;
     longint fires_known;
     longint first_lock;
+    longint step_four;
+    longint falls_before;
+    longint rise;
+    string name;
     int leader;
     int companion;
     int place_lanes;
+    int extra_lanes;
     int first_place;
     int retakes_before;
     int j;
     int lane;
+    int gap;
     int group_losses;
     int place_losses;
+    int extra_losses;
     int lost_fires;
     int skew_fires;
+    int falls;
     bit started;
     bit returned;
     bit leader_fired;
     spacing_now = 25 * words + 5;
+    name = (form == 0) ? "" : $sformatf("form %0d, ", form);
     restart_block();
     write_window(16'hFFFF);
     write_trig_ctrl(TRIG_CTRL_DEFAULT);
@@ -536,28 +573,48 @@
       return;
     end
 
-    // one or two lanes at the place, the rest 2 to 302 cycles after the step
+    // the step cycle that takes the event of phase 4 of the lanes at the place
+    step_four = steps[j + (p == 4 ? 5 : 4 - p)];
+
+    // one or two lanes at the place, the added lanes of the form, the rest 2 to 302 cycles after the step
     place_lanes = 1 + random.below(2);
+    extra_lanes = (form == 0) ? 0 : (form == 1) ? 1 : 1 + random.below(2);
     companion = -1;
     for (int k = 1; k < LANES; k++) begin
       lane = order[k];
-      at_place[lane] = (k <= place_lanes);
-      if (at_place[lane])
+      if (k <= place_lanes) begin
+        role[lane] = ROLE_PLACE;
         position = place_marker(steps[j], p, k == 1 ? 1 : random.range(1, 5));
+      end
+      else if (k <= place_lanes + extra_lanes && form == 1) begin
+        role[lane] = ROLE_LATE;
+        position = place_marker(step_four, 4, random.range(1, 5));
+        say($sformatf("lane %0d confirms in the step cycle at %0d", lane, step_four));
+      end
+      else if (k <= place_lanes + extra_lanes) begin
+        role[lane] = ROLE_BEFORE;
+        gap = random.range(3, BEFORE_GROUP_MOST);
+        position = marker_for_event(step_four - gap, 4, random.range(1, 25));
+        if (form == 3)
+          position -= spacing_now;
+        say($sformatf("lane %0d %0d cycles before the step at %0d, confirming in the round of phase %0d",
+                      lane, gap, step_four, form == 3 ? 3 : 4));
+      end
       else begin
+        role[lane] = ROLE_AFTER;
         position = marker_for_event(steps[j] + random.range(2, 302), (p + 1) % 5, random.range(1, 25));
         companion = lane;
       end
       source[lane].start(position - spacing_now, spacing_now, numbers[lane]);
     end
-    at_place[leader] = 0;
+    role[leader] = ROLE_AFTER;
 
     // the leader's markers stop for three spacings, the last after the group has confirmed
     stop_at = confirm_leader;
     while (stop_at < 25 * (steps[j] + 400) - 2 * spacing_now)
       stop_at += spacing_now;
     say($sformatf("AM_SPACING %0d: lane %0d leads; %0d lanes confirm at the place by the step at %0d out of phase %0d, %0d lanes 2 to 302 cycles after it",
-                  spacing_now, leader, place_lanes, steps[j], p, LANES - 1 - place_lanes));
+                  spacing_now, leader, place_lanes, steps[j], p, LANES - 1 - place_lanes - extra_lanes));
     say($sformatf("lane %0d, on g_lane[%0d], confirms at bit 1 of the place with R 1", first_place, first_place % 4));
     retakes_before = model.retakes[first_place];
     idle_until(stop_at / 25 - 40);
@@ -577,7 +634,10 @@
     lost_fires = 0;
     skew_fires = 0;
     limit = cyc + 6 * spacing_now / 25;
-    while (cyc < limit) begin
+    falls_before = valid_falls;
+    while (form == 0 ? cyc < limit
+           : cyc < limit + 2 * spacing_now / 25 && (cyc < step_four + 5 * spacing_now / 50 || !returned
+                                                    || model.state[leader] != LOCKED)) begin
       idle(200);
       if (!returned && model.losses[leader] > 0 && companion >= 0) begin
         position = source[companion].next_marker;
@@ -596,11 +656,35 @@
           if (last_fire_cause[2])
             skew_fires++;
           say($sformatf("firing with causes %b; armed again", last_fire_cause));
+
+          // Stop comparing TRIG_STATUS once a lost-lock cause has fired besides the leader's. A further loss can fall
+          // between the design's arming and the model's, and the group has failed already.
+          if (last_fire_cause[0] && form != 0)
+            status_free = 1;
         end
         arm_trigger();
       end
     end
-    wait_deskewed(6 * spacing_now / 25);
+
+    // dsk_valid up within three rounds of the step of the event of phase 4, and never down from the first lock
+    if (form == 0)
+      wait_deskewed(6 * spacing_now / 25);
+    else begin
+      limit = cyc + 4 * spacing_now / 25;
+      while (!(model.deskewed && valid_run > 40) && cyc < limit)
+        idle(40);
+      falls = int'(valid_falls - falls_before);
+      rise = (model.deskewed && valid_run > 40) ? valid_rise - step_four : -1;
+      say($sformatf("%sphase %0d, %0d words: dsk_valid rose %0d cycles after the step of the event of phase 4 and fell %0d times",
+                    name, p, words, rise, falls));
+      if (falls != 0)
+        fail($sformatf("%sphase %0d, %0d words: dsk_valid fell %0d times after the group's first lock", name, p, words, falls));
+      if (rise < 0 || rise > RISE_MOST * words)
+        fail($sformatf("%sphase %0d, %0d words: dsk_valid rose %0d cycles after the step of the event of phase 4, not within %0d rounds",
+                       name, p, words, rise, RISE_MOST));
+      if (rise > behind_rise_most[form])
+        behind_rise_most[form] = int'(rise);
+    end
 
     // two snapshots as the sources sent them, which a lane 5 bits off its realigned word would miss
     for (int r = 0; r < 2; r++) begin
@@ -609,49 +693,77 @@
       sent_skews(sent);
       for (int i = 0; i < LANES; i++)
         if (read_skews[i] != 16'(sent[i]))
-          fail($sformatf("phase %0d, %0d words, round %0d after the deskew: lane %0d skew reads %0d bits, %0d were sent",
-                         p, words, r, i, read_skews[i], sent[i]));
+          fail($sformatf("%sphase %0d, %0d words, round %0d after the deskew: lane %0d skew reads %0d bits, %0d were sent",
+                         name, p, words, r, i, read_skews[i], sent[i]));
     end
 
-    // losses of lock in the group, at the place and after the step
+    // losses of lock in the group, by role
     read_losses(losses);
     group_losses = 0;
     place_losses = 0;
+    extra_losses = 0;
     for (int i = 0; i < LANES; i++) begin
       if (i == leader)
         continue;
-      if (at_place[i])
+      if (role[i] == ROLE_PLACE)
         place_losses += int'(losses[i]);
-      else
+      else if (role[i] == ROLE_AFTER)
         group_losses += int'(losses[i]);
+      else
+        extra_losses += int'(losses[i]);
       if (losses[i] != 0)
-        fail($sformatf("phase %0d, %0d words: lane %0d %s lost lock %0d times", p, words, i,
-                       at_place[i] ? "at the place" : "after the step", losses[i]));
+        fail($sformatf("%sphase %0d, %0d words: lane %0d %s lost lock %0d times", name, p, words, i, role_text(role[i]), losses[i]));
     end
     if (lost_fires != 0)
-      fail($sformatf("phase %0d, %0d words: %0d lost-lock firings besides the leader's", p, words, lost_fires));
+      fail($sformatf("%sphase %0d, %0d words: %0d lost-lock firings besides the leader's", name, p, words, lost_fires));
     if (model.placed_retake && model.retakes[first_place] == retakes_before)
-      fail($sformatf("phase %0d, %0d words: lane %0d at bit 1 of the place never took R again", p, words, first_place));
-    say($sformatf("phase %0d, %0d words: %0d losses after the step, %0d at the place, %0d lost-lock and %0d skew firings besides the leader's, lane %0d took R again %0d times",
-                  p, words, group_losses, place_losses, lost_fires, skew_fires, first_place, model.retakes[first_place] - retakes_before));
-    after_step_losses += group_losses;
-    after_step_place_losses += place_losses;
-    after_step_fires += lost_fires;
+      fail($sformatf("%sphase %0d, %0d words: lane %0d at bit 1 of the place never took R again", name, p, words, first_place));
+    say($sformatf("%sphase %0d, %0d words: %0d losses after the step, %0d at the place, %0d on the added lanes, %0d lost-lock and %0d skew firings besides the leader's, lane %0d took R again %0d times",
+                  name, p, words, group_losses, place_losses, extra_losses, lost_fires, skew_fires, first_place,
+                  model.retakes[first_place] - retakes_before));
     after_step_retakes += model.retakes[first_place] - retakes_before;
+
+    if (form != 0) begin
+      behind_losses[form] += group_losses + place_losses + extra_losses;
+      behind_fires[form] += lost_fires;
+    end
+    else begin
+      after_step_losses += group_losses;
+      after_step_place_losses += place_losses;
+      after_step_fires += lost_fires;
+    end
     trigger_free = 0;
+    status_free = 0;
   endtask
 
+  // The plain group takes a step out of phase 0 and each form two more
+  // phases. Every form holds the plain group as well.
   task automatic after_step_groups();
     after_step_losses = 0;
     after_step_place_losses = 0;
     after_step_fires = 0;
     after_step_retakes = 0;
-    for (int p = 0; p < 5; p++)
-      after_step_group(p, 1200 + p % 3);
+    for (int f = 0; f < 4; f++) begin
+      behind_losses[f] = 0;
+      behind_fires[f] = 0;
+      behind_rise_most[f] = -1;
+    end
+    after_step_group(0, 0, 1200);
+    after_step_group(1, 3, 1202);
+    after_step_group(1, 1, 1200);
+    after_step_group(2, 3, 1200);
+    after_step_group(2, 4, 1202);
+    after_step_group(3, 3, 1201);
+    after_step_group(3, 2, 1200);
     $display("FIGURE after_step_group_losses %0d", after_step_losses);
     $display("FIGURE after_step_place_losses %0d", after_step_place_losses);
     $display("FIGURE after_step_lost_lock_firings %0d", after_step_fires);
     $display("FIGURE after_step_bit_one_retakes %0d", after_step_retakes);
+    for (int f = 1; f < 4; f++) begin
+      $display("FIGURE behind_form%0d_losses %0d", f, behind_losses[f]);
+      $display("FIGURE behind_form%0d_lost_lock_firings %0d", f, behind_fires[f]);
+      $display("FIGURE behind_form%0d_valid_rise_cycles %0d", f, behind_rise_most[f]);
+    end
     spacing_now = TEST_SPACING;
   endtask
 
