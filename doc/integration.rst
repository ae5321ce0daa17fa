Bowfell-DSK integration notes
=============================

This note is for the team that places ``bowfell_dsk`` in the analyzer. The
behaviour is in the Bowfell-DSK specification, the pins and registers in the
Bowfell-DSK interface, the physical plan in the Bowfell-DSK implementation
plan and the partition budgets in the Bowfell-DSK partition budgets. The
figures below come from the routed layouts of commit 91d20f8 and the runs
r09 to r09c on them, unless a row says otherwise.

Placement in the chip
---------------------

The block is one hard macro of 224.64 x 306.18 um, with the partitions'
layouts merged into its GDS. Put it right behind the SerDes cluster of its
port, with its west edge facing the SerDes. The ``rx_data`` pins run north
to south in SerDes lane order, lane 0 north. The deskewed data and the
trigger leave on the east edge in logical lane order, lane 0 north. The
register port and the scan pins are on the north edge. ``clk`` and ``rst_n``
enter in the middle of the west edge. Signal routing inside the block uses
M1 to M7, and M8 and M9 carry only power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Notes
   * - ``clk``
     - 941 ps
     - 10 ns
     - recovered from the line, may stop when the link is down
   * - ``mgmt_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``, the register port's own clock

Every crossing between the clocks lies inside the block, behind two-stage
synchronizers, and the block's constraints bound each crossing to one
``clk`` period. The block's port delays count from the mean arrival of the
clock at its registers, so the chip's clock tree should deliver ``clk`` and
``mgmt_clk`` to the pins with the block's insertion delay below taken into
account.

.. list-table:: Clock insertion delay, pin to the mean register clock pin (ps)
   :header-rows: 1

   * - Level and clock
     - SS
     - FF
     - Source
   * - ``bowfell_dsk``, ``clk``, own registers
     - 454.0
     - 265.4
     - final report of the top
   * - ``bowfell_dsk``, ``clk``, partition clock pins
     - 151 to 181
     - 
     - final report of the top (``u_lane0/clk`` 151.1, ``u_lane3/clk``
       181.2)
   * - ``bowfell_dsk``, ``mgmt_clk``
     - 235.2
     - 145.3
     - clock tree log of the top, after the tree
   * - ``dsk_lane``, ``clk``
     - 304.1
     - 179.5
     - final report of the lane partition
   * - ``dsk_skew``, ``clk``
     - 285.4
     - 171.8
     - final report of the skew partition

A partition's registers therefore see ``clk`` about 150 to 180 ps plus the
partition's own delay after the top's pin, close to the top's own registers
at SS.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released by
   * - ``rst_n``
     - 64 ``clk`` cycles and 5 ``mgmt_clk`` cycles
     - a two-stage synchronizer in ``clk``, then two stages in every level
   * - ``mgmt_rst_n``
     - 5 ``mgmt_clk`` cycles, with ``clk`` running
     - a two-stage synchronizer in ``mgmt_clk``, and one in ``clk`` for the
       clock-alive divider

Either reset can be asserted at any time and with any phase. Each is timed
only to its synchronizer, with 941 ps from the pin and no hold check. A
reset of one domain alone leaves the other domain's state intact, as the
specification's reset table gives.

Port timing
-----------

.. list-table:: Port delays at the block's pins (ps), min 0
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max
     - ``shift`` max
   * - ``rx_data`` in
     - ``clk``
     - 375
     - 375
   * - ``dsk_*``, ``trig_*`` out
     - ``clk``
     - 470
     - 470
   * - ``mgmt_req``, ``mgmt_we``, ``mgmt_addr``, ``mgmt_wdata`` in
     - ``mgmt_clk``
     - 4,500
     - 4,500
   * - ``mgmt_ack``, ``mgmt_rdata`` out
     - ``mgmt_clk``
     - 4,500
     - 4,500
   * - ``scan_in[21:0]`` in, ``scan_out[21:0]`` out
     - ``clk``
     - 375, 470
     - 2,000
   * - ``scan_in[22]`` in, ``scan_out[22]`` out
     - ``mgmt_clk``
     - 4,500
     - 2,000

Every input is timed with a ``BUFx4_ASAP7_75t_R`` as its driver and every
output with a 10 fF load. The timing views of the hand-off are written from
constraints without the driving cells, so the chip's own drivers count
instead. ``scan_en`` and ``scan_mode`` are static in each mode.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9. Its grid is a mesh
of M8 and M9 over M5 to M7 straps, and the top reaches the partitions'
supply pins (M5 in ``dsk_lane``, M6 in ``dsk_skew``) through its M6 and M7
straps.

.. list-table:: Power grid straps (um)
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch of the pairs
   * - ``bowfell_dsk``
     - M5, M6, M7
     - 0.12, 0.288, 0.544
     - 5.4 each
   * - ``bowfell_dsk``
     - M8, M9
     - 1.6 each
     - 7.2, 21.6
   * - ``dsk_lane``
     - M5
     - 0.12
     - 5.4
   * - ``dsk_skew``
     - M5, M6
     - 0.12, 0.288
     - 5.4 each

The static IR-drop limit of 3% per rail is shared as 1.5% inside each
partition and 1.5% in the top's grid.

.. list-table:: Static IR drop at SS against the 1.5% share
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Run
   * - ``bowfell_dsk``
     - 1.1848%
     - 0.97921%
     - r09c
   * - ``dsk_lane``
     - 0.22%
     - 0.244%
     - r09b
   * - ``dsk_skew``
     - 0.258%
     - 0.260%
     - r08

Each lane partition draws 25.58 mW through the top's grid, the figure of its
own run. The levels added stay at or below 1.38% per rail in the project's
own analysis at SS and FF at activity 0.5.

Scan
----

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at
1. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops in each
   * - 0 to 15
     - ``u_lane0`` to ``u_lane3``, four each
     - ``clk``
     - 756
   * - 16
     - ``u_skew``
     - ``clk``
     - 1,818
   * - 17 to 19
     - ``u_skew``
     - ``clk``
     - 1,819
   * - 20, 21
     - top
     - ``clk``
     - 1,585, 1,586
   * - 22
     - top
     - ``mgmt_clk``
     - 100

The chains hold 3,024 flops in each lane partition, 7,275 in the skew
partition and 3,271 in the top. The longest chain sets the shift time of
1,819 cycles.

Register port
-------------

The port is request and acknowledge on ``mgmt_clk``. Hold the request and
its address and data until ``mgmt_ack``, which lasts one cycle, then drop
the request for at least one cycle. An access never hangs. With ``clk``
stopped or the block in reset it ends with ``mgmt_rdata`` = 0xDEADDEAD and
``MGMT_STATUS.ERROR`` set. Read ``MGMT_STATUS.CLK_ALIVE`` to see whether the
recovered clock runs.

Base and ECO
------------

The ECO adds FIFO parity in the lane partition. Bit 51 of each FIFO entry
holds the parity of bits 50:0, written with the entry and checked at every
read, and a mismatch is counted in ``LANE_ERRORS``. The outline, the pins
and their budgets, and the top and skew partition layouts are the same in
both. Only the lane partition's layout, netlist, parasitics and timing
views change, and the top's GDS and flat netlist take the changed lane.

Hand-off views
--------------

``make handoff`` collects the views of the base design in
``build/handoff``, and ``make handoff-eco`` those of the ECO in
``build/handoff_eco``, laid out the same way. Each level has a folder of its
own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - the layout, at the top with the partitions' layouts merged in
   * - ``LEVEL/LEVEL.lef``
     - the abstract
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views, each written in a session with that corner alone
   * - ``LEVEL/LEVEL.v``
     - the routed netlist
   * - ``LEVEL/LEVEL_slow.spef``, ``LEVEL_typical.spef``,
       ``LEVEL_fast.spef``
     - extracted parasitics
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - the constraints of each mode
   * - ``bowfell_dsk_flat.v``
     - the top's netlist with one module of each partition
   * - ``flat_timing/``
     - the summary and the reports of the flat timing at SS and FF in both
       modes, with each partition's parasitics read once per copy

The hand-off stops if the flat timing is older than any netlist or
parasitics that it times.

Estimates in the views
----------------------

Some figures rest on views that are not sign-off quality. They are
estimates, and the chip's own analysis should treat them so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - SRAM timing at SS and FF
     - the typical view of ``fakeram_256x64`` and ``fakeram_256x128``, the
       only one there is, with a 10% derate instead of the corner
   * - SRAM power in the IR analysis
     - 1.5 mW per ``fakeram_256x64`` and 2.5 mW per ``fakeram_256x128``
   * - SRAM blockage and pins
     - the SRAM abstracts, which block M1 to M4
   * - the top's timing in the hand-off views
     - the partitions' timing views and abstracts. The flat timing with
       every level's parasitics checks the result.
   * - the top's IR drop
     - each partition drawn as its supply-pin current, from its own run

Known limits
------------

* A skew of more than half a marker spacing cannot be told from one in the
  neighbouring round. At the standard spacing that is about 52 us, far
  beyond any link's skew.
* A lane that slips while locked stays in the output, shifted, until its
  third missed marker.
* The top is not yet signed off in one whole run. Every check of the top has
  passed on these layouts, in r09 and r09c.
