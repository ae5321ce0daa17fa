r12: the FIFO parity ECO on the signed-off lane partition
=========================================================

The ECO stage (``make eco-dsk_lane``) took the routed lane partition of run
r11 (``build/dsk_lane/6_final.odb``, signed off with SIGNOFF PASS) and the
patched RTL (``make eco-rtl``), copied the changed cones into the routed
database, routed the touched nets and wrote the final files, the views and
the GDS into ``build/dsk_lane_eco``. ``make eco-top`` reused the top's layout
with the new lane views and GDS. Both ran in the clean clone of run r11, at
commit c6899be (the stage with the slew swap); the figures below are from
``signoff run signoff/dsk_lane_eco.toml --record`` there.

Change
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - changed endpoints (bit 51 of each memory's write data, 9 new flops, 4 ``ev_lane_err``)
     - 17
   * - cells copied from the patched netlist
     - 330, of which 29 took spare cells (18 given another master of the same pins)
   * - cells added / removed / moved (the stage's count)
     - 310 / 23 / 0
   * - sign-off's frozen figures: cells added / removed / resized / moved
     - 339 / 52 / 1 / 0
   * - nets rerouted (sign-off's count)
     - 867
   * - drivers swapped to SLVT for the slew limit
     - 1
   * - router markers, wiring faults, antenna violations
     - 0, 0, 0

The removed cells are the used spares (renamed to the new cells), the five
synthesis ties of bit 51 and ``ev_lane_err``, and the memories' tie cells
that the new write data replaced. The nine new flops are plain flops in no
scan chain (pending row ``eco-scan-flops``).

The first ECO (commit 4b5118b's stage) failed sign-off's electrical check
on one net: the router took the scan hop from
``g_lane[3].u_realign.word[24]`` round the new cells at the memories'
channel mouths, from about 41 um along the south edge to about 130 um, and
the slew at SS reached 0.42 ns against 0.32. The stage now swaps the driver
of any such net to the SLVT flavour of the same size, which keeps pins and
wires; with it, electrical and frozen pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsk_lane`` (r11)
     - ``dsk_lane_eco`` (r12)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack at SS, ``func``
     - +39.9 ps
     - +33.6 ps
   * - hold slack at FF
     - +10.4 ps
     - +13.6 ps
   * - IR drop (static, sign-off)
     - 0.39% (2.47 mV)
     - 0.41% (2.59 mV)
   * - power at TT
     - 25.54 mW
     - 25.75 mW
   * - standard cells (sign-off's logic count)
     - 12,000
     - 12,418
   * - cell area
     - 2,293.5 um2
     - 2,341.3 um2
   * - wire length (M2 / M3 / M4 / M5)
     - 94,488 um (23,006 / 29,045 / 29,828 / 12,610)
     - 97,661 um (23,728 / 31,028 / 30,693 / 12,213)
   * - vias
     - 132,749
     - 136,997
   * - mutants caught
     - 100% of 30
     - 96.7% of 30
   * - latency, rate, gaps (bench)
     - 12 cycles, 425 Gb/s, 0
     - 12 cycles, 425 Gb/s, 0
   * - parity errors counted, clean run
     - n/a
     - 64 of 64, 0

The die, the core, the pins and the clock latency (297.7 ps against
297.8 ps) stay as they were.
