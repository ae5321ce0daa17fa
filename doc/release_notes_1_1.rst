Bowfell-DSK release notes 1.1
=============================

Release 1.1 is release 1.0 with a second engineering change on the routed
lane partition: step grace, for the place that fits no realign offset, and
the event of a marker that fails the misphase check held back. The change
also stitches the nine flops of the parity change into the scan chains.
The frozen RTL, the parity patch and the five configurations of release 1.0
stay as they are, and ``make signoff`` still builds 1.0 with the same
netlists and DEFs. The figures below come from run r15 (Runs, r15).

Status
------

Signed off. One ``make signoff`` from a clean clone of commit fb747e2 gave
SIGNOFF PASS on the five configurations of release 1.0 and on the two of
release 1.1, ``dsk_lane_eco2`` and ``bowfell_dsk_eco2``, and the 24
configurations and own checks of the summary passed, with no rerun (run
r15). The own checks on the 1.1 layouts are flat timing, the SLVT, IR and
bench targets, the scan shift simulation through all 23 chains and the
four-state reset simulation of the netlists. Then ``make signoff-release-eco2`` in the same clone ran ``signoff run --release`` on both configurations of 1.1: SIGNOFF PASS on both, ``record`` included. The
configurations of 1.1 include the same locked limits as those of 1.0, a
frozen table against the database of 1.0 that lists exactly the changed
cells, the goals of 1.0 (latency, output rate and gaps, parity counts) and
goals of no loss of lock, misphase relock, firing or fall of ``dsk_valid``
in ``no_fit_place``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Lane at the place that fits no realign offset (specification, section
       Step grace)
     - loses lock on the misphase check up to four times before its marker
       of phase 4 moves the timer: 12 losses and 3 firings in
       ``no_fit_place`` (run r14)
     - keeps its lock, gives no event for at most four rounds, and moves the
       timer with its event of phase 4: 0 losses, 0 firings, 7 markers in
       step grace
   * - Event of a marker that fails the misphase check just before a step
       (design review DR-35)
     - reaches the closing round after the lane has lost lock and can move
       the timer, so the group loses lock once: ``step_sweep`` of the 1.1
       bench fails with 21,415 checks
     - held back, ``step_sweep`` passes
   * - The 9 flops of the parity change per lane partition
     - in no scan chain
     - each in the nearest link of a chain; chains of 756, 757, 758 and 765
       flops, flushed by the scan shift simulation
   * - Lane partition cells, routed without fill
     - 16,378
     - 16,915 (12,802 from synthesis)
   * - Ports, outline, pins, pin order, budgets and abstract of every
       partition, and the top's ports and layout
     - 
     - unchanged

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (run r15 unless named)
     - Release 1.0
     - Release 1.1
   * - Setup at SS, lane / top
     - +33.6 / +83.0 ps
     - +31.6 / +45.8 ps
   * - Hold at FF, lane / top
     - +13.6 / +8.5 ps
     - +13.6 / +8.5 ps
   * - Flat timing, SS setup / SS hold / FF hold / FF setup
     - +34.5 / +26.2 / +8.9 / +235.1 ps
     - +25.1 / +26.2 / +8.6 / +234.2 ps
   * - Static IR drop, lane / top
     - 0.41% / 1.19%
     - 0.42% / 1.20%
   * - SLVT share of the lane partition
     - 5.87%
     - 7.69%
   * - Lane power, sign-off workload
     - 25.75 mW
     - 25.79 mW
   * - Mutants caught, lane / top
     - 29 of 30 / 28 of 30
     - 29 of 30 / 28 of 30
   * - Latency, output rate, gaps
     - 12 cycles, 425 Gb/s, 0
     - 12 cycles, 425 Gb/s, 0

The top's worst setup path in 1.1 runs from the skew partition's
``am_round_phase`` output to the lane partition's input, which now also
selects the event test; it keeps 45.8 ps. The run record has the rest
(Runs, r15).

Deliverables
------------

``make handoff-eco2`` collects the views of release 1.1 in
``build/handoff_eco2``, beside those of the base (``make handoff``) and of
release 1.0 (``make handoff-eco``): the GDS of every level with the changed
lane partition merged into the top, the LEF abstracts (the lane's pins and
outline unchanged), Liberty per corner written in a session each, netlists,
SPEF per corner, SDC per mode and the flat timing reports.

The RTL and bench changes are patches on the copies of release 1.0
(``eco/rtl2.patch`` after ``eco/rtl.patch``, ``eco/tb2.patch`` after
``eco/tb.patch``), applied by make.

Open items
----------

* ``no-fit-group-after-step``: when the rest of a group lies just after the
  step and its earliest lane is at the place, that lane's event of phase 4
  comes a round after the others', the skew cause can fire once and the
  other lanes each lose lock once (design review DR-23). No bench run aims
  at it.
* ``miss-loss-event-at-step``: a lane that loses lock at its third missed
  marker leaves that marker's event in a round that closes within the next
  three cycles (DR-36).
* ``lock-losses-past-a-byte``: ``LOCK_LOSSES`` is not carried past 255 in
  sign-off (1.23 million cycles); top mutant 13 survives for this.
* ``eco2-equiv-synth-bad``: the equivalence tool leaves the netlist of 1.0
  against the RTL of 1.1 undecided; the inverter bad input is found
  different.
* The open items of release 1.0 that the change does not touch stay open
  (see the release notes of 1.0 and ``signoff/pending``).
