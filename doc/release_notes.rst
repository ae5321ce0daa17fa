Bowfell-DSK release notes 1.0
=============================

Release 1.0 is the design of the RTL at commit 6c448a0 with the FIFO parity
change applied as an engineering change on the routed lane partition. The
figures below come from run r13 (Runs, r13): one ``make signoff`` in a clean
clone of commit 2901a43, with an empty build folder. Every configuration ran
on the bench of commit edb1ccb. The layouts and recorded figures are the
same, byte for byte, as those of runs r11 and r12.

Status
------

Signed off. One ``make signoff`` from a clean clone gave SIGNOFF PASS on
``dsk_lane``, ``dsk_skew``, ``bowfell_dsk``, ``dsk_lane_eco`` and
``bowfell_dsk_eco``, and the 13 own checks on the base and the ECO layouts
passed, with no rerun (run r13). Then ``make signoff-release`` in the same clone ran ``signoff run --release`` on every configuration: SIGNOFF PASS on all five, ``record`` included. The RTL is at commit
6c448a0 (the freeze of 76260cd and one change for design review DR-21 and
DR-22, see the implementation plan). Open items are below and in
``signoff/pending``; none of them fails a sign-off check.

Deliverables
------------

``make handoff`` collects the base design and ``make handoff-eco`` the
design with the parity change, each per level in its own folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (``build/handoff``)
     - With the parity ECO (``build/handoff_eco``)
   * - GDS of each level, partitions merged into the top
     - ``bowfell_dsk``, ``dsk_lane``, ``dsk_skew``
     - ``bowfell_dsk``, ``dsk_lane`` (changed), ``dsk_skew``
   * - LEF abstract of each partition
     - ``dsk_lane``, ``dsk_skew``
     - the same; the lane's pins and outline are unchanged
   * - Liberty per corner (SS, TT, FF), each written in a session of its own
     - every level
     - every level; the lane's and the top's views written again
   * - Netlist, SPEF per corner, SDC per mode (``func``, ``shift``)
     - every level
     - every level
   * - Flat netlist and flat timing reports (SS and FF, both modes)
     - the whole design
     - the whole design

The ECO's RTL and bench changes are patches (``eco/rtl.patch``,
``eco/tb.patch``), which make applies to copies, so the frozen RTL and its
bench still rebuild the base.

Changes since the first full pass
---------------------------------

* The standard's marker bytes (IEEE 802.3 Clause 119, Table 119-2): CM3 to
  CM5 are 0x65, 0xB5, 0xD9, and UM0 to UM5 are the 16 lane patterns (design
  review DR-21).
* A round lasts W cycles, and W + 1 while the phase is 4, and the lanes
  judge each marker against the round its event joins, so a healthy lane
  no longer relocks every five rounds (DR-22). The message model's steady
  check now passes with no fall of the output allowed.
* The FIFO parity ECO: bit 51 of each entry is the parity of bits 50:0,
  checked on enabled reads once the FIFO has been written through; a
  mismatch counts once in ``LANE_ERRORS`` and changes nothing else.
* The top stitches its scan chains by clock net, which cut its hold buffers
  from 1,909 to 603 at r10b and 830 at r11.
* ``make signoff`` orders its runs by what each reads and ends in a summary,
  and ``make signoff-release`` runs every configuration again with the
  release bars.

Known errata
------------

A lane at the place that fits no realign offset (specification, section
Realignment and the round phase) loses lock on the misphase check after each
lock, up to four times, until its marker of phase 4 moves the timer. Each
loss is counted in ``LOCK_LOSSES`` and judged by the trigger as a lost lock.
The bench of the step-grace change shows it on this release's RTL (run r14,
``make no-fit-place-1v0``): 12 losses of lock, all on the misphase check,
and 3 trigger firings over two cases, with the lanes settled 5 rounds after
their first lock. Release 1.1 removes it with step grace, except in the form
where the rest of the group lies just after the step (see the release notes
of 1.1).

A lane that fails the misphase check in the two cycles before a step has
already sent that marker's event, and its loss of lock reaches the skew
partition after the step. The closing round then counts the event of a lane
that has lost lock, and when it is the latest, within the guard, it moves the
timer, so the group's other lanes lose lock once (design review DR-35). The
widened ``step_sweep`` of the 1.1 bench fails on this release's RTL with
21,415 failed checks for this reason. Release 1.1 holds such an event back.

Open items
----------

Closed in this release:

* The standard's marker bytes (IEEE 802.3 Clause 119, Table 119-2) in the
  RTL and, typed again, in the bench's own package, which checks every row
  before any run (``bench-table-bad`` mistypes a row and the bench names it).
  Any two unique patterns differ in at least 8 of 12 nibbles
  (``um-distance``, with a bad input). The ``line_errors`` run puts every lane
  number on every SerDes lane and shows 3 wrong nibbles lock and decode
  while 4 do not.
* No periodic relock: rounds of W and W + 1 cycles and a phase copy two
  cycles ahead. The message model's steady check passes with no fall
  allowed (``make model-all``: 47 passed), and ``step_sweep`` holds a lane on
  every cycle from 8 before to 8 after a step for 10 rounds, with no loss
  of lock, relock or trigger; it fails on the earlier RTL.
* The FIFO parity ECO on the routed lane partition: proved equal to the
  patched RTL (``equiv-final-dsk_lane_eco``; the base netlist to the frozen
  RTL, ``equiv-final-dsk_lane``), 64 of 64 injected errors counted once, none
  on clean traffic, latency 12 cycles, 425 Gb/s with no gaps.
* ``make signoff`` orders its runs by what each reads, records each with
  ``--record``, and ends in a summary; ``make handoff`` and ``make handoff-eco``
  collect the views of the base and the ECO.
* The top's hold buffers, fixed at their cause (scan hops between gated and
  free branches of the tree): 1,909 at r09, 830 at r11 (run r10).
* One ``make signoff`` from a clean clone (run r13, commit 2901a43):
  SIGNOFF PASS on all five configurations and 13 of 13 own checks, with no
  rerun.
* The release bars: ``signoff run --release`` on each of the five
  configurations, in the same clone after the whole sign-off (``make
  signoff-release``, run r13): SIGNOFF PASS on all five.
* The integration notes carry the clock insertion, IR drop and scan chain
  figures of the release's layouts (r13).

Open (rows in ``signoff/pending`` where they name a check):

* ``realign-no-fit-place``: found by reasoning, a lane whose events would come
  W cycles after the step that opens their round fits no realign offset and
  can lose lock a few times until its event in the step cycle moves the
  timer. No bench run aims at that cycle.
* ``mutant30-equiv``: the equivalence tool leaves top mutant 30 undecided,
  and so did ABC's PDR on the bounded check's miter (stopped at 40 minutes)
  and ABC's dsec on the two lane partitions (``mutant30-dsec``, about 5
  minutes). The bounded check ``mutant30-bmc`` (depth 10, about 5 minutes)
  stands in and passes, and fails on a mutant that changes a port.
* ``eco-scan-flops``: the 9 flops that the ECO adds per lane partition are in
  no scan chain.
* Top mutant 11 survives in sign-off: it shows only at the 256th loss of
  lock. ``bench-lock-losses`` (1.23 million cycles, 29 to 44 s, outside the
  sign-off bench's time) kills it on a mutated copy (``bench-mutant-11``).
  Skew mutant 2 is argued equivalent at the pins, without a proof.
* The parity check misses an even number of flipped bits, and the bench
  does not reach a re-read or a skipped read after a new setting.
* ``bench-table-bad``, ``bench-mutant-11``, ``mutant30-bmc`` and
  ``mutant30-dsec-bad`` run outside CI (each needs a 9-minute bench build
  or a proof of minutes); each was seen to act as stated once, in this
  release's work.
