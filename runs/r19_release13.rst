r19: release 1.3, one whole sign-off of the repaired RTL
========================================================

Run r19 is one ``make signoff SIGNOFF_JOBS=7`` in a clean clone of commit
e8d265b with an empty build folder. Commit e8d265b holds the repair patch of
release 1.3 (``eco/rtl3.patch``), its bench (``eco/tb3.patch``), the
constraints of 1.3 with the SRAM derate and the composed budgets, and the
layout flow of 1.3 on the settings of 1.2. The release needed no ECO on the
databases of 1.2: the three levels were laid out again from the repaired
RTL.

Result
------

The whole sign-off took 155.3 minutes: the layout products of the base,
1.0, 1.1 and 1.3 first, then ``dsk_lane_1v3`` (2,570 s) beside
``dsk_skew_1v3`` (2,870 s), then ``bowfell_dsk_1v3`` (3,384 s), then the own
checks.

::

    Sign-off summary
      dsk_lane_1v3             SIGNOFF PASS dsk_lane_1v3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      dsk_skew_1v3             SIGNOFF PASS dsk_skew_1v3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      bowfell_dsk_1v3          SIGNOFF PASS bowfell_dsk_1v3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      flat-timing              passed (release 1.3 layouts)
      targets-check            passed (release 1.3 layouts)
      scan-shift-sim           passed (release 1.3 layouts)
      reset-xsim-netlist       passed (release 1.3 layouts)
      equiv-1v3                passed (release 1.3)
      equiv-1v3-bad            passed (release 1.3)
      eco3-bench-1v1           passed (release 1.3)
      eco3-slips               passed (release 1.3)
      budgets-1v3-check        passed (release 1.3)
      budgets-1v3-bad          passed (release 1.3)
      bench-section-check-1v3  passed (release 1.3)
      bench-section-check-1v3-bad passed (release 1.3)
      targets-recovery-bad     passed (release 1.3)
      cell-classes-1v3         passed (release 1.3)
      rebuild-check            passed (release 1.3)
      rebuild-check-bad        passed (release 1.3)
    signoff: 19 of 19 configurations and own checks passed

``record`` is not applicable in the whole sign-off, which writes the rows
(``--record``). ``make signoff-release`` was not run for 1.3.

Figures
-------

======================  ==============  ==============  ==============
Figure (sign-off, r19)  ``dsk_lane``    ``dsk_skew``    ``bowfell_dsk``
======================  ==============  ==============  ==============
Setup at SS (ps)        +63.2           +51.8           +113.9
Hold at FF (ps)         +8.1            +6.5            +4.8
Power (mW)              25.54           20.10           124.53
Static IR drop          0.38%           0.28%           1.18%
Wire length (um)        99,025          308,932         127,312
Mutants caught          28 of 30        29 of 30        29 of 30
Control mutants         17 of 20        20 of 20        16 of 20
Coverage, lines         99.3%           100%            99.7%
Coverage, branches      97.7%           100%            99.2%
Cells, synthesis        12,873          25,169          9,941
======================  ==============  ==============  ==============

The setup figures at SS through an SRAM rest on its typical view and are
estimates. Against release 1.2 (Runs, r17 and r18): setup +38.0 / +37.8 /
+93.4 ps, hold +7.5 / +5.6 / +8.4 ps, top power 124.47 mW. The top's hold
figure falls by 3.6 ps and the flat FF hold by 2.9 ps, since the SRAMs'
early delay is now derated to 0.70 in the partitions and in the flat timing.

Own checks of r19, report lines:

::

    pass bowfell_dsk hold buffers of the placed design: 2518 (dsk_lane 345, dsk_skew 1083, bowfell_dsk 55, 4 lane copies), at most 3650
    pass dsk_lane spares: 156 spare cells in 12 groups, 1.21% of 12873 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew spares: 273 spare cells in 21 groups, 1.08% of 25169 synthesized cells, planned 0.8 to 1.5%
    pass bowfell_dsk spares: 104 spare cells in 8 groups, 1.05% of 9941 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew+bowfell_dsk IR FF VSS: 0.609% + 0.860% = 1.469%, limit 3%
    pass dsk_lane SLVT share: 1029 of 15062 standard cells are SLVT, 6.83% against a limit of 28%, ...
    pass dsk_skew SLVT share: 2737 of 31119 standard cells are SLVT, 8.80% against a limit of 28%, ...
    pass bowfell_dsk SLVT share: 1049 of 13025 standard cells are SLVT, 8.05% against a limit of 28%, ...
    note dsk_lane utilization at 4_place: 54.78% of 9400 um2 of rows, ..., not judged: the netlist is a later release's
      on the outline of the freeze, and the target of 53% holds at the freeze
    cell-classes: release 1.3 places 2518 hold buffers (lane 4 x 345, skew 1083, top 55), within the 1.2 target of 3650
    equiv-1v3: the synthesized and routed netlists of every 1.3 level equivalent to the RTL of 1.3
    equiv-1v3-bad: the check found the changed gate of every level, as it must
    eco3-bench-1v1: every new case fails on the RTL of release 1.1 for its named reason
    eco3-slips: passed on build/eco3/rtl_offsets5
    min_budgets: 11 pairs compose, rd_addr 16/16, rd_en 16/16, rd_data 82/66, am_seen 23/8, am_entry 23/9, am_phase 23/8,
      am_offset 41/26, am_lock 42/27, am_lane 27/13, am_lane_valid 36/22, am_round_phase 5/5
    bench-section: every 1.3 description keeps the bench of eco/design_eco3.json
    scan: 23 passed, 0 failed
    xreset: 10 passed, 0 failed
    rebuild-check: 21 netlists and DEFs of 1.0 and 1.1 equal those of r15
    targets-recovery-bad: the check failed the layouts of 1.1, as it must

Flat timing (``flat-timing``, four sessions), in ps: SS func setup +44.7,
SS func hold +17.5, FF func hold +5.0, FF func setup +240.9, with the SRAM
derates of 1.3 (``constraints/1v3/flat``).

The cases of the repairs
------------------------

``eco3-bench-1v1`` ran the runs that hold the new cases on the RTL of 1.1,
where each failed for its named reason:

::

    eco3-bench-1v1: resets: BENCH FAIL SKEW_WINDOW reads 00005802 after a write of 00005802 that ended with the error result (request 1 mgmt_clk cycles from mgmt_rst_n, rst_n 24 clk cycles after it) (cycle 18155, resets)
    eco3-bench-1v1: regport: BENCH FAIL TRIG_STATUS 002d2d31 after a TRIG_ARM write that armed the trigger again at its firing (0.62 ns before the close): the history stopped (cycle 55570, regport)
    eco3-bench-1v1: regport: BENCH FAIL TRIG_STATUS 003a3b12 read 0.00 ns before the firing's edge shows fired, the firing named entry 59 with causes 100 (cycle 72373, regport)
    eco3-bench-1v1: regport: BENCH FAIL TRIG_STATUS 00686906 read 6.74 ns before the firing's edge shows fired, the firing named entry 105 with causes 001 (cycle 128155, regport)
    eco3-bench-1v1: regport: BENCH FAIL TRIG_STATUS 004e4f12 after POST lowered to 1 2.74 ns before the first counted close, the firing named entry 78 (cycle 96427, regport)
    eco3-bench-1v1: step_sweep: BENCH FAIL TRIG_STATUS 001c1e26 after a lost-lock firing with POST 0, lane 13 4 cycles after the step: 2 entries written from the named one (cycle 43484, step_sweep)
    eco3-bench-1v1: no_fit_place: BENCH FAIL phase 0, 1200 words: lane 0 after the step lost lock 1 times (cycle 99726, no_fit_place)
    eco3-bench-1v1: round_phase: BENCH FAIL AM_SPACING 30005, phase 0: lane 10, at bit 1 of the place, has 0004 in the snapshot of the round in which it lost lock (cycle 47582, round_phase)
    eco3-bench-1v1: slips: BENCH FAIL slip batch 0: lane 9 is not locked at cycle 24864, seven spacings after its first whole marker (cycle 24928, slips)

On the RTL of 1.3 the twelve runs passed in each of the three sign-off
configurations. The no-fit group after a step gave 0 losses in the group, 0
at the place and 0 lost-lock firings (``bench_after_step_group_losses``,
``bench_after_step_place_losses``, ``bench_after_step_lost_lock_firings``).
The slip run at 5 search offsets passed with a least margin of 1,108 cycles
to the bound of seven spacings.

The bench's time
----------------

The sign-off command noted that the twelve runs took 48 s (lane), 47 s
(skew) and 42 s (top) together, over the 40 s it asks for; the lane and
skew runs shared the machine with each other, the top run with CI. The bench
of 1.1 took 25.4 s. This is listed as open.

Mutants
-------

Survivors: lane 18 and 30, lane control 95, 96 and 100; skew 3; top 12 and
top control 90, 98, 102 and 106. Lane mutant 18 sits in the new R logic of
``dsk_realign`` (bit 1 of the constant in ``wrapped >= 5'(WORD_BITS - 5)``)
and changes the result only when a lane at the place takes R again from R
1, which no group of the bench drew. Commit 95a5d97 puts the first lane of
each no-fit group after a step at bit 1 of the place. On a copy of the RTL
with the constant changed, ``no_fit_place`` then fails with lanes 11 and 15
at the place losing lock. Run r20 (below) ran the three configurations'
bench, coverage and mutants with that bench.

Run r20: the bench of commit 95a5d97
------------------------------------

Run r20 is ``signoff run CONFIG --only lock,design,bench,coverage,mutants
-j 4`` on each of the three 1.3 configurations in a clean clone of commit
95a5d97, which adds the case that kills lane mutant 18. These groups need
only the sources, so no layout was built. All three passed every group run
(SIGNOFF PARTIAL, 5 passed each): lane 1,781 s, skew 1,618 s, top 2,299 s.

======================  ==============  ==============  ==============
Figure (r20)            ``dsk_lane``    ``dsk_skew``    ``bowfell_dsk``
======================  ==============  ==============  ==============
Mutants caught          29 of 30        29 of 30        29 of 30
Control mutants         17 of 20        20 of 20        16 of 20
Coverage, lines         99.3%           100%            99.7%
Coverage, branches      97.7%           100%            99.2%
======================  ==============  ==============  ==============

Lane mutant 18 is caught, and the survivors are otherwise those of r19. The
bench gave ``after_step_bit_one_retakes`` 5 and no loss in the no-fit groups
after a step. The sign-off command noted that the twelve runs took 46 s
together in each of the three runs, which shared the machine.

Layout pictures
---------------

Generated from this run's GDS by ``flow/gds_picture.py`` (``make
readme-picture-1v3``). The GDS of every level is byte for byte that of a
layout of the same commit in the working tree, from which the pictures were
drawn.

.. image:: ../doc/images/dsk_lane_1v3.png
   :alt: Routed lane partition of release 1.3

.. image:: ../doc/images/dsk_skew_1v3.png
   :alt: Routed skew partition of release 1.3

.. image:: ../doc/images/bowfell_dsk_1v3.png
   :alt: Routed top of release 1.3

CI
--

``.ci/run`` passed 25 of 25 steps on a clean clone of commit 3a1a9c7 with
an empty HOME, in 1,180 s, beside r19's top run. On a clean clone of commit 2b395f6,
which holds this record, it passed 25 of 25 in 1,120 s.

What was not run
----------------

The release bars (``make signoff-release``) were not run for 1.3. The
configurations of the base, 1.0, 1.1 and 1.2 were not signed off again;
the builds of 1.0 and 1.1 were compared byte for byte with r15's
(``rebuild-check``), and those of 1.2 were not rebuilt.
