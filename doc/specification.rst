Bowfell-DSK specification
=========================

Bowfell-DSK deskews the 16 PCS lanes of one 400GBASE-R port in a 3.2T
Ethernet analyzer. Each lane arrives from the SerDes as one 25-bit word per
cycle of the recovered clock ``clk`` (1.0625 GHz, 26.5625 Gb/s per lane). The
block finds the alignment marker of every lane, realigns each lane to its
marker, buffers it in a per-lane SRAM FIFO and reads the 16 FIFOs so that the
markers of one round leave together. A 16x16 crossbar puts the lanes into
logical order, and one 400-bit word leaves every cycle (425 Gb/s). A trigger
watches lock, the lane map and the skew, and a history keeps 256 skew
snapshots around the trigger. Software reaches the block through a
request/acknowledge register port on its own 100 MHz clock ``mgmt_clk``.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers are in the interface document
(Bowfell-DSK interface). The physical plan is in the implementation plan
(Bowfell-DSK implementation plan).

Levels
------

.. list-table::
   :header-rows: 1

   * - Module
     - Placed
     - Instances
     - Contents
   * - ``bowfell_dsk``
     - once
     - ``u_lane0`` to ``u_lane3``, ``u_skew``
     - register port, counters, timestamp, crossings, reset synchronizers
   * - ``dsk_lane``
     - four times
     - ``u_lane<k>`` takes SerDes lanes 4k to 4k+3
     - search, lock, lane number, realign, FIFO write, four ``fakeram_256x64``
   * - ``dsk_skew``
     - once
     - ``u_skew``
     - timestamps, skew, read control, crossbar, output, trigger, history
       with two ``fakeram_256x128``

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``dsk_sram_256x64``, ``dsk_sram_256x128``, ``dsk_clock_gate``, ``dsk_sync``).
The sizing parameter ``SEARCH_OFFSETS`` is a localparam in ``dsk_pkg``. The
supported values are 5 and 25; the design is built at 25.

Bit order and the marker
------------------------

Bit 0 of a lane word is the earliest bit on the line. A lane's bit stream is
the concatenation of its words, so stream bit ``25k + b`` is bit ``b`` of the
word that arrived in cycle ``k``.

Each PCS lane carries a 120-bit alignment marker (IEEE 802.3, Clause 119,
alignment marker insertion) made of 15 bytes in this order on the line: CM0,
CM1, CM2, UP0, CM3, CM4, CM5, UP1, UM0, UM1, UM2, UP2, UM3, UM4, UM5. Each
byte goes least significant bit first, so marker bit ``8m + b`` is bit ``b``
of byte ``m``. A marker "at offset o of word k" has its first bit (CM0 bit 0)
at bit ``o`` of word ``k``.

.. list-table:: Marker bytes
   :header-rows: 1

   * - Bytes
     - Value
     - Use
   * - CM0 to CM5
     - 0x9A, 0x4A, 0x26, 0x65, 0xB5, 0xD9
     - common to all lanes; searched and checked
   * - UP0, UP1, UP2
     - any
     - never examined
   * - UM0 to UM5
     - the pattern of the lane number, in the table below
     - lane number

CM3 to CM5 are the bitwise complement of CM0 to CM2, and UM3 to UM5 that of
UM0 to UM2. The values are those of IEEE 802.3, Clause 119, Table 119-2,
400GBASE-R alignment marker encodings, and ``dsk_pkg`` holds them.

.. list-table:: Unique bytes of each PCS lane number
   :header-rows: 1

   * - Lane number
     - UM0, UM1, UM2 (hex)
     - UM3, UM4, UM5 (hex)
   * - 0
     - 01 71 F3
     - FE 8E 0C
   * - 1
     - 5A DE 7E
     - A5 21 81
   * - 2
     - 3E F3 56
     - C1 0C A9
   * - 3
     - 86 80 D0
     - 79 7F 2F
   * - 4
     - 2A 51 F2
     - D5 AE 0D
   * - 5
     - 12 4F D1
     - ED B0 2E
   * - 6
     - 42 9C A1
     - BD 63 5E
   * - 7
     - D6 76 5B
     - 29 89 A4
   * - 8
     - E1 73 75
     - 1E 8C 8A
   * - 9
     - 71 C4 3C
     - 8E 3B C3
   * - 10
     - 95 EB D8
     - 6A 14 27
   * - 11
     - 22 66 38
     - DD 99 C7
   * - 12
     - A2 F6 95
     - 5D 09 6A
   * - 13
     - 31 97 C3
     - CE 68 3C
   * - 14
     - CA FB A6
     - 35 04 59
   * - 15
     - A6 BA 79
     - 59 45 86

A marker is **valid** when at most 3 of the 12 nibbles of CM0 to CM5 differ
from the common values (the tolerance of Clause 119 for the common marker).
Its lane number is **decoded** as ``n`` when at most 3 of the 12 nibbles of
UM0 to UM5 differ from the pattern of ``n``; otherwise it is unknown. Any two
patterns differ in at least 8 of their 12 nibbles, so a pattern with 3 wrong
nibbles still decodes to exactly one lane number. With 4 wrong nibbles it may
be unknown but is never taken for another number; with 5 or more it can be.

The markers of one lane are ``AM_SPACING`` bits apart, by default
2,785,280 = 8192 codewords x 5,440 bits / 16 lanes. That is 111,411 words
and 5 bits, so each marker lies 5 bits later in the word grid than the one
before, its offset modulo 5 never changes, and the same offset returns every
fifth marker. ``AM_SPACING`` must be ``25W + 5`` with 1,200 <= W <= 167,771.
Tests run at short spacings of this form. Any other value gives undefined
lock and deskew behaviour, but never hangs the register port.

Marker search and lock
----------------------

``dsk_am_search`` keeps the last four words of its lane (100 bits) and, in
each cycle, compares the common bytes at ``SEARCH_OFFSETS`` offsets (bits
``o .. o+23`` against CM0 to CM2 and ``o+32 .. o+55`` against CM3 to CM5).
At 25 every offset is compared in every cycle. At 5 the offsets of one
residue class ``{g, g+5, g+10, g+15, g+20}`` are compared; ``g`` steps by one
(modulo 5) every ``AM_SPACING + 50`` bits (a spacing and two words) while the
lane searches, and holds the lane's residue while it is locked. A marker
therefore meets each class in turn, since it moves against the steps by at
least one word per spacing. Where several offsets match in one word, the
lowest offset is taken.

``dsk_am_lock`` has three states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - SEARCH
     - wait for a valid marker found by the search
     - CONFIRM, predicting the next marker ``AM_SPACING`` bits later
   * - CONFIRM
     - look only at the predicted place
     - LOCKED if the marker there is valid, else SEARCH
   * - LOCKED
     - look only at the predicted place, predict the next one
     - SEARCH after 3 consecutive predicted markers that are not valid

A prediction is a word count and a bit offset. The offset steps by
``AM_SPACING`` modulo 25 (5) with a carry into the word count. A marker at
the predicted place that is not valid counts as a miss but keeps the
prediction. A lane that fails its confirmation or loses lock at a predicted
marker searches again from the next lane word, so it never takes a marker
that starts in the word of the failed one but can take one in the next word.
Lock is reached at the confirming marker, so with 25 offsets a lane locks
within two spacings of its first whole marker, and with 5 offsets within
seven. Which marker the search finds within that bound is left open.

While locked, each predicted marker, valid or not, gives a **marker event**
to the skew partition and sets the marker flag in the data path. The
confirming marker gives neither, since the realign offset is fixed from it,
so a lane's first event comes one spacing after it locks. The data
path never waits for the search pipeline. The counters see three events per
lane: a valid marker while locked or confirming (``ev_marker``), a predicted
marker that was not valid, in CONFIRM or LOCKED (``ev_miss``), and the loss
of lock (``ev_lock_loss``).

Lane number
-----------

``dsk_lane_id`` decodes UM0 to UM5 at every valid marker that the lock state
machine accepts (the searched one, the confirming one and every later one).
The lane keeps a reported number with a valid flag and a candidate:

* a decoded number equal to the candidate becomes the reported number, and
  the valid flag is set;
* any decoded number becomes the candidate;
* an unknown pattern clears the candidate and leaves the reported number;
* loss of lock clears the valid flag and the candidate; a failed
  confirmation is not a loss of lock and leaves both.

The decode tries the 16 numbers in turn, so the reported number follows the
accepted marker by at most 48 cycles. ``am_lane_valid`` therefore rises up
to 48 cycles after ``am_lock``, far ahead of the round close that uses it.

A lane whose first two markers decode alike is therefore numbered when it
locks, and a single corrupted marker never changes the map. A **lane-map
change** is a change of a lane's reported number from one valid value to
another while it stays locked.

Realignment and the round phase
-------------------------------

The round phase (0 to 4) is one counter in ``u_skew``. While no lane is
locked it holds its value, its spacing timer is stopped and the open round
is discarded. A step due in the cycle in which the loss of the last locked
lane reaches the skew partition still takes place. When the first lane
locks, the timer restarts, and the first step comes
``floor(AM_SPACING / 50) + 8`` cycles (about half a spacing) after the cycle
in which the confirming marker's first bit is on ``rx_data``. The cycle of a
step is the last cycle of the round that it closes. From then on a round
lasts ``W`` cycles, where ``AM_SPACING = 25W + 5``, and ``W + 1`` cycles
while the phase is 4.

The rule follows from the realigned words. With R fixed, the marker of phase
``p`` starts at bit ``5p`` of its realigned word, and the next marker lies
``25W + 5`` bits later, at bit ``5(p + 1)`` of the realigned word ``W``
later. From the marker of phase 4 to that of phase 0 the 5 bits carry into a
whole word, and the realigned marker word comes ``W + 1`` words later. The
rounds advance in the same way, so five rounds take ``5W + 1 = 5 x
AM_SPACING / 25`` cycles, and a locked lane's realigned marker word keeps
the same distance in cycles from the step that opens its round in every
round. A lane in phase therefore never sees its markers change sides of a
step. A step falls about midway between two marker rounds.

The lane that started the timer can lose lock and leave the others near a
step. So the timer is moved: when the latest event of a closing round came
less than 540 cycles (the capacity of 508 words and 32 more) before the step
that closes it, the next step comes ``floor(AM_SPACING / 50)`` cycles after
that event rather than one round after this step. The guard must cover the
capacity, because a group of lanes within capacity that straddles a step is
seen only by its part before the step; and it must stay at least one cycle below half
the shortest spacing (600 cycles), so that a group moved once is never moved
again. A group moved at the step into phase 0 by a marker of phase 4 sits
one cycle closer to the next step than half a spacing, which the 540 cycles
leave 59 cycles of room for. After a restart or a move the rounds again last ``W`` or ``W + 1``
cycles by the phase rule.

The moved step ends the open round without judging it: the events in that
round are dropped, no snapshot is written, ``dsk_valid``, the deskew setting
and the trigger are left as they are, and the phase does not step, except
after a lane at the place that fits no realign offset has moved the timer
(section Step grace). The round that the moved step opens keeps the phase,
and lasts ``W + 1`` cycles if it is 4. Every lane that locked before the move then still sees exactly one phase
step between two of its markers, and a group that straddled the old step is judged whole in the next
round. Lanes that locked on the wrong side of the old step fail the misphase
check below and lock again in phase.

A lane whose event would join a round that a moved step ends locks with that
round's phase, and the moved step keeps that phase for the next round, so
such a lane fails the misphase check at its next marker and locks again in
phase, as a lane on the wrong side of the old step does. When the lanes of a
group after the old step locked first, the round at the old step is judged
with the group split, so the skew and lost-lock causes of the trigger can
each fire once before the group settles. At the shortest spacings, lanes
that span half a spacing or more are always split by some step and keep
losing lock. Such lanes are out of capacity in any case, since 508 words are
less than half the shortest spacing.

A marker event joins the round that is open in the skew partition in the
cycle the event arrives there, and one that arrives in the cycle of a step
joins the round that closes. Its realigned marker word ends either in the
lane word that holds the marker's first bit or in the word after it, so the
event arrives in one of two consecutive cycles, the later one when the
marker starts at or after bit R of its lane word (R = 0 counting as 25). A
lane judges its marker two cycles before the later of these cycles, so it
receives on ``am_round_phase`` a copy of the round phase that steps two
cycles before the round phase does. It keeps the copy for one more cycle and
so knows the phase of the round that an event would join in either cycle. A moved step steps the copy only when it steps the phase. While
no lane is locked the copy follows the round phase, so that a step that the
copy took before the timer stopped is undone.

When a lane locks, ``dsk_realign`` fixes its realign offset at
``R = (o - 5p) mod 25``, where ``o`` is the offset of the confirming marker.
The confirming marker gives no event, and ``p`` is the phase of the round
that its event would join. A lane takes the later cycle's phase when that
phase puts the realigned marker word there (``o > 5p``), and the earlier
cycle's phase otherwise. R moves while the lane stays locked only as section
Step grace describes, for a lane that a moved step which steps the phase
leaves one phase behind.
Realigned word ``n`` of the lane is the 25 stream bits starting at stream
bit ``25n + R``. Every lane's marker of one round then starts at bit ``5p``
of a realigned word, whichever round each lane locked in.

A lane that locked while the phase disagreed with the rest of the round
would stay 5 bits off for good. So at every predicted marker a locked lane
checks that the marker starts at bit ``5p`` of its realigned word, ``p``
being the phase of the round that the marker's event joins, which R tells.
If it does not, it loses lock at once (a loss of lock like any other,
counted and judged by the trigger) and searches again, unless it is in step
grace or one phase behind R (section Step grace). The marker that fails the check gives no event.
A lane sends its event before it judges the marker, and its loss of lock
reaches the skew partition three cycles later, so the lane tests the marker
against the phase of the round that the event joins as it sends the event,
and holds it back. In release 1.0 the event still goes out, and a round that
closes in those cycles counts it, although the lane has lost lock; when it
is the latest event and comes within the guard, it moves the timer.

One place fits no realign offset. Five rounds hold ``5W + 1`` cycles, but a
lane in phase keeps its events ``d`` cycles after the step that opens their
round, with ``d`` from 0 to ``W - 1``, and the five values of R cover only
``5W`` of these places. A lane whose events would come ``W`` cycles after
that step has its realigned marker word in the last cycle (the step cycle) of
a round with phase 4, and in the first cycle of the next round for the other
phases. At such a marker the step falls between the two cycles of the event,
and neither phase fits, so the lane locks with the earlier cycle's phase.

In the design with the step-grace change (section Step grace), the lane keeps
its lock there. In release 1.0 it fails the misphase check at a later marker
after each lock and locks again, up to four times, until its marker of phase
4 passes; each of these losses of lock is counted and judged by the trigger.

Step grace
----------

This section describes the design with the step-grace change, the second
change after the frozen RTL. At a predicted marker of a locked lane, let
``p_e`` and ``p_l`` be the phases of the rounds that an event in the earlier
and in the later of its two cycles would join. The lane is in **step grace**
at that marker when all three of these hold:

* its realigned marker word ends in the later cycle (the marker starts at or
  after bit R of its lane word, R = 0 counting as 25);
* a step of the phase falls between the two cycles (``p_e`` differs from
  ``p_l``, which a moved step gives only when it steps the phase);
* the marker starts at bit ``5 p_e`` of its realigned word.

A lane in step grace keeps its lock and gives no marker event for that
marker. The marker is otherwise treated as any other predicted marker: a
valid one counts as ``ev_marker`` and is decoded, one that is not valid
counts as ``ev_miss`` and towards the three misses, and the marker flag goes
into the data path. A marker that fails the misphase check outside step
grace ends the lock as before.

Only a lane at the place that fits no realign offset meets step grace, and it
meets it at the markers of phases 0 to 3. Its marker of phase 4 ends its
realigned word in the step cycle of the round of phase 4, both of its cycles
lie in that round, and the misphase check passes. Its event is then the
latest of the closing round, 0 cycles before the step, so the timer moves,
and the moved step, which keeps the phase, brings the lane into phase half a
spacing after the step. Such a lane therefore locks once and stays locked.
After the round in which it locks it gives no event for at most four rounds,
and each of those rounds is not good. A lane that confirms in the step cycle
of the round of phase 4 fits there and then meets step grace at its next four
markers. The trigger does not judge a lane without an event, so a lone lane
at the place, or a group of lanes at the place, never fires it. When other
lanes of the group lie before the step, their events move the timer at the
first close and the lane is in phase from then on. A lane in grace is not
seen by such a move, so its own event of phase 4 can move the timer once
more; no lane loses lock, and one more round is dropped.

When the rest of a group lies just after the step and its earliest lanes are
at the place, those lanes have locked one phase behind the others: for one
marker they start at bit ``5p`` of the round before the step, and the others
start at bit ``5(p + 1)`` of the round after it. Their event of phase 4 comes
in the step cycle of the round of phase 4, a round after the group's events
of that round, so the skew cause can fire, and it moves the timer. The
group's next events then arrive in the round that the moved step ends. When
that round holds an event within 540 cycles after the old step, the moved
step steps the phase, and the lanes' copy steps two cycles before it, as at
an ordinary step, so the lanes after the old step keep their phase. Without
an event after the old step, as for a lone lane at the place, the moved step
holds the phase as any other does, and every lane's next marker passes the
check.

A moved step that steps the phase is the only step after which the phase has
stepped twice between two markers of a locked lane. Every lane whose
previous marker joined the round of phase 4 that the old step closed, and
whose next marker comes after the moved step, then finds that marker one
phase behind its realign offset: the lanes at the place, a lane that
confirmed in the step cycle of that round, and the lanes of the group before
the old step that gave no event before that round. A locked lane whose
marker is one phase behind R takes R again from that marker, as at a
confirming marker, and keeps its lock. That marker gives no event, and is
counted as any other predicted marker. No lane of the group loses lock, and
each gives its events again from its next marker on. At every other marker
that fails the misphase check the lane loses lock, as before. Lanes of the
group before the step that gave an event in an earlier round have moved the
timer at that round's close, and the lane at the place stays in phase with
them.

FIFO write
----------

``dsk_fifo_wr`` packs two consecutive realigned words and the marker flag
into a 51-bit entry: bits 24:0 hold the earlier word, bits 49:25 the later
one and bit 50 is set when either word holds the first bit of a marker. Bits
63:51 of the SRAM word are written as zero; in the design with the parity
change, bit 51 holds the parity (section FIFO parity). A global slot bit, the parity of the cycle count since the block
reset ended, makes even cycles write slots and odd cycles read slots in
every lane. One common write pointer, identical in all lane partitions and
in the skew partition, steps by one after each write slot. Entry ``e`` holds
realigned words ``2e`` and ``2e+1`` of the common word grid; the word
phase of a word is its place in the entry (0 or 1).

Each marker event carries the entry that receives the marker word, the word
phase of that word and the lane's realign offset R. A realigned word leaves
the realignment as soon as its last bit is in, so a lane with R = 0 writes
realigned word ``n`` one cycle earlier, one place earlier in the common word
grid, than a lane with R > 0 would. The skew arithmetic below therefore
counts R = 0 as 25, and the word skews and event times are those of the
grid. Every lane issues its events at the same fixed delay
after its realigned marker word, so event times differ exactly by the word
skew.

Skew, rounds and read addresses
-------------------------------

A **round** is the interval between two steps of the round phase. Every
marker event belongs to the round in which it arrives; one that arrives in
the cycle of the step belongs to the round that closes. A lane that loses
lock drops its event from the open round. The loss reaches the skew
partition up to three cycles after the lane sends the event of the marker
that ends its lock, so the round is judged three cycles after its step.
``dsk_skew_stamp`` hands the stamps over at the step, and ``dsk_skew_calc``
holds them and counts only the lanes that are still locked three cycles
later. A lane that has lost lock by then counts as a lane without an event
and as not locked, in the judgement of the round and in the decision to
move the timer alike. ``dsk_skew_stamp``
records, for each lane, whether it had an event in the round, the event's
time (an 18-bit cycle count, which spans a whole spacing), entry, word phase
and realign offset. For the round that a step ends, ``dsk_skew_calc``
computes:

* the **latest lane** L, the lane with an event whose time is last, ties
  going to the larger realign offset and then to the lower SerDes lane;
* each lane's **word skew** from its entry and word phase,
  ``S_i = (2 E_L + P_L - 2 E_i - P_i) mod 512``, which equals the difference
  of the event times ``t_L - t_i`` for every lane within capacity;
* each lane's **skew in bits** ``25 S_i + R_L - R_i``, saturated to 0xFFFE,
  or 0xFFFF for a lane with no event in the round;
* whether the round is **good**: all 16 lanes locked with an event in the
  round, every lane within capacity, the 16 numbers reported at the close
  valid and all different, and no locked lane's number changed since the
  close.

Capacity is judged from the event times, which span a whole spacing: a lane
with ``t_L - t_i > 508`` words (``CAPACITY_WORDS``) is **out of capacity**,
and its skew in bits is taken from the event times, saturated to 0xFFFE. The FIFO holds 256 entries
of two words, 512 cycles or 481.9 ns; 508 words leaves a read-after-write
margin of two entries for the read-address loop.

``dsk_rd_ctrl`` turns the skews of a good round into a read address and a
word phase per lane. The latest lane reads the entry written on the write
slot just before. A lane with even skew ``2m`` reads ``m`` entries behind;
one with odd skew ``2m+1`` reads ``m`` entries behind and passes its words
through one 25-bit delay register. The crossbar takes the map of the same
round, made of the numbers reported at its close.

Deskewed output
---------------

``dsk_valid`` rises when the new read addresses and map of a good round
have filled the pipeline, 21 cycles after the cycle of the step that closes
that round, or 22 when that cycle is a write slot. From then on one 400-bit
word leaves in every cycle, without gaps, until one of these happens:

* a lane loses lock, or a locked lane's reported number changes:
  ``dsk_valid`` falls within 16 cycles;
* a round closes that is not good: ``dsk_valid`` falls within 16 cycles of
  the close;
* a good round closes with a different skew or lane map: ``dsk_valid`` falls
  for the refill (at most 16 cycles) and rises again with the new setting.

While ``dsk_valid`` is 1, a round that closes good with the same skews and
map changes nothing, and:

* ``dsk_data[25j+24:25j]`` holds realigned words of the SerDes lane whose
  reported number is ``j``;
* consecutive valid cycles carry consecutive realigned words of every lane;
* all lanes carry the realigned words of one round's markers in the same
  cycle; in that cycle ``dsk_am`` is 1 and ``dsk_am_offset`` is ``5p``, the
  bit at which the markers start. In every other cycle both are 0.

While ``dsk_valid`` is 0, ``dsk_data`` carries no meaning and ``dsk_am`` and
``dsk_am_offset`` are 0.

Two limits follow from the marker rules. A lane that slips while locked
keeps its old alignment until its third missed marker, so for up to three
spacings its words stay in the output, shifted by the slip. And a skew of
more than half a spacing cannot be told from one in the neighbouring round.
At the standard spacing that is about 52 us, far beyond any link's skew, but
at the shortest test spacing (1,200 words) a skew above about 600 words is
judged against the wrong round.

Latency
-------

From the west pins to the east pins, a word of the latest lane takes 12
cycles (the bound is 13), counted from the cycle in which the last bit of a
realigned word is on ``rx_data`` to the cycle in which that word is on
``dsk_data``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Cycles
   * - Lane input register
     - ``dsk_lane``
     - 1
   * - Realign window and select
     - ``dsk_realign``
     - 2
   * - Pack, the first word waiting for the second
     - ``dsk_fifo_wr``
     - 2
   * - SRAM write, then read of the same entry on the next slot
     - ``dsk_sram_256x64``
     - 2
   * - Capture at the skew partition's west edge
     - ``dsk_skew``
     - 1
   * - Odd-skew word phase
     - ``dsk_rd_ctrl``
     - 1
   * - Crossbar, two stages
     - ``dsk_xbar``
     - 2
   * - East output register
     - ``dsk_out``
     - 1

The second word of an entry waits one cycle less than the first, so the
figure is the first word's.

The read-address loop runs from the skew partition's read-address register
to the lane partition's capture register, through the SRAM and back to the
skew partition's capture register. Its data leaves the lane partition
straight from the SRAM pins. The 13-cycle bound leaves no room to pipeline
it further.

Trigger
-------

``dsk_trigger`` watches three causes, each enabled in ``TRIG_CTRL``:

.. list-table::
   :header-rows: 1

   * - Bit of ``trig_cause``
     - Cause
     - Judged
   * - 0
     - lost lock
     - a lane goes from locked to unlocked
   * - 1
     - lane-map change
     - a locked lane's reported number changes between two valid values
   * - 2
     - skew outside the window
     - at a round close, the skew in bits of a lane with an event in the
       round exceeds ``SKEW_WINDOW``, or a lane is out of capacity (whatever
       the window); a lane without an event is not judged

Writing ``TRIG_ARM`` arms the trigger. An armed trigger fires on the first
cycle with an enabled cause: ``trig_fire`` is 1 for that one cycle,
``trig_cause`` shows every enabled cause present in it and holds it until
the next firing, and the trigger disarms. ``trig_fire`` comes 9 cycles
after the cycle in which the first bit of the marker that ends a lane's lock
is on ``rx_data``, and 13 cycles after the cycle of the step that closes a
round whose skew fires it. Causes are judged against the armed state before
a ``TRIG_ARM`` write takes effect: an event in the cycle of the write fires
only if the trigger was already armed, and the write then arms it again.

History
-------

``dsk_history`` writes one 256-bit snapshot per closed round into the two
256x128 SRAMs (lanes 0 to 7 in the first, 8 to 15 in the second), as a ring
of 256 entries. A snapshot holds the 16-bit skew in bits of every SerDes
lane. Recording runs from reset. When the trigger fires, the history writes
``TRIG_CTRL.POST`` more closed rounds, counting the round that is open when
it fires (a round that closes in the cycle of the firing is written even
with ``POST`` at 0), and then stops, so the ring holds the rounds before and after the
event. ``TRIG_STATUS`` shows the next entry to be written and the entry that
was next when the trigger fired. When the skew cause fires at a round close,
that round's snapshot is written first, so the entry named at the firing is
the one after the offending round, and the offending round is not one of
the ``POST`` rounds. A round that closed before the firing but whose
snapshot is still on its way is written too: ``TRIG_STATUS`` then names that
snapshot's entry, and the history stops ``POST`` + 1 entries after it.
Writing ``TRIG_ARM`` restarts recording.
Rounds close only while at least one lane is locked, so a dark lane never
stalls the history as long as another lane holds lock.

A software read of the history and a snapshot write can meet on the SRAMs.
The write goes first and the read is served after it, so a read of the entry
being written returns the new snapshot.

Resets and clocks
-----------------

``rst_n`` resets the block-clock domain and ``mgmt_rst_n`` the register
port. Each is released through a synchronizer in its own clock in
``u_rst_sync``, and a third brings ``mgmt_rst_n`` into the ``clk`` domain for
the clock-alive divider alone, so that the divider keeps running through a
long ``rst_n``. Every
control flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. The register port's read word is the one flop group
that ``rst_n`` leaves alone: an answer whose acknowledge is already crossing
to ``mgmt_clk`` when a block reset starts still carries the word that was
read. The synchronized block reset is re-registered to the
same depth (``RESET_STAGES``) in every partition and at the top, so all
partitions leave reset in the same cycle, which defines slot parity and the
write pointer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 64 ``clk`` cycles and 5 ``mgmt_clk`` cycles
     - lock, FIFO pointers, skew, trigger, history pointers, counters,
       timestamp and every configuration register (to its reset value)
     - the register port's state; SRAM contents
   * - ``mgmt_rst_n``
     - 5 ``mgmt_clk`` cycles, with ``clk`` running
     - the register port and its handshake, ``MGMT_STATUS``
     - every block-domain register, the data path and the trigger

Every configuration register has one copy, in the block-clock domain, so a
reset of either domain alone never leaves two copies that disagree, and a
read after ``rst_n`` shows the reset values in use. No port accepts a
transfer while the logic behind it is in reset: the register port raises no
``mgmt_ack`` while its own reset is active and serves a held request after
it, and an access to a block-domain register while the block domain is in
reset ends at once with the error result.

``clk`` is recovered from the line and can stop. The register port watches it
from the ``mgmt_clk`` domain, and never hangs: an access to a block-domain
register while ``clk`` is stopped ends with the error result, and
``MGMT_STATUS`` shows the clock state. The details are in the interface
document.

Scan
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode``
at 1. There are 23 chains: 4 per lane partition, 4 in the skew partition, 2
in the top's block-clock domain and 1 in its ``mgmt_clk`` domain. No chain
mixes clocks and none ends on a synchronizer's first stage. In release 1.4
every chain also ends on a flop that reset sets, so that ``scan_out`` is known
after reset whichever flop the location order puts last. Clock gates are
ASAP7 ``ICGx*`` cells behind ``dsk_clock_gate`` with their test enable on
``scan_en``. The scan flops are swapped in and the chains stitched by the
layout flow; the RTL declares the scan ports and ties their outputs low.

FIFO parity
-----------

The parity check comes as an engineering change on the signed-off lane
partition. In the base design, whose RTL is frozen, bit 51 of each entry is
written as zero and ``ev_lane_err`` is tied low inside ``dsk_lane``. The
change leaves the outline, the pins, the skew partition and the top as they
are, and adds no stage to the read loop. The rest of this section describes
the design with the change.

Each FIFO entry carries a parity bit in bit 51 of its SRAM word. At the write,
``dsk_fifo_wr`` sets bit 51 to the exclusive OR of bits 50:0, so bits 51:0 of
a stored word always hold an even number of ones. Bits 63:52 are still
written as zero and are not checked.

The lane partition checks a read when the lane's captured ``rd_en`` is 1 in
the read slot and the FIFO has been filled since the block reset. The FIFO
counts as filled once the common write pointer has reached entry 255 for the
first time after the reset, 511 cycles after the reset ends. Every
entry has then been written since the reset, so neither the power-up
contents of the SRAM nor the words that it keeps through a reset can count.
The skew partition enables no read that early, since a read needs a good
round and a good round needs every lane locked, at least two spacings after
the reset.

A checked read whose bits 51:0 hold an odd number of ones is a parity error.
It gives a pulse of one cycle on the lane's ``ev_lane_err``, in the second
cycle after the read slot, and the top counts it in ``LANE_ERRORS`` of that
SerDes lane (Bowfell-DSK interface, Register map). Nothing else changes. The
entry is delivered as it was read, flipped bit included, and ``dsk_valid``,
``dsk_data``, ``dsk_am``, the marker events and the trigger take no notice
of parity.

Each checked read of a bad entry counts once. While a setting holds, a lane
reads each entry once per pass of the write pointer, so a bad entry counts
once before it is overwritten 256 entries after its write. A new setting
that brings a larger word skew for a lane moves its read address back, and
entries that the lane has read already are read a second time. A bad entry
among them counts again. A smaller skew moves the address forward,
and the entries that it skips are not checked. Parity finds any odd number
of flipped bits in bits 51:0, the parity bit included, and misses an even
number.

.. list-table:: Parity registers of the lane partition
   :header-rows: 1

   * - Register
     - Copies
     - Set
     - Clears
   * - ``fifo_filled``
     - one per partition
     - when the write pointer is at entry 255
     - with the block reset
   * - ``read_checked``
     - one per lane
     - in the cycle after a read slot with ``rd_en`` captured and
       ``fifo_filled`` set
     - in every other cycle
   * - ``parity_error``
     - one per lane, driving ``ev_lane_err``
     - in the cycle after ``read_checked`` when the SRAM read data has odd
       parity
     - in every other cycle

The check hangs off the SRAM read pins beside the read data, so the
read-address loop and the 12-cycle latency keep their stages. Each of the
read pins 51:0 drives one gate input of the tree, besides ``rd_data`` for pins
50:0. The check samples the read pins at the end of the write slot after the
read, the one cycle in which they hold the entry read, because the SRAM's
read-before-write in that slot replaces them with the entry being
overwritten.

.. list-table:: Parity paths at synthesis, slow corner (ps)
   :header-rows: 1

   * - Path
     - Arrival
     - Slack
   * - SRAM clock to ``parity_error``, through the exclusive-OR tree and
       the read flag
     - 669
     - 214
   * - entry register to SRAM ``wd_in[51]``
     -
     - 299
   * - ``parity_error`` to the ``ev_lane_err`` pins, within the lane's
       300 ps
     -
     - 131
   * - SRAM clock to the ``rd_data`` pins, as before the change
     - 240
     - 92

The SRAM's clock-to-output delay does not depend on its load, so the extra
gate input leaves the ``rd_data`` timing unchanged. In the synthesis estimate
of the layout, which includes the wires, the margin of the ``rd_data`` path
falls from 6.7 ps to 6.5 ps. The first level of the tree belongs next to the
read pins, so that the branch to it adds little wire.
