r15: one whole sign-off of the seven configurations of releases 1.0 and 1.1
============================================================================

Run r15 cloned commit fb747e2 into an empty build folder (a clone at the
project's own place, so that the lock check compares the locked limits) and
ran ``make signoff SIGNOFF_JOBS=7``: synthesis, every layout, the parity ECO
of release 1.0, the step-grace ECO of release 1.1 on the routed lane
partition of 1.0, both tops, the seven configurations in the order of their
reads (two side by side), the own checks on the base, 1.0 and 1.1 layouts,
and the summary. Nothing was run again. It then ran ``make handoff``,
``make handoff-eco`` and ``make handoff-eco2``, and ``make
signoff-release-eco2 SIGNOFF_JOBS=14``, which runs the two configurations of
release 1.1 again with ``signoff run --release``.

How the run went
----------------

#. 20:37 to 20:52: synthesis and every layout stage, both ECOs and both ECO
   tops. The netlists and DEFs of the base levels and of release 1.0 are
   byte for byte those of run r13, and the lane partition of 1.1 is byte
   for byte the one of the working build that the frozen table was written
   from.
#. 20:52 to 23:04: ``dsk_lane`` (1,285 s) and ``dsk_skew`` (1,810 s), then
   ``dsk_lane_eco`` (1,440 s) and ``bowfell_dsk`` (2,582 s), then
   ``dsk_lane_eco2`` (2,123 s), ``bowfell_dsk_eco`` (2,123 s) and
   ``bowfell_dsk_eco2`` (2,797 s). Every run recorded its figures with
   ``--record``. ``runs/signoff.csv`` kept every row of the five
   configurations of 1.0 as committed (the figures of r11 and r13) and
   gained the rows of the two configurations of 1.1, which are committed
   with this record.
#. The own checks: 9 on the base layouts, 4 on those of 1.0 and 4 on those
   of 1.1, then the summary: 24 of 24.
#. The three hand-offs: 39 files each.

Excerpt of ``build/signoff_logs/summary.txt``::

    Sign-off summary
      dsk_lane               SIGNOFF PASS dsk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      dsk_skew               SIGNOFF PASS dsk_skew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      bowfell_dsk            SIGNOFF PASS bowfell_dsk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      dsk_lane_eco           SIGNOFF PASS dsk_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      bowfell_dsk_eco        SIGNOFF PASS bowfell_dsk_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
      dsk_lane_eco2          SIGNOFF PASS dsk_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      bowfell_dsk_eco2       SIGNOFF PASS bowfell_dsk_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
      flat-timing            passed (with step grace)
      targets-check          passed (with step grace)
      scan-shift-sim         passed (with step grace)
      reset-xsim-netlist     passed (with step grace)
    signoff: 24 of 24 configurations and own checks passed

Before and after the step-grace change
--------------------------------------

The figures of 1.0 are those of r15, which equal r13's. "Lane" is the lane
partition, "top" the top with four of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``no_fit_place``: losses of lock, misphase relocks, firings, falls of
       ``dsk_valid``
     - 12, 12, 3, 0 (run r14, ``make no-fit-place-1v0``)
     - 0, 0, 0, 0 (bench of ``dsk_lane_eco2`` and ``bowfell_dsk_eco2``)
   * - ``no_fit_place``: markers in step grace, rounds to settle
     - 0, 5
     - 7, 5
   * - ``step_sweep`` of the 1.1 bench
     - fails, 21,415 checks (DR-35)
     - passes
   * - Setup at SS, lane / top
     - +33.6 / +83.0 ps
     - +31.6 / +45.8 ps
   * - Hold at FF, lane / top
     - +13.6 / +8.5 ps
     - +13.6 / +8.5 ps
   * - Flat timing, SS setup / SS hold / FF hold / FF setup (func)
     - +34.5 / +26.2 / +8.9 / +235.1 ps
     - +25.1 / +26.2 / +8.6 / +234.2 ps
   * - Static IR drop, lane / top (sign-off)
     - 0.41% / 1.19%
     - 0.42% / 1.20%
   * - Static IR drop, levels added, worst rail (own analysis)
     - 1.62%
     - 1.62% (lane and top 1.571% at FF VSS)
   * - Lane cells, synthesis
     - 12,423
     - 12,802
   * - Lane standard cells, routed, without fill and taps
     - 14,915
     - 15,452
   * - SLVT share, lane / skew / top
     - 5.87% / 8.78% / 8.42%
     - 7.69% / 8.78% / 8.42%
   * - Lane power (sign-off, workload)
     - 25.75 mW
     - 25.79 mW
   * - Top power (sign-off, workload)
     - 126.26 mW
     - 126.44 mW
   * - Scan chains of a lane partition
     - 756 / 757 / 757 / 757, 9 flops outside
     - 756 / 757 / 758 / 765, none outside
   * - Mutants caught, lane / top
     - 29 of 30 / 28 of 30
     - 29 of 30 / 28 of 30
   * - Coverage, lane lines / branches
     - 100% / 99.0%
     - 100% / 99.1%
   * - Coverage, top lines / branches
     - 99.8% / 99.5%
     - 99.8% / 99.6%

The top's worst setup path in 1.1 runs from the skew partition's
``am_round_phase`` port to the lane partition's, which now feeds the
selection of the event test as well as the phase registers. It keeps 45.8
ps.

The ECO stage changed 44 endpoints (11 per lane: ``am_seen`` and the five
bits each of ``next_offset`` and ``next_start`` of ``dsk_realign``), added
696 cells, removed the 282 cells of the old cones, used no spare cell, swapped
the 9 parity flops to scan flops and stitched each into the nearest chain
link (0 to 2.7 um of extra wire), and rerouted 905 nets. The frozen check of
``dsk_lane_eco2`` against the 1.0 database found exactly the listed
changes: 282 cells removed and 3 parity flops moved.

Survivors at the top of 1.1: mutant 13, ``u_counters.g_lane[9].u_losses.count[9]``
stuck at 1 (no sign-off run takes ``LOCK_LOSSES`` past 255), and mutant 31, a
reset constant of ``check_pending`` in one lane's lock state machine. The
control draw has 17 of 20 caught.

Release bars
------------

``make signoff-release-eco2 SIGNOFF_JOBS=14`` in the same clone, after the
whole sign-off, ran ``signoff run --release`` on the two configurations of
1.1, one after the other: ``dsk_lane_eco2`` in 1,182 s and
``bowfell_dsk_eco2`` in 1,763 s. It records nothing, so its record check
compared the figures that the whole sign-off had recorded.

Excerpt of ``build/signoff_release_logs/summary.txt``::

    Release bars
      dsk_lane_eco2          SIGNOFF PASS dsk_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
      bowfell_dsk_eco2       SIGNOFF PASS bowfell_dsk_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-release: 2 of 2 configurations passed the release bars

The release pass of the five configurations of 1.0 was not run again: their
layouts, netlists and recorded figures are those of run r13, whose release
pass gave SIGNOFF PASS on all five.
