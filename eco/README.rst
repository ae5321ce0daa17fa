FIFO parity change
==================

The RTL is frozen, so the parity change of the FIFO is kept as a patch
against ``rtl/`` and applied to a copy of it in the build folder. The
behaviour is described in the Bowfell-DSK specification, section FIFO parity.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/dsk_fifo_wr.sv``
     - writes bit 51 of the SRAM word as the parity of bits 50:0, registers
       an enabled read once the FIFO is filled, and checks the parity of the
       SRAM read data in the cycle after the read into ``parity_error``
   * - ``rtl/dsk_lane.sv``
     - adds the ``fifo_filled`` register beside the write pointer, connects
       the SRAM read data and the filled flag to ``dsk_fifo_wr``, and drives
       ``ev_lane_err`` from ``parity_error`` in place of the tie to zero

The ports of ``dsk_lane``, ``dsk_skew`` and ``bowfell_dsk`` stay as they are.
``dsk_fifo_wr`` gains the inputs ``fifo_filled`` and ``sram_rdata`` and the
output ``parity_error``. The read-address loop gains no stage, since the check
hangs off the SRAM read pins beside ``rd_data``.

Build targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-rtl``
     - ``build/eco/rtl/``, a copy of ``rtl/`` with ``eco/rtl.patch``
       applied, and ``build/eco/rtl.applied`` with the checksums of its files
   * - ``make synth-dsk_lane_eco``
     - ``build/dsk_lane_eco/synth.v``, the patched lane partition
       synthesized with the script and constraints of ``build/dsk_lane/``,
       with its cell count beside the frozen one

``eco-rtl`` applies the patch with no fuzz. A hunk whose context has moved
applies at its new place, but a hunk whose context lines have changed stops
the target with the patch output and leaves no ``build/eco/rtl/``. Both
targets rerun only when the content of the patch, the RTL, the synthesis
script or the constraints changes.

What stays frozen
-----------------

``rtl/`` itself is never written. The bench, the reference model and the
layout of the frozen design read ``rtl/`` as before, and the frozen lane
partition in ``build/dsk_lane/`` is still synthesized from it.

Step grace change
=================

The second patch, ``eco/rtl2.patch``, is applied after the parity change to
a copy of ``build/eco/rtl/``. It changes the lane partition alone and keeps
every port of ``dsk_lane``, ``dsk_skew`` and ``bowfell_dsk``. The behaviour
is described in the Bowfell-DSK specification, section Step grace.

A locked lane is in step grace at a predicted marker when the realigned
marker word ends in the later of its two cycles, a step of the lane's copy
of the round phase falls between the two cycles, and the marker starts at bit
``5p`` of its realigned word for the phase ``p`` of the earlier cycle. Such
a lane keeps its lock and gives no marker event for that marker. The marker
still counts as a valid marker or a miss, still reaches the lane number and
still sets the marker flag in the FIFO entry.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/dsk_realign.sv``
     - tests the marker against R for each of the five phases ahead of the
       phase, forms ``grace`` from the two phases of the judged marker and
       takes the earlier phase's offset for the misphase check when it
       holds, and forms ``drop_event`` for a marker that is not at bit 5p of
       the round its event joins, from the phase arriving on
       ``am_round_phase``
   * - ``rtl/dsk_fifo_wr.sv``
     - holds ``am_seen`` low for a marker flag with ``drop_event`` set, and
       still takes its entry and word phase
   * - ``rtl/dsk_lane.sv``
     - connects the round phase input and the two new signals, and asserts
       that no lane gives a marker event in a cycle in which it is in grace

``dsk_realign`` gains the input ``next_phase`` and the outputs
``drop_event`` and ``grace``, and ``dsk_fifo_wr`` gains the input
``drop_event``. The patch adds no register.

The event register loads two cycles before the event reaches the skew
partition, and before the lane judges the marker, so ``drop_event`` takes
the phase of the event's round from the ``am_round_phase`` input. It holds
back the event of every marker that is not at bit 5p of that round: a marker
in step grace, and one that fails the misphase check. A lane that fails the
check in the cycles before a step no longer leaves an event in the closing
round after it has lost lock (design review DR-35). The input has a budget of
500 ps, so the five tests against R are made from the offset alone and the
phases only select one.

Build targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco2-rtl``
     - ``build/eco2/rtl/``, a copy of ``build/eco/rtl/`` with
       ``eco/rtl2.patch`` applied, and ``build/eco2/rtl.applied`` with the
       checksums of its files
   * - ``make synth-dsk_lane_eco2``
     - ``build/dsk_lane_eco2/synth.v``, the lane partition with both changes
       synthesized with the script and constraints of ``build/dsk_lane/``,
       with its cell count beside those of the frozen and the parity-changed
       partitions
   * - ``make equiv-synth-dsk_lane_eco2``
     - the equivalence of ``build/dsk_lane_eco2/synth.v`` and the RTL of
       ``build/eco2/rtl/``, which passes only on an equivalent verdict
   * - ``make equiv-synth-dsk_lane_eco2-bad``
     - the same check on a copy of the netlist with an inverter in front of
       lane 0's ``am_seen`` register, which passes only when the check finds
       a difference
   * - ``make equiv-synth-dsk_lane_eco2-parity-only``
     - the same check on the netlist of the parity change alone, which
       passes only when the check finds a difference

``eco2-rtl`` first brings ``build/eco/rtl/`` up to date and then applies
the second patch with no fuzz, in the same way as ``eco-rtl``. Neither
``rtl/`` nor ``build/eco/rtl/`` is written.

The check finds the inverter in 26 s. It leaves the netlist of the parity
change alone undecided after 413 s, with no relation found between the
registers, since the difference needs a lane locked at the place that fits
no realign offset, so ``equiv-synth-dsk_lane_eco2-parity-only`` fails as it
stands and is a listed miss.

Repairs of release 1.3
======================

The third patch, ``eco/rtl3.patch``, is applied to a copy of
``build/eco2/rtl/`` and repairs six defects of the RTL of release 1.1. It
changes every level, keeps every port of ``dsk_lane``, ``dsk_skew`` and
``bowfell_dsk``, and the three levels are laid out again from it (release
1.3). The behaviour is described in the Bowfell-DSK specification and
interface.

What the patch changes
----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/dsk_am_lock.sv``
     - at 5 search offsets, pauses a searching lane's timer for two cycles
       after each reload, so that the residue class steps every spacing and
       two words; keeps a lane placed from its lock at the place that fits
       no realign offset, or from step grace, and lets a placed lane whose
       marker is one phase behind R take R again and keep its lock
   * - ``rtl/dsk_realign.sv``
     - takes R again on ``refix``, and registers for the check whether the
       marker is at the place, of phase 4 and one phase behind R
   * - ``rtl/dsk_lane.sv``
     - connects the new signals of the lock and the realignment
   * - ``rtl/dsk_mgmt_xfer.sv``
     - resets the request synchronizer high, and serves only a request that
       the block side has seen low since its reset ended
   * - ``rtl/dsk_trigger.sv``
     - drives the state of ``TRIG_STATUS`` a cycle after its own, in the
       cycle in which the history notes its entry
   * - ``rtl/dsk_history.sv``
     - does not start the post-trigger count for a firing that follows an
       arm by one cycle, and stops without waiting for a snapshot that is
       written in the cycle in which the count ends
   * - ``rtl/dsk_skew_stamp.sv``, ``rtl/dsk_skew_calc.sv``
     - hand the stamps over at the step and judge the round three cycles
       later with the lanes still locked then; take ``SKEW_WINDOW`` in the
       cycle of the close; flag an event in the step cycle and one early in
       the round
   * - ``rtl/dsk_round_timer.sv``
     - steps the phase, and the lanes' copy two cycles before it, at a moved
       step that a lane at the place caused when the round it ends holds an
       early event
   * - ``rtl/dsk_skew.sv``
     - connects the new signals

Build targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco3-rtl``
     - ``build/eco3/rtl/``, a copy of ``build/eco2/rtl/`` with
       ``eco/rtl3.patch`` applied, and ``build/eco3/rtl.applied`` with the
       checksums of its files
   * - ``make synth-eco3``
     - ``build/eco3_synth/LEVEL/synth.v`` for every level, synthesized with
       the script and constraints of the base
   * - ``make eco3-tb``, ``make eco3-bench``
     - the bench of 1.3 (``eco/tb3.patch`` on a copy of the bench of 1.1)
       and all its runs on the RTL of 1.3
   * - ``make eco3-bench-1v1``
     - the runs that hold the new cases on the RTL of 1.1, where each must
       fail for its named reason
   * - ``make eco3-slips``
     - the slip run on a copy of the RTL of 1.3 whose package sets 5 search
       offsets
   * - ``make layout-1v3``, ``make handoff-1v3``
     - the three levels laid out in ``build/1v3``, and their hand-off views
       in ``build/handoff_1v3``

Neither ``rtl/`` nor the earlier copies are written, and the builds of the
base, 1.0, 1.1 and 1.2 stay as they were.

Lock change of release 1.4
==========================

The fourth patch, ``eco/rtl4.patch``, is applied to a copy of
``build/eco3/rtl/``. It changes the lane partition alone, keeps every port of
``dsk_lane``, ``dsk_skew`` and ``bowfell_dsk``, and the three levels are laid
out again from it (release 1.4). The behaviour is described in the
Bowfell-DSK specification, section Step grace.

A locked lane whose predicted marker is one phase behind its realign offset
now takes R again from that marker and keeps its lock, whatever marker came
before. In release 1.3 only a lane placed at the place that fits no realign
offset could do so, and a lane that fixed R in the round of phase 4 before a
moved step that steps the phase lost lock.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/dsk_am_lock.sv``
     - takes R again at any misphase marker one phase behind R, and drops
       the register that kept a lane placed
   * - ``rtl/dsk_realign.sv``
     - drops the flags of a marker at the place and of phase 4, which only
       that register read
   * - ``rtl/dsk_lane.sv``
     - drops their connections

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco4-rtl``
     - ``build/eco4/rtl/``, a copy of ``build/eco3/rtl/`` with
       ``eco/rtl4.patch`` applied, and ``build/eco4/rtl.applied`` with the
       checksums of its files
   * - ``make synth-eco4``
     - ``build/eco4_synth/LEVEL/synth.v`` for every level, synthesized with
       the script and constraints of the base
   * - ``make eco4-tb``, ``make eco4-bench``
     - the bench of 1.4 (``eco/tb4.patch`` on a copy of the bench of 1.3)
       and all its runs on the RTL of 1.4
   * - ``make eco4-bench-1v3``
     - the run that holds the new cases on the RTL of 1.3, where each must
       fail for its named reason
   * - ``make eco4-slips``
     - the slip run on a copy of the RTL of 1.4 whose package sets 5 search
       offsets
   * - ``make layout-1v4``, ``make handoff-1v4``
     - the three levels laid out in ``build/1v4`` with the settings and
       constraints of 1.3, and their hand-off views in ``build/handoff_1v4``
