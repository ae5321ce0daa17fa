Bowfell-DSK release notes 1.0
=============================

Release 1.0 is the design of the RTL at commit 6c448a0 with the FIFO parity
change applied as an engineering change on the routed lane partition. The
figures below come from run r11 and its follow-ups (Runs, r11), made from a
clean clone of the repository. The layouts come from the RTL of commit 6c448a0; the lane partition's runs used the bench of commits 92ea79f and c6899be, the skew partition's and both tops' the bench of commit edb1ccb.

Status
------

Status: every configuration has SIGNOFF PASS, but not from one ``make signoff``. The RTL is at commit 6c448a0
(the freeze of 76260cd and one change for design review DR-21 and DR-22,
see the implementation plan). Run r11 laid every level out from a clean
clone and ran the whole sign-off of the five configurations: ``dsk_lane``
SIGNOFF PASS, ``dsk_skew`` SIGNOFF PASS, ``bowfell_dsk``
SIGNOFF PASS, ``dsk_lane_eco`` SIGNOFF PASS and ``bowfell_dsk_eco``
SIGNOFF PASS. These verdicts did not come from one ``make signoff``: its
skew run failed on mutants and the ECO lane on one net's slew, and after
the fixes (commits c6899be and edb1ccb) those configurations and both tops
were run again with ``make signoff-CONFIG`` in the same clone and build
folder. The own checks pass on the base and the ECO layouts. Open items
are below and in ``signoff/pending``; see the runs index.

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
* ``make signoff`` orders its runs by what each reads and ends in a summary.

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

Open (rows in ``signoff/pending`` where they name a check):

* No single ``make signoff`` has given SIGNOFF PASS on all five
  configurations. In run r11 one ``make signoff`` from a clean clone gave
  SIGNOFF PASS on ``dsk_lane``; ``dsk_skew`` failed on mutants (25 of 30) and
  the ECO lane on the slew of one rerouted net. Both were fixed at their
  cause and run again with ``make signoff-CONFIG`` in the same clone and
  build; the lane runs used the bench before the skew runs were sharpened.
* ``signoff run --release`` ran on ``dsk_lane`` only (working tree, the same
  layouts): 28 checks passed and ``record`` failed, because the working
  tree's ``runs/signoff.csv`` still held the r09 figures (synthesis 11,648
  cells against 12,009). It was not run on the other four configurations
  for lack of time.
* ``realign-no-fit-place``: found by reasoning, a lane whose events would come
  W cycles after the step that opens their round fits no realign offset and
  can lose lock a few times until its event in the step cycle moves the
  timer. No bench run aims at that cycle.
* ``mutant30-equiv``: the equivalence tool leaves top mutant 30 undecided; the
  bounded check ``mutant30-bmc`` (depth 10, about 5 minutes) stands in and
  passes, and fails on a mutant that changes a port.
* ``eco-scan-flops``: the 9 flops that the ECO adds per lane partition are in
  no scan chain.
* Top mutant 11 survives in sign-off: it shows only at the 256th loss of
  lock. ``bench-lock-losses`` (1.23 million cycles, 29 to 44 s, outside the
  sign-off bench's time) kills it on a mutated copy (``bench-mutant-11``).
  Skew mutant 2 is argued equivalent at the pins, without a proof.
* The parity check misses an even number of flipped bits, and the bench
  does not reach a re-read or a skipped read after a new setting.
* The integration notes give the clock, IR and scan figures of the r09
  layouts (commit 91d20f8); r11 and r12 hold those of the release.
* ``bench-table-bad``, ``bench-mutant-11`` and ``mutant30-bmc`` run outside CI
  (each needs a 9-minute bench build or a 5-minute proof); each was seen to
  act as stated once, in this release's work.
