Bowfell-DSK release notes 1.2
=============================

Release 1.2 lays the three levels out again from the RTL of 1.1, with the
function of 1.1 unchanged, to take out cells that the design does not need
and to leave spare cells for the next change. The RTL, the bench, the
outline, the pins and their order, and the places of the SRAMs and
partitions are those of 1.1. The builds of 1.0 and 1.1 stay as they were,
byte for byte. The figures below come from run r17 (Runs, r17) and the
before from run r16 (Runs, r16). Run r18 (Runs, r18), the whole sign-off of
the release, built the same layouts byte for byte and gave the same figures.

Status
------

Signed off (run r18, Runs, r18). One ``make signoff SIGNOFF_JOBS=7`` from a
clean clone of commit b729989 gave SIGNOFF PASS on the three configurations
of 1.2, ``dsk_lane_1v2``, ``dsk_skew_1v2`` and ``bowfell_dsk_1v2``, and all
14 own checks passed, the rebuild check of 1.0 and 1.1 included: 17 of 17 in
109.3 minutes. ``make signoff-release`` in the same clone then gave SIGNOFF
PASS on all three with the release bars, ``record`` included, and ``make
handoff-1v2`` built its 39 files. An earlier whole sign-off, run r17 of
commit 1bf5673, had passed 13 of its 14 own checks: ``cell-classes`` failed
on a fault of its make target, which commit a04c065 mended. The configurations of 1.2
include the same locked limits, run the locked bench of 1.1 with its twelve
runs and goals, and add a goal of at most 125.4 mW on the top's power.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Minimum port budgets of the partitions (Bowfell-DSK partition
       budgets, section Minimum budgets)
     - 0 ps at every port, in both modes
     - the earliest arrival that each source gives, or the receiver's need,
       measured on the 1.1 layouts at FF, less 15 ps, one line per bus
   * - Hold repair
     - ``BUFx2`` and ``BUFx4`` chains, after the clock tree and again on the
       global routes
     - the delay cells ``HB1xp67`` to ``HB4xp67``, once on the global routes,
       only at ends that miss the margin, keeping 25 ps of setup
   * - Repair chains that shield no late path
     - kept
     - taken out on the global routes (65, 736 and 308 cells at the three
       levels)
   * - SRAM clocks
     - 60 ps before the registers' mean, planned with a 35 ps buffer
     - the same plan, with the buffer's real delay of 75 ps
   * - Top rows in the port bands
     - every row, with its end cells and taps
     - only the rows at a pin
   * - Spare cells
     - 9 per lane partition from the parity change, none elsewhere
     - 12 groups in each lane partition, 21 in the skew partition, 8 at the
       top, about 1% of each level's cells
   * - RTL, bench, ports, outline, pins, pin order, macro places, maximum
       budgets
     - 
     - unchanged

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (run r16 and r15 for 1.1, r17 for 1.2)
     - Release 1.1
     - Release 1.2
   * - Hold buffers in the placed design, four lane copies counted
     - 10,956
     - 2,297 (lane 325, skew 934, top 63); target at most 3,650
   * - Repair cells, lane / skew / top
     - 926 / 3,753 / 1,973
     - 899 / 3,183 / 1,688
   * - Row ends and taps of the top
     - 6,881
     - 4,411
   * - Spares, lane / skew / top
     - 9 / 0 / 0
     - 156 / 273 / 104
   * - Own cells without fill, lane / skew / top
     - 16,915 / 38,914 / 20,978
     - 16,186 / 33,984 / 17,582
   * - Top power at the sign-off workload
     - 126.44 mW
     - 124.47 mW; goal at most 125.4 mW
   * - Lane / skew power
     - 25.79 / 21.21 mW
     - 25.50 / 20.56 mW
   * - Setup at SS, lane / skew / top
     - +31.6 / +44.6 / +45.8 ps
     - +38.0 / +37.8 / +93.4 ps
   * - Hold at FF, lane / skew / top
     - +13.6 / +5.2 / +8.5 ps
     - +7.5 / +5.6 / +8.4 ps
   * - Flat timing, SS setup / SS hold / FF hold / FF setup
     - +25.1 / +26.2 / +8.6 / +234.2 ps
     - +31.4 / +24.7 / +7.9 / +260.9 ps
   * - Static IR drop, lane / skew / top
     - 0.42% / 0.31% / 1.20%
     - 0.38% / 0.28% / 1.18%
   * - SLVT share, lane / skew / top
     - 7.69% / 8.78% / 8.42%
     - 4.58% / 10.37% / 8.53%
   * - Wire length, lane / skew / top
     - 103,873 / 364,614 / 125,062 um
     - 99,018 / 357,080 / 129,860 um
   * - Latency, output rate, gaps; parity counts; ``no_fit_place``
     - 12 cycles, 425 Gb/s, 0; 64 of 64; 0 losses
     - the same
   * - Mutants caught, lane / skew / top
     - 29 / 29 / 28 of 30
     - 29 / 29 / 28 of 30

Every setup and hold figure of each level and flat lies within 10 ps of its
1.1 figure or better. The layouts of the base, 1.0 and 1.1 are those of run
r15, byte for byte (``rebuild-check``). The run record has the paths, the
experiments that led to the settings and the report lines (Runs, r17).

Deliverables
------------

``make handoff-1v2`` collects the views of release 1.2 in
``build/handoff_1v2``, beside those of the earlier releases: the GDS of every
level, the LEF abstracts, Liberty per corner written in a session each,
netlists, SPEF per corner, the SDC of each mode with the partitions'
minimum budgets of 1.2, and the flat timing reports.

Open items
----------

* The open items of release 1.1 stay open, since the function is that of
  1.1: ``no-fit-group-after-step`` (DR-23), ``miss-loss-event-at-step``
  (DR-36), ``lock-losses-past-a-byte`` and ``eco2-equiv-synth-bad`` (see the
  release notes of 1.1 and ``signoff/pending``).
* The lane's ``rx_data`` still takes 199 delay cells in each copy: the
  chip's pins count from the top's mean clock, and the lane's capture
  registers are clocked at their own.
* The utilization targets of 53% and 48% hold at the RTL freeze, and the
  1.2 floorplan check notes the placed lane's 54.58% without judging it.
* Top mutant 31 survives, as it did in 1.1. It cannot change an output
  (Runs, r17), so no test can kill it.
