Bowfell-DSK integration notes
=============================

This note is for the team that places ``bowfell_dsk`` in the analyzer. The
behaviour is in the Bowfell-DSK specification, the pins and registers in the
Bowfell-DSK interface, and the physical plan in the Bowfell-DSK
implementation plan.

Placement in the chip
---------------------

The block is one rectangle, about 1.4 times taller than wide. Put it right
behind the SerDes cluster of its port, with its west edge facing the SerDes:
the ``rx_data`` pins run north to south in SerDes lane order, lane 0 north,
and carry 375 ps of input delay. The deskewed data and the trigger leave on
the east edge in logical lane order, lane 0 north, with 470 ps of output
delay for the capture buffer. The register port and the scan pins are on the
north edge, with 4.5 ns of delay on the register port. ``clk`` and ``rst_n``
enter in the middle of the west edge.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` as its driver and every
output with a 10 fF load. Signal routing uses M1 to M7; M8 and M9 carry
only power, and the block's supply pins are on its M8 and M9 mesh.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 941 ps
     - recovered from the line; may stop when the link is down
   * - ``mgmt_clk``
     - 10 ns
     - asynchronous to ``clk``; the register port's own clock

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode``
at 1. Every crossing between the clocks lies inside the block, behind
two-stage synchronizers, and the block's constraints bound each crossing to
one ``clk`` period.

Resets
------

Drive ``rst_n`` low for at least 64 ``clk`` cycles and at least 5
``mgmt_clk`` cycles, and ``mgmt_rst_n`` low for at least 5 ``mgmt_clk``
cycles with ``clk`` running. Either can be asserted at any time; each is
released inside the block through a synchronizer in its own clock. A reset of
one domain alone leaves the other domain's state intact, as the
specification's reset table gives.

Register port
-------------

The port is request and acknowledge on ``mgmt_clk``: hold the request and
its address and data until ``mgmt_ack``, which lasts one cycle, then drop
the request for at least one cycle. An access never hangs: with ``clk``
stopped or the block in reset it ends with ``mgmt_rdata`` = 0xDEADDEAD and
``MGMT_STATUS.ERROR`` set. Read ``MGMT_STATUS.CLK_ALIVE`` to see whether the
recovered clock runs.

Hand-off views
--------------

``make handoff`` collects the views of every level in ``build/handoff/LEVEL``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, at the top with the partitions' layouts merged in
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views, each written in a session with that corner alone, from
       constraints without driving cells
   * - ``LEVEL.v``
     - the routed netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode

``build/handoff/bowfell_dsk_flat.v`` holds the top's netlist with one
module of each partition, the flat netlist that ``make flat-timing`` times
with each partition's parasitics read once per copy. The partition budgets
are in the partition budgets document.

Known limits
------------

* The unique-marker patterns in ``dsk_pkg`` are a stand-in code that keeps
  the standard's layout. Replace them with the standard's 16 patterns before
  the block meets real traffic.
* A skew of more than half a marker spacing cannot be told from one in the
  neighbouring round. At the standard spacing that is about 52 us, far
  beyond any link's skew.
* A lane that slips while locked stays in the output, shifted, until its
  third missed marker.
