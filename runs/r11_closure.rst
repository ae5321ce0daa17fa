r11: whole sign-off of the closure, from a clean clone
=====================================================

Run r11 rebuilt every level from a clean clone of the repository and ran the
whole sign-off of all five configurations with ``make signoff``
(``SIGNOFF_JOBS=7``), on the RTL of commit 6c448a0 (the marker table and the
round timer of design review DR-21 and DR-22). What it found was fixed at
its cause, and the configurations that a fix touched were run again with
``make signoff-CONFIG`` in the same clone and build folder. Each run used
``--record``.

How the run went
----------------

#. A clone at commit 4b5118b, with an empty build folder, built synthesis,
   every layout and the ECO with ``make signoff-products``. It stopped at
   the ECO top, because make had no rule for the top's placed DEF (a file
   that a stage writes beside its database). Commit 6fd2596 added the rule
   and the build went through. The layouts were byte for byte those of the
   working tree (DEF and netlist of every level and of the ECO lane).
#. ``make signoff`` at commit 92ea79f, in a clone at the project's own
   place (so that the lock check compares the locked limits), on that build
   folder. Make laid the levels out again, because the clone's scripts were
   newer than the files, and then ran the configurations.

   * ``dsk_lane``: SIGNOFF PASS, 28 checks, 1,502 s.
   * ``dsk_skew``: SIGNOFF FAIL on mutants alone, 25 of 30 caught where 26
     are needed. The bench had folded the straddle and min_resets runs into
     capacity and resets, and five mutants of the skew partition survived
     (0, 2, 8, 20, 24). The top's run was stopped, since its level check
     needs a partition that passes.
   * ``dsk_lane_eco``: stopped after electrical failed on one net (0.42 ns
     of slew against 0.32), which the ECO's router had taken round the new
     cells (run r12).
#. Commit c6899be: the ECO stage swaps the driver of such a net to the SLVT
   flavour of the same size. ``make signoff-dsk_lane_eco``: SIGNOFF PASS,
   29 checks.
#. Commit edb1ccb: capacity and rounds sharpened for the skew survivors.
   ``make signoff-dsk_skew``: SIGNOFF PASS, 28 checks, mutants 29 of 30
   (96.7%), 1,498 s on 14 cores.
#. ``make signoff-bowfell_dsk`` and ``make signoff-bowfell_dsk_eco`` side by
   side at commit edb1ccb: ``bowfell_dsk`` SIGNOFF PASS, ``bowfell_dsk_eco`` SIGNOFF PASS.

So the bench of the lane runs (``dsk_lane``, ``dsk_lane_eco``) is that of
commits 92ea79f and c6899be, and the skew partition and both tops ran on
the sharpened bench of edb1ccb. The layouts and the RTL are the same in all.
No single ``make signoff`` gave SIGNOFF PASS on all five configurations.

Verdicts and main figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
     - Mutants
   * - ``dsk_lane``
     - 92ea79f
     - SIGNOFF PASS
     - +39.9 ps
     - +10.4 ps
     - 0.39%
     - 30 of 30
   * - ``dsk_skew``
     - edb1ccb
     - SIGNOFF PASS
     - +44.6 ps
     - +5.2 ps
     - 0.31%
     - 29 of 30
   * - ``dsk_lane_eco``
     - c6899be
     - SIGNOFF PASS
     - +33.6 ps
     - +13.6 ps
     - 0.41%
     - 29 of 30
   * - ``bowfell_dsk``
     - edb1ccb
     - SIGNOFF PASS
     - +83.0 ps
     - +8.5 ps
     - 1.18%
     - 28 of 30
   * - ``bowfell_dsk_eco``
     - edb1ccb
     - SIGNOFF PASS
     - +83.0 ps
     - +8.5 ps
     - 1.19%
     - 28 of 30

The project's own checks (``make signoff-own`` and ``make signoff-own-eco``
in the same clone) passed on the base and the ECO layouts: flat timing,
SLVT share, IR sums, floorplan targets, scan shift through all 23 chains and
the four-state reset simulations, each with its bad input. The bench step of
``targets-check`` reads the top's report and was run again after it.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Base
     - With the ECO
   * - flat timing, SS setup / SS hold / FF hold / FF setup
     - +35.5 / +26.2 / +8.9 / +235.7 ps
     - +34.5 / +26.2 / +8.9 / +235.1 ps
   * - SLVT share, lane / skew / top
     - 5.95% / 8.78% / 8.42%
     - 5.87% / 8.78% / 8.42%
   * - IR sums of a partition and the top, worst rail
     - 1.57% at SS, 1.62% at FF (skew and top, VSS)
     - the same; lane and top 1.44% at SS, 1.57% at FF
   * - utilization at placement, lane / skew
     - 53.09% / 48.22%
     - unchanged
   * - scan chains, reset X-check
     - 23 of 23 flush, 10 of 10 outputs known
     - 23 of 23, 10 of 10

Margins and the ten worst endpoints
-----------------------------------

The final stage of each level now writes the ten worst setup and hold
endpoints of each corner (``reports/6_endpoints.rpt``), and ``make
endpoints`` sorts them by class. On the layouts of r11:

.. list-table::
   :header-rows: 1

   * - Level
     - SS setup, worst ten
     - FF hold, worst ten
     - What limits it
   * - ``dsk_lane``
     - read loop, all ten (``rd_data`` outputs), from +17.7 ps
     - scan shift, all ten, from +10.6 ps
     - the SRAM's clock-to-output into the ``rd_data`` budget; shift hops
       with little clock skew
   * - ``dsk_skew``
     - read loop, all ten (``rd_addr`` outputs), from +17.7 ps
     - partition inputs, two (``lane_number`` registers), from +8.1 ps;
       scan shift, eight
     - the read address budget to the lanes; inputs with a 0 ps minimum
       delay
   * - ``bowfell_dsk``
     - ``clk``: scan shift, eight, from +45.7 ps; read loop, two
     - ``clk``: scan shift, all ten, from +10.7 ps; ``mgmt_clk``: register
       port, eight, from +11.4 ps
     - scan outputs of the top; the register port's inputs from
       ``mgmt_clk``

These are the layout's own figures at the end of the final stage, with
extracted wires at both corners; sign-off's figures are in the table above.
Flat timing's worst FF hold path is ``mgmt_req`` into
``u_regs.port_ready`` (+8.9 ps), and its worst SS setup path lies inside
the lane partitions (+35.5 ps, ``u_lock.remaining``).

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Routed, no fill
     - Hold buffers
   * - ``dsk_lane``
     - 12,009
     - 16,091
     - 1,122
   * - ``dsk_skew``
     - 24,816
     - 38,914
     - 5,514
   * - ``bowfell_dsk``
     - 9,963
     - 20,978
     - 830
   * - ``dsk_lane`` with the ECO
     - 12,423
     - 16,378
     - 1,122

Summary of the clean clone
--------------------------

After the last runs, ``make signoff-own``, ``make signoff-own-eco`` and
``make signoff-summary`` in the same clone gave (excerpt of
``build/signoff_logs/summary.txt``)::

    dsk_lane               SIGNOFF PASS dsk_lane: 28 passed
    dsk_skew               SIGNOFF PASS dsk_skew: 28 passed
    bowfell_dsk            SIGNOFF PASS bowfell_dsk: 29 passed
    dsk_lane_eco           SIGNOFF PASS dsk_lane_eco: 29 passed
    bowfell_dsk_eco        SIGNOFF PASS bowfell_dsk_eco: 30 passed
    (9 own checks on the base and 4 on the ECO layouts, each passed)
    signoff: 18 of 18 configurations and own checks passed

``make handoff`` and ``make handoff-eco`` then collected 39 files each, with
the flat timing reports of the base and of the ECO.
