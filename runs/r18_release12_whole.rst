r18: release 1.2, one whole sign-off of the mended commit
=========================================================

Run r18 is one ``make signoff SIGNOFF_JOBS=7`` in a clean clone of commit
b729989 with an empty build folder, then ``make signoff-release
SIGNOFF_JOBS=7`` and ``make handoff-1v2`` in the same clone. Commit b729989
holds the mended ``cell-classes-1v2`` own check (commit a04c065) that run r17
(Runs, r17) failed on. The commits after it up to this record change only
documents, the layout pictures and their make target
(``readme-picture-1v2``), which no sign-off step reads.

Result
------

The whole sign-off took 109.3 minutes: the layout products of the base, 1.0,
1.1 and 1.2 first, then ``dsk_lane_1v2`` (2,046 s) beside ``dsk_skew_1v2``
(2,372 s), then ``bowfell_dsk_1v2`` (2,810 s), then the own checks.

::

    Sign-off summary
      dsk_lane_1v2             SIGNOFF PASS dsk_lane_1v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      dsk_skew_1v2             SIGNOFF PASS dsk_skew_1v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      bowfell_dsk_1v2          SIGNOFF PASS bowfell_dsk_1v2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      flat-timing              passed (release 1.2 layouts)
      targets-check            passed (release 1.2 layouts)
      scan-shift-sim           passed (release 1.2 layouts)
      reset-xsim-netlist       passed (release 1.2 layouts)
      equiv-1v2                passed (release 1.2)
      equiv-1v2-bad            passed (release 1.2)
      budgets-check            passed (release 1.2)
      budgets-bad              passed (release 1.2)
      bench-section-check      passed (release 1.2)
      bench-section-check-bad  passed (release 1.2)
      targets-recovery-bad     passed (release 1.2)
      cell-classes-1v2         passed (release 1.2)
      rebuild-check            passed (release 1.2)
      rebuild-check-bad        passed (release 1.2)
    signoff: 17 of 17 configurations and own checks passed

``make signoff-release`` then ran the three configurations again with
``--release`` in the same clone, ``record`` included against the rows of
``runs/signoff.csv``, in 94.7 minutes (the two partitions side by side, then
the top):

::

    SIGNOFF PASS dsk_lane_1v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (2,192 s)
    SIGNOFF PASS dsk_skew_1v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (2,601 s)
    SIGNOFF PASS bowfell_dsk_1v2: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (3,080 s)
    signoff-release: 3 of 3 configurations passed the release bars

``make handoff-1v2`` then collected 39 files in ``build/handoff_1v2``.

``record`` is not applicable in the whole sign-off, which writes the rows
(``--record``); it is judged in the release pass. The rows that r18 wrote are
those that r17 wrote, so ``runs/signoff.csv`` did not change.

The same layouts as r17
-----------------------

Every 1.2 layout of r18 is byte for byte that of r17: the routed DEF and the
GDS of each level have the same MD5 sums in both clones. The figures of the
before-and-after table in Runs, r17 therefore stand for r18, and sign-off
gave the same ones:

======================  ==============  ==============  ==============
Figure (sign-off, r18)  ``dsk_lane``    ``dsk_skew``    ``bowfell_dsk``
======================  ==============  ==============  ==============
Setup at SS (ps)        +38.0           +37.8           +93.4
Hold at FF (ps)         +7.5            +5.6            +8.4
Power (mW)              25.50           20.56           124.47
Static IR drop          0.38%           0.28%           1.18%
Wire length (um)        99,018          357,080         129,860
======================  ==============  ==============  ==============

Own checks of r18, report lines:

::

    pass bowfell_dsk hold buffers of the placed design: 2297 (dsk_lane 325, dsk_skew 934, bowfell_dsk 63, 4 lane copies), at most 3650
    pass dsk_lane spares: 156 spare cells in 12 groups, 1.22% of 12802 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew spares: 273 spare cells in 21 groups, 1.10% of 24816 synthesized cells, planned 0.8 to 1.5%
    pass bowfell_dsk spares: 104 spare cells in 8 groups, 1.04% of 9963 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew+bowfell_dsk IR FF VSS: 0.568% + 1.295% = 1.862%, limit 3%
    pass dsk_lane SLVT share: 674 of 14723 standard cells are SLVT, 4.58% against a limit of 28%, ...
    pass dsk_skew SLVT share: 3222 of 31066 standard cells are SLVT, 10.37% against a limit of 28%, ...
    pass bowfell_dsk SLVT share: 1123 of 13171 standard cells are SLVT, 8.53% against a limit of 28%, ...
    note dsk_lane utilization at 4_place: 54.58% of 9400 um2 of rows, ..., not judged: the netlist is a later release's
      on the outline of the freeze, and the target of 53% holds at the freeze
    summary bowfell_dsk hold 63 repair 1688 rebuffer 1580 port 920 row_ends 3902 row_taps 509 spares 104 own 17582
    cell-classes: release 1.2 places 2297 hold buffers (lane 4 x 325, skew 934, top 63), within the 1.2 target of 3650
    equiv-1v2: the synthesized and routed netlists of every 1.2 level equivalent to the RTL of 1.1
    equiv-1v2-bad: the check found the changed gate of every level, as it must
    min_budgets: 7 files agree with the arrivals
    budgets-bad: the generator failed every bad input, for the reason it names
    bench-section: every 1.2 description keeps the bench of eco/design_eco2.json
    scan: 23 passed, 0 failed
    xreset: 10 passed, 0 failed
    rebuild-check: 21 netlists and DEFs of 1.0 and 1.1 equal those of r15
    rebuild-check-bad: the check failed the moved cell, as it must
    targets-recovery-bad: the check failed the layouts of 1.1, as it must

Flat timing (``flat-timing``, four sessions, 33 s), in ps: SS func setup
+31.4, SS func hold +24.7, FF func hold +7.9, FF func setup +260.9, as in
r17. The worst FF hold path runs inside ``u_skew``, from
``u_calc.pair_lane[3][2]`` to ``u_calc.quad_lane[1][2]``.

Layout pictures
---------------

Generated from this run's GDS of each level by ``flow/gds_picture.py``
(``make readme-picture-1v2``). The lane partition shows its four FIFO SRAMs
on the south edge, the skew partition its two history SRAMs on the east
edge, the top its four lane partitions stacked on the west and the skew
partition on the east.

.. image:: ../doc/images/dsk_lane_1v2.png
   :alt: Routed lane partition of release 1.2

.. image:: ../doc/images/dsk_skew_1v2.png
   :alt: Routed skew partition of release 1.2

.. image:: ../doc/images/bowfell_dsk_1v2.png
   :alt: Routed top of release 1.2

CI
--

``.ci/run`` passed 21 of 21 steps on a clean clone of commit 1cd0792 with an
empty HOME, in 1,208 s, while the release pass of the top ran beside it.

What was not run
----------------

The seven configurations of the base, 1.0 and 1.1 were not signed off again
(``make signoff-earlier``); their layouts were rebuilt and compared byte for
byte with r15's instead (``rebuild-check``).
