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
