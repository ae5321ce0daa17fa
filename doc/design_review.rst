Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan and working concrete cases through it. Each finding below came with a
failing case. The fixes are part of the specification; the last column names
the bench run or layout run that covers each one. The bench runs are named
after their plusargs (see the testbench guide).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The spacing is 111,411 words and 5 bits. A lane locked at offset 12
       meets later markers at 17, 22, 2 and 7, so a prediction at a fixed
       offset fails four rounds in five.
     - serious
     - The spacing register counts bits; the prediction steps the offset by
       5 with a carry into the word count.
     - ``test=rounds``: ten rounds at 25 x 1,200 + 5 bits, lock held on all
       16 lanes, output checked against the model.
   * - DR-2
     - The common bytes span 56 bits. With a 75-bit window a marker at
       offset 20 to 24 is never found.
     - serious
     - Four-word window; bits o..o+23 and o+32..o+55 compared.
     - ``test=offsets``: first marker offset swept over all 25 values; lock
       within two spacings.
   * - DR-3
     - A lane at word k offset 20 against the latest at word k+1 offset 3 is
       8 bits and 1 word; word k offset 3 against word k offset 20 is 17 bits
       and 0 words. No rounding of bits gives both.
     - serious
     - Word skew from entries and word phases modulo 512, cross-checked
       against the event times; capacity from the event times; bits only for
       the window and the history.
     - ``test=capacity`` (the former straddle run): both cases and odd and even word skews, output and
       history checked against the model.
   * - DR-4
     - A lane that locks one round after another is 5 bits off in every word.
     - serious
     - One round-phase counter in the skew partition; the realign offset is
       taken as (marker offset - 5 x phase) mod 25.
     - ``test=late``: lanes locking one and three rounds late, and a
       relock in mid-traffic.
   * - DR-5
     - At 5 offsets, groups of consecutive offsets chase the 5-bit drift and
       four lanes in five never lock.
     - serious, only if the parameter is cut
     - Residue groups {g, g+5, ..., g+20}, g stepping once a spacing.
     - ``test=offsets`` at the built value of 25; the residue rule is
       specified for 5. No run covers 5, since the design is built at 25.
   * - DR-6
     - 512 words with offsets 0 and 24 must be rejected and 511 words with
       offsets 24 and 0 accepted; no bound in bits separates them, and a
       9-bit entry and phase alias 512 to 0.
     - serious
     - Capacity judged in words from 18-bit event times; 508 words is the
       largest skew taken out.
     - ``test=capacity``: 508 words deskewed, 509 out of capacity, skew
       trigger fired.
   * - DR-7
     - With two copies of a configuration register, ``rst_n`` alone resets
       one and the register port still shows the other.
     - serious
     - One copy, in the block-clock domain, reached through the handshake.
     - ``test=resets``: each reset alone in mid-traffic, every configuration
       register read in the first cycle after; ``test=resets`` (the former min_resets run) at the
       minimum lengths.
   * - DR-8
     - A dark lane keeps a round from closing, so no post-trigger snapshot is
       ever written.
     - serious
     - Rounds close at the round-phase step, whatever markers came; a lane
       without a marker writes 0xFFFF.
     - ``test=dark``: lost lock fires, history holds the post-trigger
       snapshots.
   * - DR-9
     - Four SRAMs of 16.72 um in 70 um leave 1.56 um channels with no row.
     - serious
     - Two facing pairs (MY beside R0) sharing about 9 um pin channels with
       rows.
     - Global route of ``dsk_lane``: no overflow in the channels (run
       record in runs/).
   * - DR-10
     - The first outline could not hold its partitions.
     - serious
     - Outline derived again from measured cell area at each synthesis.
     - Own floorplan check in CI (utilization, outline, sides).
   * - DR-11
     - History SRAMs on the north west of the skew partition leave 8.56 um
       for about 300 read-data signals.
     - serious
     - History SRAMs stacked on the east edge, pins west; the west edge free.
     - Floorplan and placement of ``dsk_skew``; capture registers at the
       west pins.

Second review
-------------

These cases came from a second reading of the plan, with nothing run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Before any lane locks, rounds run on a timer with no relation to the
       markers, so the phase can step between two lanes' first locks in one
       round and leave them 5 bits apart for good.
     - serious
     - The phase holds while no lane is locked; the first lock restarts the
       timer, with the first step half a spacing later.
     - ``test=round_phase``: first locks on either side of the old step point.
   * - DR-13
     - A lane later than the FIFO capacity opens a round of its own as the
       latest lane with skew 0, and the skew trigger misses it.
     - serious
     - A round owns every marker until the next phase step; the capacity
       bound is judged inside the round.
     - ``test=round_phase``: one lane 600 words late gives one round with that
       lane out of capacity and fires the skew trigger.
   * - DR-14
     - Lanes are received before FEC correction. One wrong bit in a unique
       byte gives an unknown pattern and a false lane-map change.
     - serious
     - Common marker valid with up to 3 of 12 nibbles wrong; lane number
       decoded with the same tolerance and changed only after a new number
       repeats; lock lost after 3 consecutive bad markers.
     - ``test=line_errors``.
   * - DR-15
     - With ``clk`` stopped, a register access waits forever at the first
       synchronizer.
     - serious
     - ``CLK_ALIVE`` detector in the ``mgmt_clk`` domain; accesses end with
       an error result at once or after a 64-cycle time-out; late answers
       discarded.
     - ``test=regport``: ``clk`` stopped and restarted around accesses.

Model check
-----------

The message model of the lane-to-skew protocol changed the round rules
after the RTL was first written, so its findings are kept here with the same
care as a review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The lane that started the round timer loses lock and returns far away.
       The other lanes now sit near a step, a marker falls on either side of
       it from round to round, and a lane that locked on the wrong side is
       deskewed 5 bits off in a good round.
     - serious
     - Misphase check in every locked lane; the timer moves when a round's
       latest event comes within 540 cycles of its step, and the moved step
       leaves the phase as it is.
     - Message model (``make model``); ``test=round_phase`` covers first
       locks around a step, not a lane far from the timer's lane.
   * - DR-17
     - A lane's stamp survives a stopped timer and a later good round uses its
       old realign offset.
     - serious
     - A lane that loses lock drops its stamp; no round outlives a stopped
       timer.
     - Message model; ``test=late``.
   * - DR-18
     - A locked lane's number changes while deskewed and the crossbar keeps
       the old map for up to a spacing.
     - serious
     - ``dsk_valid`` falls on a map change and returns at the next good
       round.
     - Message model; ``test=line_errors``.
   * - DR-19
     - A lane that slips while locked stays in the output, shifted, until its
       third missed marker.
     - minor
     - Stated as a limit; the lock rules give it.
     - Specification, Deskewed output.
   * - DR-20
     - A skew of more than half a spacing is judged against the wrong round.
     - minor at the standard spacing
     - Stated as a limit; no link has such a skew at the standard spacing.
     - Specification, Deskewed output.

Reading of the landed design
----------------------------

These cases came from a reading of the RTL and the specification at the RTL
freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - CM3 to CM5 were taken as 0xB6, 0x65 and 0xD9, but the standard's are
       0x65, 0xB5 and 0xD9. A clean marker then differs in 3 of the 12
       common nibbles, at the edge of the tolerance, so one more wrong bit in
       any other common nibble makes it a miss and three such markers in a
       row lose lock. The unique bytes were a stand-in code, so no real
       lane's UM0 to UM5 decoded and the lane map never became valid on real
       traffic.
     - serious
     - CM0 to CM5 and the 16 UM0 to UM5 patterns of IEEE 802.3 Clause 119,
       Table 119-2, in ``dsk_pkg``; the decode tries each lane number's
       pattern from that table. Any two patterns differ in at least 8 of 12
       nibbles, so 3 wrong nibbles still decode to one number.
     - Every bench run, since the lane source sends the standard's
       patterns; ``test=line_errors`` for wrong common and unique nibbles.
   * - DR-22
     - The timer stepped in the cycle in which a count of 25 bits a cycle
       passed the step point, while a locked lane's realigned marker word
       comes W cycles after the one before, and W + 1 from phase 4 to
       phase 0. The two round to cycles at different points, so a lane
       within about a cycle after a step meets the step cycle once in five
       rounds, fails the misphase check and locks again every five rounds
       (the message model's steady run). Also, a lane checked its phase some
       cycles before its event reached the skew partition, so a lane whose
       check fell within that delay of a step checked one phase and was
       stamped in the other round.
     - serious
     - A round lasts W cycles, and W + 1 while the phase is 4, so every
       locked lane keeps its distance from the step. The lanes receive a
       copy of the phase that steps two cycles ahead of the round phase and
       check against the phase of the cycle in which their event arrives.
       An assertion in the timer checks the copy. A lane at the one place
       that fits no realign offset can still lock again a few times, until
       its event in the step cycle moves the timer.
     - Message model; the timer's assertion on the copy in every bench run;
       ``test=round_phase`` for the misphase check; ``test=step_sweep``
       places a lane on every cycle from 8 before to 8 after a step and
       holds each place for at least 10 rounds.

Review of the step-grace change
-------------------------------

These cases came from a reading of the specification and the implementation
plan with the step-grace change, worked through concrete cases. Nothing here
was run on the RTL, the bench or the message model. The rows of DR-23 and DR-36 also
give the cures of releases 1.3 and 1.4 and the runs that show them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - A group sits just after a step, where the timer's lane left it (the
       form of DR-16), and its earliest lane locks again at the place that
       fits no realign offset. At the step from phase 0 to 1 that lane
       starts its marker at offset 3 of the step cycle's word, and the others
       start at offset 7 of that word and in the next three words. The lane
       takes the earlier cycle's phase and its neighbours the later one. Its
       marker of phase 4 then ends in the step cycle of the round of phase
       4, 1,200 cycles after the other lanes' events of that round. Three
       lanes are out of capacity in that round, so the skew trigger fires,
       and the moved step leaves the other lanes on the wrong side, so each
       loses lock once at its next marker. The section Step grace says that
       none of this fires the trigger. The same happens in the form where the
       marker ends in the step cycle of the round of phase 4.
     - serious
     - Step grace is to name this form. When no lane of the group lies
       before the step, the lane's event of phase 4 gives one round with the
       rest of the group out of capacity, and the group's other lanes lose
       lock once and lock again in phase. Taking the later cycle's phase at
       the place is no cure, since a lane that does so stays in the step
       cycle and never gives an event. Release 1.3 cures the form: the moved
       step steps the phase when the round it ends holds an event early in
       that round, and the lane at the place takes R again at its next
       marker, one phase behind R, and keeps its lock (third RTL patch).
       Release 1.4 lets every locked lane one phase behind R take R again,
       so that a lane which confirms in the step cycle of the round of phase
       4, and lanes of the group before the step that gave no earlier event,
       keep their lock at that moved step too (fourth RTL patch).
     - Review script at W = 1,200, with the group locked before and with the
       lane. ``test=no_fit_place`` of the 1.3 bench places the group after
       the step with one or two lanes at the place, in phases 0 to 4: 13 or
       14 lanes lose lock once on the RTL of 1.1, none on that of 1.3. The
       message model finds the form on the rules of 1.1
       (``messages_after_group_1v1``). The 1.4 bench adds three forms with
       such lanes to ``no_fit_place``: each group loses one lane per added
       lane on the RTL of 1.3 (``eco4-bench-1v3``), none on that of 1.4.
   * - DR-24
     - Lanes of one group on both sides of a step, with the lanes after the
       step locked first. The round that closes at the old step holds their
       events from its first cycles and the other lanes' events from its
       last cycles, so the round is judged with the lanes after the step out
       of capacity (skew trigger) before the timer moves. These lanes then
       lose lock at their next marker. The text says only that the group is
       judged whole in the next round.
     - minor
     - Realignment and the round phase is to state that the round at the old
       step is judged with the group split, so the skew and lost-lock causes
       can each fire once. The rule itself is not changed by the step grace.
     - Review script, one lane 1 or 2 words before the step and another 1
       or 3 words after it. Bench coverage to be confirmed
       (``test=round_phase``).
   * - DR-25
     - A lane in step grace gives no event, so a move made by its group's
       lanes before the step does not see it. With those lanes 61 to 539
       cycles before the step, the first move leaves the lane in grace fewer
       than 540 cycles before the next step, and its first event moves the
       timer a second time. The text says that a group moved once is never
       moved again.
     - minor
     - State the exception. No lane loses lock, and one more round is
       dropped, so the group is good about one spacing later.
     - Review script, group lanes 61, 62, 300 and 508 cycles before the
       step, and another lane 1 to 541 cycles before a step with its lock up
       to four rounds after the lane in grace.
   * - DR-26
     - A lane whose confirming marker would give its event in a round that a
       moved step ends locks with that round's phase. The moved step keeps
       this phase for the next round, so the lane's first predicted marker
       fails the misphase check. It loses lock once, counted and judged by
       the trigger, even though it locked after the timer decided to move.
       This holds at every offset for each event cycle from the one after
       the old step to the moved step. The sentence saying that every lane sees
       exactly one phase step between two of its markers does not hold for
       it.
     - minor
     - State it with the lanes that locked on the wrong side of the old
       step. Showing the lanes a copy one phase behind until the moved step
       would avoid the loss, by reasoning, but not for a lane judged in the
       cycle before the old step, so the text change is preferred.
     - Review script, moved steps 61, 500 and 599 cycles after the old step,
       all 25 offsets. A bench run does not exist yet.
   * - DR-27
     - At W = 1,200, lanes that span half a spacing or more (600 cycles,
       counted around the spacing) never settle. A group of eight lanes
       spread over 20 to 300 words plus one lane 480 to 616 words after the
       group's latest lane is unstable from a span of 600 cycles. Each move
       leaves some lanes on the wrong side. With spreads of 60 to 508 words
       this gave 8 or 9 moves in 40 rounds and 10 to 17 losses of lock in
       the last 20 rounds. At W = 3,000 the
       same lanes settle after at most one move. The section Deskewed output
       says only that such a skew is judged against the wrong round.
     - minor at the standard spacing
     - Add to the limits that lanes spanning half a spacing keep losing lock,
       which the trigger counts. Tests at short spacings keep the span of a
       port's lanes below half a spacing, or expect these losses.
     - Review script at W = 1,200 and 3,000. Whether the 600-word late lane
       of ``test=round_phase`` meets it depends on the group's spread, to be
       confirmed.
   * - DR-28
     - A lane whose confirming marker ends in the step cycle of the round of
       phase 4 fits there and locks normally. It then meets step grace at its
       next four markers, so it gives no event in five judged rounds,
       counting the round it locks in. The text says at most four rounds.
     - minor
     - Say that the four rounds follow the round in which the lane locks,
       and name this form next to the place that fits no realign offset.
     - Review script. The lone lane gives 3, 2, 1 and 0 grace markers when
       it locks at the steps from phase 0, 1, 2 and 3, and 4 in this form.
   * - DR-29
     - The text leaves three points open. It does not say from which cycle
       the half spacing of a restart counts (the lane's judgement or its
       event), nor the round phase after a block reset, nor whether a
       marker that fails the misphase check can be the searched marker of
       the next lock. No case found fails on any choice.
     - minor
     - State each choice in the specification.
     - Reading only.
   * - DR-30
     - A lone lane at every place from 9 cycles before to 9 cycles after a
       step, at each of the five steps and all 25 offsets, from its first
       lock.
     - no change
     - Each lane locks once and keeps lock. Five places at each step, except
       the step into phase 4, meet step grace, and the timer moves at the
       event of phase 4. Places before the
       step move the timer at the first close, and places after it never do.
       The rules of release 1.0 in the same script give up to four further
       locks, as the text says.
     - Review script at W = 1,200, 1,201, 1,203 and 3,000, 2,250 places each.
       ``test=step_sweep`` of the step-grace bench holds lanes from two
       cycles before to two after the place in both forms, and
       ``test=no_fit_place`` fails on 1.0 and passes with step grace (run
       r14).
   * - DR-31
     - Five lanes at the place at once, one in each offset class, from
       SerDes lanes of different partitions, at the steps from phase 0, 1
       and 2.
     - no change
     - All five meet grace together, their events of phase 4 move the timer
       once, and every later round with all five is complete and in phase.
     - Review script, and ``test=no_fit_place``, which puts lanes of four
       partitions at the place at once with bit offsets 1 to 5 (no loss, 7
       markers in grace, run r14).
   * - DR-32
     - Moved steps against step grace. A lane in grace while another lane
       moves the timer, and a locked lane with a moved step between the two
       cycles of its event.
     - no change
     - The lane in grace never loses lock. At a moved step both cycles show
       the same phase, so grace is not applied. The lane keeps lock when its
       event is in the later cycle and loses it, on the wrong side, when it
       is in the earlier one.
     - Review script, 45 placements of the other lane and all 25 offsets at
       the moved step. Bench coverage to be confirmed.
   * - DR-33
     - A block reset in mid-round with a lane in grace, the other lanes
       losing lock while it is in grace, and missed markers and slips in
       grace.
     - no change
     - After the reset the first lock restarts the timer and the lane fits.
       A lane in grace alone keeps the timer running and moves it at its
       event of phase 4. Missed grace markers count toward the three misses.
       A missed marker of phase 4 gives no move and the lane locks again at
       the place. A slip of 1 bit relocks at the place and meets grace again.
     - Review script. ``test=resets`` and ``test=line_errors`` to be
       confirmed for a lane in grace.
   * - DR-34
     - Random groups of 16 lanes, spread over 3 to 508 words, with late
       locks, slips, missed markers and a timer lane that leaves, some placed
       with their earliest lane at a step. Also two lanes half a spacing
       apart.
     - no change
     - In 1,700 runs no complete round within capacity mixed markers of
       different rounds or phases. All but 7 runs ended with five good
       rounds. In each of the 7, a lane lost lock late in the run after a
       slip or missed markers and locked again within the last five rounds.
       The two lanes settle. By reading only, the step grace adds no stage
       to the data path, so the latency of 12 cycles and the word in every
       cycle are untouched.
     - Review script. The message model's ``messages_no_fit_1v0`` fails on
       the rules of 1.0 and its main runs pass with step grace (``make
       model-all``, 48 passed).

The cases were worked by hand and then by a short script written from the
text of the specification alone, without the RTL, the bench or the message
model. The script plays the round timer and the lanes. Rounds last W cycles
and W + 1 in phase 4, and the first step comes half a spacing after the
first lock. The moved step and the lanes' copy of the phase two cycles ahead
follow the text. Each lane has its own marker positions, locks at the
confirming marker with the stated phase choice, fixes R, and applies the
misphase check, step grace and the three-miss rule. The script ran at W =
1,200, 1,201, 1,203 and 3,000 for the lone lane at every place around a
step, and at W = 1,200 for the groups, moved steps, resets, missed markers,
slips, lane spans and the random runs. With step grace turned off it gives
the relocks of release 1.0, which checks the script against the text. It
chooses the lock cycle as the origin of a restart, the next marker as the
first searched marker after a loss of lock, and phase 0 after a block reset.

Findings of the step-grace bench
--------------------------------

The widened ``step_sweep`` of the step-grace bench found one more case, on the
RTL of release 1.0 and of the first step-grace patch alike.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - A lane fails the misphase check two cycles before a step. Its event
       has already left and reaches the skew partition before the step, but
       its loss of lock arrives three cycles after the event, after the
       step. The closing round counts the event of a lane that has lost
       lock, takes it as the latest, 2 cycles before the step, and moves the
       timer. The group's other lanes then sit on the wrong side of the
       moved step and each loses lock once; ``dsk_valid`` comes up about
       9,600 cycles late.
     - serious
     - The lane tests each marker against the phase of the round that its
       event joins when it sends the event, and a marker that fails gives no
       event (second RTL patch, ``dsk_realign``).
     - ``test=step_sweep``, the group from two cycles before to two after the
       place at a step out of phase 1: 21,415 failed checks on both RTLs
       before the fix, none after.
   * - DR-36
     - The same delay holds for a lane that loses lock at its third missed
       marker: that marker's event leaves, and a step in the three cycles
       before the loss arrives keeps it in the closing round.
     - minor
     - The lane cannot know a marker is missing before it sends the event.
       Release 1.3 judges each round three cycles after its step and counts
       a lane that has lost lock by then as a lane without an event (third
       RTL patch, ``dsk_skew_calc``).
     - Found by reading the RTL while tracing DR-35. ``test=round_phase`` of
       the 1.3 bench fails on the RTL of 1.1, where the snapshot of the round
       in which the lane lost lock holds its skew, and passes on that of
       1.3.
