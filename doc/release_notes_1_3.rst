Bowfell-DSK release notes 1.3
=============================

Release 1.3 repairs six defects of the RTL of release 1.1 and restores two
timing checks that release 1.2 had weakened, and lays the three levels out
again from the repaired RTL with the settings of 1.2. The outline, the pins
and their order, the places of the SRAMs and partitions, the ports of every
level and the maximum budgets are those of 1.2. The builds of 1.0 and 1.1
stay as they were, byte for byte. The figures below come from run r19
(Runs, r19), the whole sign-off of the release.

Status
------

Signed off (run r19, Runs, r19). One ``make signoff SIGNOFF_JOBS=7`` from a
clean clone of commit e8d265b gave SIGNOFF PASS on the three configurations
of 1.3, ``dsk_lane_1v3``, ``dsk_skew_1v3`` and ``bowfell_dsk_1v3``, and all
16 own checks passed, the rebuild check of 1.0 and 1.1 included: 19 of 19 in
155.3 minutes. The configurations of 1.3 include the same locked limits,
run the bench of 1.3 with its twelve runs, and keep the goals of 1.2. The
release bars (``make signoff-release``) were not run for 1.3. Commit
95a5d97, after the sign-off, adds a case to the bench that kills lane mutant
18; run r20 ran the bench, coverage and mutants of the three configurations
with it (Runs, r19).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Defect or check
     - Release 1.1 and 1.2
     - Release 1.3
   * - A lane that slips while locked, at 5 search offsets (Specification,
       Marker search and lock)
     - the residue class steps once per spacing, and a marker that meets
       the step in the cycle of the step at some markers and in the cycle
       after it at others skips one class for good: some slips of 51 to 71
       bits never relock
     - the class steps every spacing and two words, so a marker meets every
       class within six markers and the lane relocks within seven spacings
   * - A block write taken as ``rst_n`` ends after ``mgmt_rst_n``
       (Interface, Register port)
     - answered with the error result and still performed
     - never performed: the block side serves only a request that it has
       seen low since its reset ended
   * - A ``TRIG_ARM`` write in the cycle of a cause, and ``TRIG_STATUS`` in
       the cycle of ``trig_fire`` (Interface, Requests that meet)
     - the firing stops the history although the trigger is armed again;
       ``TRIG_STATUS`` shows a firing's causes with the previous firing's
       entry for one cycle
     - the history keeps recording; ``TRIG_STATUS`` takes the trigger's
       state and the entry in the same cycle, the one after ``trig_fire``
   * - The history's stop when its count ends in the cycle of a pending
       snapshot's write (Specification, History)
     - one round too many is written
     - the stop does not wait for a snapshot written in that cycle
   * - A no-fit group just after a step (design review DR-23)
     - 13 or 14 lanes lose lock once
     - the moved step steps the phase and the lane at the place takes R
       again; no lane loses lock
   * - The event of a third missed marker just before a step (DR-36)
     - kept in the closing round, where it can move the timer
     - dropped: each round is judged three cycles after its step, with the
       lanes still locked then
   * - SRAM early delay (Bowfell-DSK partition budgets, section Minimum
       budgets of release 1.3)
     - derated to 0.90 in the lane's constraints (0.95 in the measured
       arrivals); hold of the skew partition's ``rd_data`` registers rests on
       the typical view
     - derated to 0.70, under the kit's own FF spread of 0.72 and 0.71, in
       both partitions and in the flat timing
   * - Minimum budgets between the partitions
     - each side from the other side's measurement less 15 ps, so the pairs
       do not compose (``rd_data`` guaranteed from 40 ps, assumed from
       164 ps)
     - each pair shares its measured slack and composes, which the generator
       checks (``rd_data`` 82 and 66 ps)

A round's results now come three cycles later than in 1.1 and 1.2: the
snapshot 11 cycles after the close, a skew firing 13 cycles after it, and
the rise of ``dsk_valid`` 21 cycles after a good close (22 when the close is
a write slot). ``SKEW_WINDOW`` is taken in the cycle of the close, as the
interface states.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (run r17 and r18 for 1.2, r19 for 1.3)
     - Release 1.2
     - Release 1.3
   * - Setup at SS, lane / skew / top (estimates through the SRAMs)
     - +38.0 / +37.8 / +93.4 ps
     - +63.2 / +51.8 / +113.9 ps
   * - Hold at FF, lane / skew / top
     - +7.5 / +5.6 / +8.4 ps, SRAM early derate 0.90 in the lane
     - +8.1 / +6.5 / +4.8 ps, SRAM early derate 0.70
   * - Flat timing, SS setup / SS hold / FF hold / FF setup
     - +31.4 / +24.7 / +7.9 / +260.9 ps
     - +44.7 / +17.5 / +5.0 / +240.9 ps, with the SRAM derates
   * - Hold buffers in the placed design, four lane copies counted
     - 2,297; target at most 3,650
     - 2,518 (lane 345, skew 1,083, top 55)
   * - Top power at the sign-off workload
     - 124.47 mW; goal at most 125.4 mW
     - 124.53 mW
   * - Lane / skew power
     - 25.50 / 20.56 mW
     - 25.54 / 20.10 mW
   * - Spares, lane / skew / top
     - 156 / 273 / 104
     - 156 / 273 / 104
   * - Cells, synthesis, lane / skew / top
     - 12,802 / 24,816 / 9,963 (1.1)
     - 12,873 / 25,169 / 9,941
   * - Own cells without fill, lane / skew / top
     - 16,186 / 33,984 / 17,582
     - 16,525 / 34,037 / 17,436
   * - Static IR drop, lane / skew / top; levels added
     - 0.38% / 0.28% / 1.18%; 1.86% at most
     - 0.38% / 0.28% / 1.18%; 1.47% at most
   * - SLVT share, lane / skew / top
     - 4.58% / 10.37% / 8.53%
     - 6.83% / 8.80% / 8.05%
   * - Latency, output rate, gaps; parity counts; ``no_fit_place``
     - 12 cycles, 425 Gb/s, 0; 64 of 64; 0 losses
     - the same, and 0 losses and 0 lost-lock firings in the no-fit group
       after a step
   * - Mutants caught, lane / skew / top
     - 29 / 29 / 28 of 30
     - 28 / 29 / 29 of 30
   * - Coverage of lines and branches, lane / skew / top
     - 100 / 99.1%, 100 / 100%, 99.8 / 99.6%
     - 99.3 / 97.7%, 100 / 100%, 99.7 / 99.2%

The layouts of the base, 1.0 and 1.1 are those of run r15, byte for byte
(``rebuild-check``).

Tests
-----

Each repair has a case in the bench of 1.3 (``eco/tb3.patch``), and each
case fails on the RTL of 1.1 for its named reason (``make eco3-bench-1v1``)
and passes on that of 1.3: ``resets`` for the register port, ``regport`` for
the trigger, ``TRIG_STATUS`` and the lowered ``POST``, ``step_sweep`` for the
history's stop, ``no_fit_place`` for DR-23 and ``round_phase`` for DR-36.
The slip run at 5 search offsets (``make eco3-slips``) builds a copy of the
RTL with the package at 5 offsets and passes 50 of 50 slip and class pairs
on 1.3, with a least margin of 1,108 cycles to the bound of seven spacings.
The message model gains the two rules of the DR-23 cure and a check that
finds the form on the rules of 1.1.

Deliverables
------------

``make handoff-1v3`` collects the views of release 1.3 in
``build/handoff_1v3``, in the layout of the earlier hand-offs, with the SDC
of each mode with the partitions' composed budgets of 1.3.

Open items
----------

* The twelve runs of the bench of 1.3 took 42 to 48 s together in the
  sign-off runs of r19, against the 40 s that the sign-off command asks for;
  the bench of 1.1 took 25.4 s. The runs were timed on a shared machine.
* ``no-fit-group-both-sides`` (found by reasoning, no run): a group with
  lanes on both sides of the step whose timer is moved by its lane at the
  place keeps the phase of the lanes after the step, and the lanes before it
  lose lock once. In the DR-23 form the skew cause can still fire once.
* Lane mutant 18 of r19 survived the signed-off bench; commit 95a5d97 adds
  the case that kills it (run r20). Lane mutant 30, lane control mutants 95,
  96 and 100, skew mutant 3, top mutant 12 and top control mutants 90, 98,
  102 and 106 survive, within the bars.
* The release bars (``make signoff-release``) were not run for 1.3.
* The open items of 1.1 that 1.3 does not touch stay open:
  ``lock-losses-past-a-byte`` and ``eco2-equiv-synth-bad`` (see
  ``signoff/pending``). ``no-fit-group-after-step`` (DR-23) and
  ``miss-loss-event-at-step`` (DR-36) stay open for releases 1.0 to 1.2.
* The utilization targets of 53% and 48% hold at the RTL freeze, and the
  1.3 floorplan check notes the placed lane's 54.78% without judging it.
