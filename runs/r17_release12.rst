r17: release 1.2, the levels laid out again for area and power
==============================================================

Run r17 is one ``make signoff SIGNOFF_JOBS=7`` in a clean clone of commit
1bf5673 with an empty build folder, then ``make signoff-release`` in the same
clone. It built every layout product of the base, 1.0 and 1.1 and the three
levels of 1.2, ran the three 1.2 configurations with ``--record`` and the own
checks of 1.2. The before is run r16 (Runs, r16), which read the 1.1 layouts
of run r15.

Result
------

The whole sign-off took 111.5 minutes: the products 23 minutes, then
``dsk_lane_1v2`` (2,181 s) beside ``dsk_skew_1v2`` (2,303 s), then
``bowfell_dsk_1v2`` (2,864 s), then the own checks.

::

    SIGNOFF PASS dsk_lane_1v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dsk_skew_1v2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bowfell_dsk_1v2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 16 of 17 configurations and own checks passed

``record`` had nothing to compare, since the 1.2 configurations had no rows
in ``runs/signoff.csv``; this run wrote them. All three configurations gave
SIGNOFF PASS. Of the 14 own checks, 13 passed. ``cell-classes`` failed: it ran
the report of 1.1 as well, whose power tables come from the earlier
releases' sign-off runs, which ``make signoff`` no longer runs, and it
stopped on nine missing files of 1.1. That is a fault of the make target,
not of the layouts. Commit a04c065 makes the own check ``cell-classes-1v2``.
The mended check ran in the same clone after the release pass below, since
each release run empties the sign-off folder whose power table the check
reads; it read the release runs' tables, of the same layouts and workload,
and passed (exit 0): 2,297 hold buffers, the lane's, skew partition's and top's power summed by class to sign-off's figures.

``rebuild-check`` found the 21 netlists and DEFs of the base, 1.0 and 1.1
equal byte for byte to those of run r15, and ``rebuild-check-bad`` saw it
fail on a DEF with one cell moved.

``make signoff-release`` then ran the three configurations of 1.2 again with
``--release`` in the same clone, ``record`` included against the rows this
run had written:

::

    SIGNOFF PASS dsk_lane_1v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (2,002 s)
    SIGNOFF PASS dsk_skew_1v2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (2,375 s)
    SIGNOFF PASS bowfell_dsk_1v2: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (3400 s)

``make handoff-1v2`` then collected 39 files in ``build/handoff_1v2``.

Run r18 (Runs, r18) is the whole sign-off of the mended commit b729989: 17 of
17 on the same layouts, byte for byte, then the release bars on all three.

Before and after
----------------

Figures of 1.1 come from run r15 and the count of r16, those of 1.2 from this
run: sign-off for slack, power, IR drop and wire length, the own checks for
flat timing, SLVT share, hold buffers and spares, ``scripts/cell_classes.py``
on this run's DEFs for the cells by class.

============================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                        Lane 1.1         Lane 1.2         Skew 1.1         Skew 1.2         Top 1.1          Top 1.2
============================  ===============  ===============  ===============  ===============  ===============  ===============
Setup at SS (ps)              +31.6            +38.0            +44.6            +37.8            +45.8            +93.4
Hold at FF (ps)               +13.6            +7.5             +5.2             +5.6             +8.5             +8.4
Hold buffers                  1,153            325              5,514            934              830              63
Repair cells                  926              899              3,753            3,183            1,973            1,688
Of them ``rebuffer``          818              762              3,615            2,703            1,880            1,580
Port buffers                  471              475              1,859            1,859            911              920
Row ends and row taps         1,463            1,463            2,918            2,918            6,881            4,411
Spares                        9                156              0                273              0                104
Own cells, no fill            16,915           16,186           38,914           33,984           20,978           17,582
Power (mW)                    25.79            25.50            21.21            20.56            126.44           124.47
Internal / switching (mW)     16.25 / 2.90     16.08 / 2.81     12.01 / 3.61     11.54 / 3.41     0.96 / 0.92      0.88 / 0.90
Leakage (mW)                  0.642            0.609            0.595            0.602            0.170            0.160
Static IR drop                0.42%            0.38%            0.31%            0.28%            1.20%            1.18%
SLVT share                    7.69%            4.58%            8.78%            10.37%           8.42%            8.53%
Wire length (um)              103,873          99,018           364,614          357,080          125,062          129,860
Mutants caught                29 of 30         29 of 30         29 of 30         29 of 30         28 of 30         28 of 30
============================  ===============  ===============  ===============  ===============  ===============  ===============

The placed design holds 2,297 hold buffers with the four lane copies
counted (325 x 4 + 934 + 63), against 10,956 in 1.1 and the target of at most
3,650 (``targets-check``). The top's power of 124.47 mW meets the goal of
at most 125.4 mW in ``bowfell_dsk_1v2``. Its own cells draw 1.94 mW against
2.06 in 1.1, and the partitions 122.54 mW against 124.38.

Flat timing across the levels (``flat-timing``), in ps:

==============  ========  ========
Session         1.1       1.2
==============  ========  ========
SS func setup   +25.1     +31.4
SS func hold    +26.2     +24.7
FF func hold    +8.6      +7.9
FF func setup   +234.2    +260.9
==============  ========  ========

The worst flat setup path runs inside ``u_lane2``, from
``g_lane[3].u_search.mismatch[276]`` to ``found_offset[4]``, and the worst
FF hold path inside ``u_skew``, from ``u_calc.pair_lane[3][2]`` to
``u_calc.quad_lane[1][2]``. Every setup and hold figure of each level and
flat lies within 10 ps of its 1.1 figure or better. The static IR drops of
partition and top add up to 1.86% at most (FF, skew partition and top on
VSS), under 3%.

Where the cells went
--------------------

* **Skew partition.** The 816 ``rd_data`` bits now take a minimum input delay
  of 164 ps, from the SRAM's clock-to-output, and need no padding; they took
  2,580 hold buffers in 1.1. The hold cells left are delay cells on the
  marker inputs from the lane partitions and on the scan paths.
* **Lane partition.** ``rx_data`` still needs padding, since the chip's pins
  count from the top's mean clock and the lane's registers are clocked at
  their own. Its minimum input delay is -27 ps, against the -30 ps that the
  layout of 1.1 repaired to. Delay cells pad it with 199 cells, where 1.1
  took 492 buffers.
* **Top.** None of its 63 hold buffers sits between the skew partition's
  ``dsk_data`` pins and the ports, where 1.1 had 314. Its hold repair now pads
  only the ends that miss the margin, and these meet it, at +8.4 ps of hold
  for the top. The runs did not trace which setting of 1.1 padded them. The
  port bands keep their rows only at the
  pins, 412 of 978 on the west and 414 of 1,083 on the east, so the top has
  1,951 rows against 3,186 and 2,470 end cells and taps fewer.
* **Repair chains.** 65 cells in the lane, 736 in the skew partition and 308
  at the top came out with the worst slack unchanged.

How the layout of 1.2 was reached
---------------------------------

Each idea was judged after the clock tree and on the global routes, where
the hold and repair counts are known, on the development build of the same
commits, and the paths and counts were read before the next run. Hold
counts are the cells named ``hold<n>`` in the routed DEF unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Step
     - What was tried
     - Lane
     - Skew
     - Top
     - What the paths and counts showed
   * - 1.1 (r16)
     - minimum budgets of 0 ps, ``BUFx2`` and ``BUFx4`` hold chains
     - 1,153
     - 5,514
     - 830
     - 2,580 of the skew partition's on ``rd_data``, 492 of each lane's on
       ``rx_data``
   * - 1
     - measured minimum budgets, one per group of ports
     - 904
     - 2,922
     - 
     - ``rd_data`` needs no padding (164 ps); the lane's ``rx_data`` keeps
       475, since the top's ports are 0 ps from the top's mean
   * - 2
     - delay cells freed for every repair
     - 740
     - 3,359
     - 
     - setup repair took ``HB1xp67`` for buffers: the skew partition fell to
       -63 ps on the global routes, and the repair that followed padded 1,404
       more ends
   * - 3
     - delay cells for hold repair alone, only at ends that miss
     - 324
     - 1,604
     - 
     - at global route; still 763 added there after the padding of the tree
       step had been undone by setup repair
   * - 4
     - hold repair once, on the global routes
     - 321
     - 1,057
     - 
     - at global route
   * - 5
     - one line per bus, setup margin 10 ps in hold repair, top rows at the
       pins
     - 305
     - 983
     - 67
     - 2,270 in the placed design; 2,470 end cells and taps fewer at the top
   * - 6
     - sign-off timing of step 5
     - +21.3 / +6.8 ps
     - +30.9 / +6.8 ps
     - 
     - the lane's worst path ran from an SRAM to ``rd_data``: its clock buffer
       took 74 ps, not 35, so the SRAM was clocked 23 ps early in place of
       60. The skew partition's carried delay cells on ``hist_rd_req``
   * - 7
     - memory clock buffer at 75 ps, 25 ps of setup kept in hold repair
     - +38.0 / +7.5 ps
     - +37.8 / +5.6 ps
     - 
     - sign-off timing alone, then the layout of r17
   * - 8
     - repair chains with over 150 ps of slack taken out
     - 65 cells
     - 736 cells
     - 308 cells
     - the worst setup slack on the global routes did not move
   * - check
     - SRAMs on the registers' clock, no advance
     - 774
     - 1,022
     - 
     - the lane ended its global-route repair 72.5 ps short on the read loop
       (against 284 hold cells and met setup with the advance), so the
       earlier SRAM clock of 1.0 stays

Top mutant 31
-------------

Top mutant 31 of r15 and of this run sets bit 1 of ``check_pending``'s reset
value in a lane's lock state machine. It cannot change an output. The set
bit reaches ``check_now`` in the third cycle after the lane's reset, when the
lane is neither confirming nor locked, the only states that read
``check_now``: a marker is first found four cycles after reset, once the
first word has reached the oldest slot of the search window. After that the
two machines are in the same state. ``make mutant31-bmc``, the bounded check
of mutant 30 (the same change in release 1.0) run on the lane of 1.1, passes
to depth 10, which covers every run from a reset. No test can kill it, so it
has no pending row.

Report lines
------------

::

    pass bowfell_dsk hold buffers of the placed design: 2297 (dsk_lane 325, dsk_skew 934, bowfell_dsk 63, 4 lane copies), at most 3650
    pass dsk_lane spares: 156 spare cells in 12 groups, 1.22% of 12802 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew spares: 273 spare cells in 21 groups, 1.10% of 24816 synthesized cells, planned 0.8 to 1.5%
    pass bowfell_dsk spares: 104 spare cells in 8 groups, 1.04% of 9963 synthesized cells, planned 0.8 to 1.5%
    note dsk_lane utilization at 4_place: 54.58% of 9400 um2 of rows, ..., not judged: the netlist is a later release's
      on the outline of the freeze, and the target of 53% holds at the freeze
    equiv-1v2: the synthesized and routed netlists of every 1.2 level equivalent to the RTL of 1.1
    equiv-1v2-bad: the check found the changed gate of every level, as it must
    rebuild-check: 21 netlists and DEFs of 1.0 and 1.1 equal those of r15

The utilization targets of 53% and 48% hold at the RTL freeze, and the
freeze build keeps its judged 53.09% and 48.22%. The 1.2 lane holds the 1.1
netlist, 793 cells more than the freeze, and its spares on the freeze
outline, so the figure is noted and not judged.

Top layout
----------

.. image:: ../doc/images/bowfell_dsk_1v2.png
   :alt: Routed top of release 1.2

Generated from this run's top GDS by ``flow/gds_picture.py``.
