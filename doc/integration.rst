Bowfell-DSK integration notes
=============================

This note is for the team that places ``bowfell_dsk`` in the analyzer. The
behaviour is in the Bowfell-DSK specification, the pins and registers in the
Bowfell-DSK interface, the physical plan in the Bowfell-DSK implementation
plan and the partition budgets in the Bowfell-DSK partition budgets. The
figures below come from run r13, which laid every level out from a clean
clone of commit 2901a43 (the RTL of commit 6c448a0) and signed them off with
one ``make signoff``, unless a row says otherwise. Its layouts are the same,
file for file, as those of run r11.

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
     - 429.2
     - 251.3
     - final stage of the top
   * - ``bowfell_dsk``, ``clk``, partition clock pins
     - 137.7 to 173.5
     - 
     - final stage of the top (``u_lane0`` to ``u_lane3`` 143.2, 137.7,
       141.7, 147.6; ``u_skew`` 173.5)
   * - ``bowfell_dsk``, ``mgmt_clk``
     - 218.8
     - 135.6
     - clock tree stage of the top
   * - ``dsk_lane``, ``clk``
     - 298.1
     - 176.3
     - final stage of the lane partition
   * - ``dsk_lane`` with the ECO, ``clk``
     - 298.2
     - 176.4
     - final stage of the ECO
   * - ``dsk_skew``, ``clk``
     - 285.5
     - 172.3
     - final stage of the skew partition

A partition's registers therefore see ``clk`` about 140 to 175 ps plus the
partition's own delay after the top's pin: 436 to 459 ps at SS, against
429 ps at the top's own registers.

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
     - 1.184%
     - 0.978%
     - sign-off of ``bowfell_dsk``, r13
   * - ``bowfell_dsk`` with the ECO
     - 1.194%
     - 0.986%
     - sign-off of ``bowfell_dsk_eco``, r13
   * - ``dsk_lane``
     - 0.373%
     - 0.392%
     - sign-off of ``dsk_lane``, r13
   * - ``dsk_lane`` with the ECO
     - 0.341%
     - 0.411%
     - sign-off of ``dsk_lane_eco``, r13
   * - ``dsk_skew``
     - 0.284%
     - 0.313%
     - sign-off of ``dsk_skew``, r13

The drops are of the 0.63 V supply. Each lane partition draws 25.54 mW
through the top's grid (25.75 mW with the ECO), the figure of its own run.
The levels added stay at or below 1.62% per rail in the project's own
analysis at SS and FF at activity 0.5 (``targets-check``, r13).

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
     - 756, 757, 757, 757 in each copy
   * - 16 to 19
     - ``u_skew``
     - ``clk``
     - 1,814, 1,815, 1,814, 1,815
   * - 20, 21
     - top
     - ``clk``
     - 1,585, 1,586
   * - 22
     - top
     - ``mgmt_clk``
     - 100

The chains hold 3,027 flops in each lane partition, 7,258 in the skew
partition and 3,271 in the top, as the scan stitching stage of each level
wrote them. The longest chain sets the shift time of 1,815 cycles. The
parity ECO adds 9 flops to each lane partition that are in no chain (see
the open items of the release notes).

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
       only one there is, with a 10% derate instead of the corner. From
       release 1.3 the early derate is 0.70, under the kit's own spread of a
       flip-flop's clock to output from typical to fast (0.72 rising, 0.71
       falling), so hold through an SRAM does not rest on the typical view.
       Setup at SS through an SRAM, the lane partition's read loop included,
       still does, with the late derate of 1.10 against the kit's 1.47 to
       1.52.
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
* Each level, with and without the ECO, is signed off on these layouts in
  the one ``make signoff`` of run r13.
