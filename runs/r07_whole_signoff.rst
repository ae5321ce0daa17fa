r07 and r08: whole sign-off of every level
===========================================

r07 is the first whole ``signoff run`` of each level, on the layouts that
``make final`` built in ``build/`` from the RTL of commit 76260cd. The lane
partition ran on the layout of commit fd9494b, the skew partition and the
top on that of commit fa74207; the lane's DEF is the same in both. The bench
files were those of commit 06bef78 with the working changes that became the
next bench commit.

.. list-table:: r07 verdicts
   :header-rows: 1

   * - Level
     - Verdict
     - Failed checks
   * - ``dsk_lane``
     - SIGNOFF FAIL, 25 passed
     - mutants (16 of 30), gatesim
   * - ``dsk_skew``
     - SIGNOFF PASS, 27 passed
     -
   * - ``bowfell_dsk``
     - SIGNOFF FAIL, 24 passed
     - mutants (pending row left with nothing under it), structure,
       crossings, electrical, levels

The misses, by class:

Function
   The lane partition's gate-level runs failed in two ways. From random
   start seed 3 the skew partition's RTL assertions fired at 2 ns, because a
   random reset synchronizer pulsed reset for one cycle and turned the
   checks on; they now wait for 16 cycles of reset (commit 76260cd had
   waited for one). From every random start the ``regport`` run failed:
   its fine ``TRIG_ARM`` sweep walked away from the boundary it was looking
   for. The lane partition's own mutants caught 16 of 30: the survivors are
   single nibble compares of the marker search and the lane-number check,
   which no run with exactly 3 and 4 bad nibbles at that offset tells apart.

Crossings
   The top listed only its resets. The register port's synchronizers, the
   held access and the read word taken on a synchronized request or
   acknowledge, and the tied ``ev_lane_err`` outputs of the lane partitions
   now have entries with their schemes.

Structure
   ``mgmt_wdata[31:22]`` reach no register. They are allowed with that
   reason.

Electrical
   811 ports met the partitions' pins with no buffer, since the top's pins
   faced the partitions' pins across the die margin with nothing between.
   ``scan_mode`` reached ``u_lane2`` and ``u_lane3`` with 326 ps of slew
   against 320 ps.

Levels
   The lane partition's GDS had been streamed again after its run, and the
   files differed in their dates alone.

.. code-block:: text

   dsk_skew (r07)
   PASS  mutants      2 of 2 items passed: all 26 of 30, control 18 of 20
   PASS  gatesim      24 of 24 items passed
   PASS  ir           drop/VDD 0.258 %, drop/VSS 0.260 % (at most 1.5)
   SIGNOFF PASS dsk_skew: 27 passed

   bowfell_dsk (r07)
   FAIL  electrical   fail port_buffers: 811 ports meet logic with no buffer or pad between
                      fail slew/func/SS: worst u_lane3/scan_mode 0.3255 ns (at most 0.32)
   FAIL  crossings    fail unlisted/func: 91 crossings with no [[crossing]] entry
   PASS  mutants      all 28 of 30, control 18 of 20
   PASS  goals        bench_output_gbps 425, bench_output_gaps 0, bench_latency_cycles 12

r08 answers each of these. The top gets a band of rows 1.728 um wide
inside its west and east die edges for a buffer at each port, added after
the aspect is solved so that the partitions keep their outlines (die
224.6 x 306.2 um, aspect 1.363). Its layout constraints free ``scan_mode``
so that repair buffers that net, and GDS files are written without dates.
The partitions' DEFs are unchanged from r07.

r08 ran every level again on the layouts of commit 47989d9 (RTL of commit
76260cd), the partitions side by side on 6 cores each, then the top on 10,
with the bench of commit 8c50ef6.

.. list-table:: r08 verdicts
   :header-rows: 1

   * - Level
     - Verdict
     - Failed checks
   * - ``dsk_lane``
     - SIGNOFF FAIL, 26 passed
     - mutants (22 of 30, needs 26); its pending row was written after the
       run had read the pending list
   * - ``dsk_skew``
     - SIGNOFF PASS, 27 passed
     -
   * - ``bowfell_dsk``
     - SIGNOFF FAIL, 27 passed
     - ir (2.10%), levels (the lane partition's FAIL)

.. code-block:: text

   dsk_lane (r08)
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught; control 16 of 20 passed
   PASS  coverage     lines 100 %, branches 98.913 %
   PASS  ir           drop/VSS 0.244 % (at most 1.5)

   dsk_skew (r08)
   PASS  mutants      all 26 of 30, control 19 of 20
   PASS  coverage     lines 99.685 %, branches 99.061 %
   SIGNOFF PASS dsk_skew: 27 passed

   bowfell_dsk (r08)
   PASS  electrical   13 of 13 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      all 28 of 30, control 18 of 20
   PASS  drc          3 of 3 items passed
   FAIL  ir           fail drop/VDD: 2.0978 % (at most 1.5), 13.2 mV at u_lane1
                      fail drop/VSS: 1.9965 % (at most 1.5), 12.6 mV at u_lane1
   FAIL  levels       fail dsk_lane: build/signoff/dsk_lane/report.json says FAIL

The top's IR drop rose from 0.63% in r07 to 2.10% because r07 had no
judged run of the lane partition and so counted no power for it; r08 draws
each lane partition's 25.6 mW through the top's grid. The worst node is each
lane partition's own node. An own analysis of the same layout reproduced
2.09%, and reported the same with every layer's sheet resistance scaled by
a hundredth, so the straps' sheet resistance is not what sets it. Its cause
is still open. The sums with the
partitions' own drops, 2.34% and 2.36%, stay under the specification's 3%
per rail.

Own checks on the same layouts (``make signoff-own``, 9 of 9 passed):

.. code-block:: text

   flat timing   SS func setup +30.7 ps, hold +27.1 ps; FF func setup +245.4 ps, hold +8.8 ps;
                 shift mode SS setup +682.2 ps, FF hold +8.8 ps
   SLVT share    lane 6.45%, skew 8.85%, top 7.39% (limit 28%)
   IR sums       lane+top 1.74% / 1.85% at SS, 1.78% / 1.98% at FF (VDD / VSS);
                 skew+top 1.99% / 1.96% at SS, 1.98% / 2.11% at FF (limit 3%), at activity 0.5
   bench         latency 12 cycles, 425 Gb/s, 0 gaps
   floorplan     lane 53.04%, skew 47.63% placed; aspect 1.363; channels 10.8 to 11.7 um
   scan shift    23 of 23 chains with their listed lengths and polarities
   reset         10 of 10 control outputs known after reset, on the RTL and the routed netlists

r09 and after
-------------

Two changes answered r08. The bench of commit e48132c adds runs that tell
the lane partition's nibble compares apart: markers with exactly 2 or 3 bad
common nibbles at every offset, and lane numbers with 3 unique nibbles
copied from another number's pattern. The top's grid of commit 91d20f8
spaces the M8 pairs at 7.2 um and the M7 pairs at 5.4 um. An own analysis
of the r08 layout had put most of the drop on the M7 straps between M8
taps: M8 alone brought the top to 1.52%, both to 1.18%
(``signoff --only ir``). The top still meets setup at SS (+44.8 ps) and
hold at FF (+9.9 ps) after route.

r09 ran the lane partition and the top side by side on the layouts of
commit 91d20f8 (RTL of commit 76260cd, bench of commit e48132c).

.. code-block:: text

   dsk_lane (r09)
   PASS  mutants      all 30 of 30 caught, control 17 of 20
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS dsk_lane: 27 passed

   bowfell_dsk (r09)
   PASS  electrical   port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  crossings    unlisted/func: 0 crossings with no [[crossing]] entry
   PASS  mutants      all 28 of 30, control 18 of 20
   PASS  coverage     lines 99.652 %, branches 99.057 %
   PASS  goals        bench_output_gbps 425, bench_output_gaps 0, bench_latency_cycles 12
   FAIL  levels       fail dsk_lane: no run of its own has judged this GDS
   SIGNOFF FAIL bowfell_dsk (not signed off): 28 passed; failed: levels

The top's level check and its power and IR figures in r09 do not stand:
the lane partition's run emptied its report folder while the top's run
read it, and the picture target streamed the lane's GDS again (the same
bytes) after the lane's run had started. The lane partition therefore ran
alone once more (r09b), and the top's power, IR and level checks after it.

.. code-block:: text

   dsk_lane (r09b, alone)
   PASS  mutants      all 30 of 30 caught, control 17 of 20
   PASS  ir           drop/VSS 0.244 % (at most 1.5)
   SIGNOFF PASS dsk_lane: 27 passed

   bowfell_dsk (r09c, --only power,ir,levels, after r09b)
   PASS  power        each dsk_lane counts with the 25.58 mW of its own run
   PASS  ir           drop/VDD 1.1848 %, drop/VSS 0.97921 % (at most 1.5)
   PASS  levels       2 of 2 items passed

Every check of the top has passed on the layouts of commit 91d20f8: 28 in
r09 and the other three in r09c. No single whole run of the top has yet
ended in SIGNOFF PASS, so the top is not signed off.
