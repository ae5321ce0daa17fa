Bowfell-DSK release notes 1.4
=============================

Release 1.4 changes one rule of the lane partition's lock. Every lane of a
group now keeps its lock at the moved step that a lane at the place that fits
no realign offset causes. The release lays the three levels out again from
the changed RTL with the settings and constraints of 1.3. The one added
setting ends every scan chain on a flop that reset sets. The outline, the
pins and their order, the places of the SRAMs and partitions, the ports of
every level and the budgets are those of 1.3. The skew partition's netlist
and layout are those of 1.3, byte for byte. The figures below
come from run r22 (Runs, r22), the whole sign-off of the release.

Status
------

Signed off (run r22, Runs, r22). One ``make signoff SIGNOFF_JOBS=7`` from a
clean clone of commit e539484 gave SIGNOFF PASS on the three configurations
of 1.4, ``dsk_lane_1v4``, ``dsk_skew_1v4`` and ``bowfell_dsk_1v4``. All 16
own checks passed, the four-state reset check and the rebuild check of 1.0
and 1.1 included: 19 of 19 in 156.1 minutes. The configurations of 1.4
include the same locked limits, run the bench of 1.4 with its twelve runs,
and keep the goals of 1.2. The release bars (``make signoff-release``) were
not run for 1.4.

What changed
------------

A locked lane whose predicted marker is one phase behind its realign offset
now takes R again from that marker and keeps its lock (Specification, Step
grace). Only a moved step that steps the phase leaves a lane there. Every
lane whose previous marker joined the round of phase 4 that the old step
closed is then one phase behind. The patch is ``eco/rtl4.patch``, in the
lane partition only, with no port or register added.

.. list-table::
   :header-rows: 1

   * - Case (design review DR-23)
     - Release 1.3
     - Release 1.4
   * - A lane at the place that confirms in the step cycle of the round of
       phase 4, at the marker of the lane already at the place that moves
       the timer
     - it is not placed, so it fails the misphase check after the turn and
       loses lock once
     - it takes R again at its next marker and keeps its lock
   * - Lanes of the group before the old step that gave no event before
       the round of phase 4, with lanes at the place and a group after the
       step (``no-fit-group-both-sides``)
     - they lose lock once and lock again
     - they take R again and keep their lock
   * - A lane at the place alone, or with a group after the step only
     - takes R again and keeps its lock
     - the same

The data, the marker events, the trigger and the counters follow the
Specification's Step grace section. Nothing else seen at the ports changes.

The scan stitch of 1.4 ends every chain on a flop that reset sets
(Specification, Scan), so that ``scan_out`` is known after reset whichever
flop the location order puts last. The stitch finds those flops by
constant propagation with both resets held; at the top it leaves the 32
flops of ``u_regs.read_word`` unknown, which reset leaves alone by design.
The location order puts 32 of them last in the top's chain 21, so the rule
moves that chain's end 32 places, to ``u_regs.hist_rd_addr[7]``; every other
chain of every level already ended on a flop that reset sets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (run r19 for 1.3, r22 for 1.4)
     - Release 1.3
     - Release 1.4
   * - Setup at SS, lane / skew / top (estimates through the SRAMs)
     - +63.2 / +51.8 / +113.9 ps
     - +35.8 / +51.8 / +127.6 ps
   * - Hold at FF, lane / skew / top
     - +8.1 / +6.5 / +4.8 ps
     - +4.9 / +6.5 / +9.3 ps
   * - Flat timing, SS setup / SS hold / FF hold / FF setup
     - +44.7 / +17.5 / +5.0 / +240.9 ps
     - +29.8 / +17.5 / +7.0 / +248.1 ps
   * - Hold buffers in the placed design, four lane copies counted
     - 2,518 (lane 345, skew 1,083, top 55)
     - 2,473 (lane 333, skew 1,083, top 58); target at most 3,650
   * - Top / lane / skew power at the sign-off workload
     - 124.53 / 25.54 / 20.10 mW
     - 123.73 / 25.37 / 20.10 mW; goal at the top at most 125.4 mW
   * - Spares, lane / skew / top
     - 156 / 273 / 104
     - 156 / 273 / 104
   * - Cells, synthesis, lane / skew / top
     - 12,873 / 25,169 / 9,941
     - 12,935 / 25,169 / 9,941
   * - Own cells without fill, lane / skew / top
     - 16,525 / 34,037 / 17,436
     - 16,346 / 34,037 / 17,397
   * - Static IR drop, lane / skew / top; levels added
     - 0.38% / 0.28% / 1.18%; 1.47% at most
     - 0.28% / 0.28% / 1.18%; 1.54% at most
   * - SLVT share, lane / skew / top
     - 6.83% / 8.80% / 8.05%
     - 5.57% / 8.80% / 8.77%
   * - Latency, output rate, gaps; parity counts; ``no_fit_place``
     - 12 cycles, 425 Gb/s, 0; 64 of 64; 0 losses
     - the same, and 0 losses and 0 lost-lock firings in each of the three
       new forms
   * - Mutants caught, lane / skew / top
     - 28 / 29 / 29 of 30
     - 30 / 29 / 29 of 30
   * - Coverage of lines and branches, lane / skew / top
     - 99.3 / 97.7%, 100 / 100%, 99.7 / 99.2%
     - 99.3 / 97.5%, 100 / 100%, 99.7 / 99.2%
   * - Scan chains, lane partition; chain ends
     - 765 / 765 / 765 / 765
     - 762 / 762 / 762 / 762; every chain of every level ends on a flop
       that reset sets, and all 23 chains flush

The lane's setup figure falls by 27.4 ps against 1.3 and stays met. Its
worst path runs from ``u_lane_id.trial[0]`` to the enable of a clock gate
(+35.8 ps); the next end at the search's ``found_offset`` (+42.9 ps) and at
the new rule's ``u_realign.one_behind`` (+47.4 ps). None of them passes an
SRAM. The layouts of the base, 1.0 and 1.1 are those
of run r15, byte for byte (``rebuild-check``).

Tests
-----

The bench of 1.4 (``eco/tb4.patch``) adds three forms to ``no_fit_place``:

* form 1, a lane that confirms in the step cycle of the round of phase 4;
* form 2, lanes before the step that confirm in that round;
* form 3, such lanes one round earlier.

The bench keeps its twelve runs. ``make eco4-bench-1v3`` runs the new forms
on the RTL of 1.3, where all six groups fail for their named reasons: one
loss of lock per such lane. On 1.4 they show no loss and no lost-lock
firing. The slip run at 5 search offsets (``make eco4-slips``) passes 50 of
50 slip and class pairs, with a least margin of 1,108 cycles. The message
model takes the new rule, and ``make model-all`` passes 50 of 50; its two
lanes cannot tell the rules of 1.3 and 1.4 apart.

Deliverables
------------

``make handoff-1v4`` collects the views of release 1.4 in
``build/handoff_1v4``, in the layout of the earlier hand-offs, with the SDC
of each mode with the partitions' composed budgets of 1.3.

Known issues
------------

* The twelve runs of the bench of 1.4 took 49 s (lane and skew
  configurations) and 42 s (top) together in the sign-off runs of r22,
  against the 40 s that the sign-off command asks for: a note, not a failed
  check. The runs were timed on a machine running two sign-off runs side by
  side, and no unloaded figure was taken.
* Mutant survivors of r22, within the bars: lane control 94, 95 and 98;
  skew 3; top 12 (the class of ``lock-losses-past-a-byte``) and top control
  90, 98, 102 and 106. They were not analysed in this release.
* Weaknesses of the new bench: the cascade of form 2, in which lanes lost
  by the step take others with them, was not reproduced on 1.3, where only
  the added lanes lost lock; the ``TRIG_STATUS`` comparison stops in a group
  once that group has failed; and lanes 200 to 540 cycles before the step
  are not placed.
* The chain-end rule finds flops that reset sets by constant propagation
  in the layout tool with every input but the resets and scan controls
  unknown. It does not follow a flop that reset leaves unknown but traffic
  loads later; the four-state reset check judges the result.
* The release bars (``make signoff-release``) were not run for 1.4.
* The open items of earlier releases that 1.4 does not touch stay open:
  ``lock-losses-past-a-byte``, ``eco2-equiv-synth-bad`` and
  ``mutant30-equiv`` (see ``signoff/pending``). ``no-fit-group-both-sides``
  stays open for release 1.3 only.
* The utilization targets of 53% and 48% hold at the RTL freeze, and the
  1.4 floorplan check notes the placed lane's 54.65% without judging it.
