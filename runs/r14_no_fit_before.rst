r14: the place that fits no realign offset on release 1.0
==========================================================

Run r14 took the bench of the step-grace change (``eco/tb2.patch`` over the
bench of release 1.0, commit 66bb27e) and ran its new run ``no_fit_place``
on the RTL of release 1.0 (the frozen RTL with the parity patch), with the
reference model following the rules of 1.0 (``make no-fit-place-1v0``). The
target passes only when the run fails on lost locks, and it did. It is the
"before" of the step-grace change.

The run places lanes at the place that fits no realign offset in two cases:
from a block reset with lanes of several partitions at the place, and from a
relock of every lane in mid-traffic with the lane at the place in another
partition. It arms the trigger at the first lock at the place and holds more
than 20 rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Expected
   * - Losses of lock from the first lock at the place (``LOCK_LOSSES``)
     - 12 (5 on lanes 2, 4, 6, 12, 13 in the first case; 7 on lanes 1, 2,
       6, 9, 10, 13, 15 in the second)
     - 0
   * - Of these, on the misphase check (reference model)
     - 12
     - 0
   * - Trigger firings besides the leader's planned loss
     - 3
     - 0
   * - Falls of ``dsk_valid``
     - 0 (the output never rose before the lanes settled)
     - 0
   * - Rounds from the first lock until the lane at the place has an event
       in a good round
     - 5
     - 
   * - Markers in step grace
     - 0 (1.0 has no step grace)
     - 

Excerpt of the target's output::

    no-fit-place-1v0: FIGURE no_fit_losses 12
    no-fit-place-1v0: FIGURE no_fit_misphase 12
    no-fit-place-1v0: FIGURE no_fit_fires 3
    no-fit-place-1v0: FIGURE no_fit_valid_falls 0
    no-fit-place-1v0: FIGURE no_fit_rounds_to_settle 5
    no-fit-place-1v0: BENCH FAIL 5 losses of lock on lanes 2 4 6 12 13 from the first lock at the place, read from LOCK_LOSSES (cycle 37211, no_fit_place)
    no-fit-place-1v0: BENCH FAIL 7 losses of lock on lanes 1 2 6 9 10 13 15 from the first lock at the place, read from LOCK_LOSSES (cycle 76616, no_fit_place)
    no-fit-place-1v0: the run fails on release 1.0's RTL as it must, with 12 losses of lock read from LOCK_LOSSES

The same run on the RTL with step grace (``make no-fit-place``) counts 0
losses, 0 misphase relocks, 0 firings and 0 falls, with 7 markers in step
grace (4 in the first case, 3 in the second) and 5 rounds to settle.

The message model shows the place too: with the rules of 1.0,
``messages_no_fit_1v0`` fails its no-fit check in 11 s (a lane fails the
misphase check with no timer move since its lock), and with step grace every
main run passes it (``make model-all``: 48 passed).
