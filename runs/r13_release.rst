r13: one whole sign-off of all five configurations, and the release bars
=========================================================================

Run r13 cloned commit 2901a43 into an empty build folder (a clone at the
project's own place, so that the lock check compares the locked limits) and
ran ``make signoff SIGNOFF_JOBS=7``: synthesis, every layout, the ECO, the
five configurations in the order of their reads (two side by side), the own
checks on the base and the ECO layouts, and the summary. Nothing was run
again. The RTL is that of commit 6c448a0, and the bench that of commit
edb1ccb for every configuration.

It then ran ``make handoff`` and ``make handoff-eco``, and ``make
signoff-release``, which runs every configuration again with ``signoff run
--release`` in the same order and clone.

How the run went
----------------

#. 11:30 to 11:39: synthesis of the three levels and every layout stage,
   the ECO on the routed lane partition and the ECO top. The netlists, and
   the DEF of every level, are byte for byte those of run r11: the layouts
   are deterministic at the pinned thread counts.
#. 11:39 to 13:25: ``dsk_lane`` and ``dsk_skew`` side by side, then
   ``dsk_lane_eco`` and ``bowfell_dsk`` side by side, then
   ``bowfell_dsk_eco``. Every run recorded its figures with ``--record``;
   ``runs/signoff.csv`` came out unchanged from the committed one (the
   figures of r11).
#. 13:25 to 13:31: ``signoff-own`` (9 checks) and ``signoff-own-eco`` (4
   checks), then the summary.

Excerpt of ``build/signoff_logs/summary.txt``::

    Sign-off summary
      dsk_lane               SIGNOFF PASS dsk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      dsk_skew               SIGNOFF PASS dsk_skew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      bowfell_dsk            SIGNOFF PASS bowfell_dsk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      dsk_lane_eco           SIGNOFF PASS dsk_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      bowfell_dsk_eco        SIGNOFF PASS bowfell_dsk_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
      flat-timing            passed (base)
      flat-timing-bad        passed (base)
      targets-check          passed (base)
      targets-check-bad      passed (base)
      scan-shift-sim         passed (base)
      scan-shift-sim-bad     passed (base)
      reset-xsim             passed (base)
      reset-xsim-bad         passed (base)
      reset-xsim-netlist     passed (base)
      flat-timing            passed (with the change)
      targets-check          passed (with the change)
      scan-shift-sim         passed (with the change)
      reset-xsim-netlist     passed (with the change)
    signoff: 18 of 18 configurations and own checks passed

Verdicts and main figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
     - Setup at SS
     - Hold at FF
     - IR drop
     - Mutants
   * - ``dsk_lane``
     - SIGNOFF PASS
     - 1,425 s
     - +39.9 ps
     - +10.4 ps
     - 0.39%
     - 30 of 30 (release run)
   * - ``dsk_skew``
     - SIGNOFF PASS
     - 1,818 s
     - +44.6 ps
     - +5.2 ps
     - 0.31%
     - 29 of 30 (release run)
   * - ``dsk_lane_eco``
     - SIGNOFF PASS
     - 1,350 s
     - +33.6 ps
     - +13.6 ps
     - 0.41%
     - 29 of 30
   * - ``bowfell_dsk``
     - SIGNOFF PASS
     - 2,257 s
     - +83.0 ps
     - +8.5 ps
     - 1.18%
     - 28 of 30
   * - ``bowfell_dsk_eco``
     - SIGNOFF PASS
     - 2,367 s
     - +83.0 ps
     - +8.5 ps
     - 1.19%
     - 28 of 30

The slack and IR figures are those of ``runs/signoff.csv`` and of each
run's ``report.json``. The release runs emptied the partitions' report
folders before their mutant figures were read, so those two come from the
release runs of the same clone, below.

The own checks gave the figures of run r11 again: flat timing SS setup
+35.5 ps, SS hold +26.2 ps, FF hold +8.9 ps, FF setup +235.7 ps (with the
ECO +34.5, +26.2, +8.9, +235.1 ps); SLVT 5.95% / 8.78% / 8.42%; utilization
53.09% / 48.22%; outline 225.07 x 306.18 um (1.360); channels 10.80 to
11.66 um; 23 of 23 scan chains flushed and 10 of 10 reset outputs known on
both layouts.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` collected 39 files each in
``build/handoff`` and ``build/handoff_eco``, with the flat timing of the
base and of the ECO.

Release bars
------------

``make signoff-release`` in the same clone, 13:31 to 15:31, ran every
configuration again with ``signoff run --release`` (two side by side, in
the order of the whole sign-off) and no ``--record``, so that each run's
``record`` check compares its figures with those that the whole sign-off
had just recorded. Excerpt of ``build/signoff_release_logs/summary.txt``::

    Release bars
      dsk_lane               SIGNOFF PASS dsk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      dsk_skew               SIGNOFF PASS dsk_skew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      bowfell_dsk            SIGNOFF PASS bowfell_dsk: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      dsk_lane_eco           SIGNOFF PASS dsk_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
      bowfell_dsk_eco        SIGNOFF PASS bowfell_dsk_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-release: 5 of 5 configurations passed the release bars

Each run took 1,590 s (``dsk_lane``), 2,043 s (``dsk_skew``), 1,539 s
(``dsk_lane_eco``), 2,699 s (``bowfell_dsk``) and 2,478 s
(``bowfell_dsk_eco``). Each passed one check more than in the whole
sign-off, ``record``. The partitions' release runs gave mutants of 30 of 30
(``dsk_lane``) and 29 of 30 (``dsk_skew``), and line and branch coverage of
100% / 99.0% and 100% / 100%; their slack and IR figures equal those of the
whole sign-off.

Other attempts in this run's time
---------------------------------

Top mutant 30 (pending row ``mutant30-equiv``) was tried twice more with
open tools, on one core beside the sign-off runs:

* The miter of ``mutant30-bmc`` with SymbiYosys in prove mode and ABC's
  PDR engine: stopped at its 40-minute limit in frame 6, undecided. This
  was run by hand on the miter that ``make mutant30-bmc`` builds
  (``mode prove``, engine ``abc pdr``).
* ``make mutant30-dsec``: ABC's dsec on the AIGER of the original and the
  mutated lane partition, both from an all-zero start with every input
  free: "Networks are UNDECIDED" after 278 s. Its bad input
  (``mutant30-dsec-bad``, the port mutant) is found different in under a
  second.

The bounded check ``mutant30-bmc`` still stands in.
