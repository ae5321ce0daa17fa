Bowfell-DSK implementation plan
===============================

This document carries the specification into silicon: the clocks and modes,
the partitions and their floorplans, the power grid and the timing budgets.
The behaviour is in the Bowfell-DSK specification and the pins and registers
in the Bowfell-DSK interface.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name and port)
     - ``func`` period
     - ``shift`` period
     - Where
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - every level
   * - ``mgmt_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - top only

Both modes carry 28 ps of setup and 8 ps of hold uncertainty, 5% on-chip
variation early and late on cells and nets, and 10% on the SRAMs, whose only
timing view is typical. In ``func`` the constraints hold ``scan_en`` and
``scan_mode`` at 0, in ``shift`` at 1. The targets hold at SS (0.63 V,
100 C) and hold is also met at FF.

Only the top sees ``mgmt_clk``. The register file, the handshake
synchronizers and the ``mgmt_clk`` side of every crossing sit in the top, so
both partitions are single-clock blocks. Each crossing is bounded by a
maximum delay of one ``clk`` period with the hold check removed, rather than
by clock groups, so that its wire stays short.

The synchronized block reset is re-registered two stages deep in every
partition and at the top, so every partition leaves reset in the same cycle.
A partition's ``rst_n`` is therefore a synchronous input, timed like data.

Partitions
----------

The lane partition is placed four times. The skew partition is placed once
along the east side, and the top's own logic fills a band along the north
edge. The partitions connect only through the top, which adds no logic on
the read loop, so the loop's timing is split between the two partitions and
the wiring between them. The split is in the budgets document
(Bowfell-DSK partition budgets).

Floorplan
---------

The outline is derived from the synthesized cell area at every synthesis and
frozen at RTL freeze. The first estimate, at 0.12 um2 a cell, gave lane
partitions of about 157 x 61 um, a skew partition of about 40.5 x 280 um and
a die of about 218 x 308 um. The measured figures are in the README.

The outline at RTL freeze is the one that the specification's utilizations
give on the frozen netlists. Each partition's core is sized for its
synthesized cell area, grown by the placement's share (5% in the lane
partition, 9% in the skew partition, whose read-loop repair adds more),
plus its SRAMs, at 53% and 48%. The placed partitions then fill 53.0% and
47.6% of their rows, and the floorplan check holds each to its target within
half a point.

.. list-table:: Outline at RTL freeze (um)
   :header-rows: 1

   * - Level
     - Width
     - Height
   * - ``dsk_lane``
     - 147.744
     - 64.800
   * - ``dsk_skew``
     - 57.456
     - 291.600
   * - ``bowfell_dsk``
     - 224.640
     - 306.180

Size
----

The plan estimated 19,000 cells for the lane partition, 22,000 for the skew
partition and 11,000 for the top's own logic, 52,000 unique cells and about
109,000 placed with the four lane copies. ``SEARCH_OFFSETS`` is at its
maximum of 25, and the synthesis of the frozen RTL (commit 76260cd), from
which the layouts of runs r07 to r09 were built, measured the sizes below
(``build/LEVEL/synth_vt.txt``). The estimate is corrected to these measured
sizes, and no logic was added to reach a size. The lane partition is smaller
than planned because its search and lane-number decode need fewer cells
than estimated, as run r01 found. The outline follows from the measured
area.

.. list-table:: Cells by level
   :header-rows: 1

   * - Level
     - Plan estimate
     - Synthesis, commit 76260cd
     - Routed, layouts of commit 91d20f8
   * - ``dsk_lane``
     - 19,000
     - 11,648
     - 15,901
   * - ``dsk_skew``
     - 22,000
     - 24,864
     - 38,668
   * - ``bowfell_dsk`` (own cells)
     - 11,000
     - 9,963
     - 22,017
   * - unique
     - 52,000
     - 46,475
     - 76,586
   * - placed, four lane copies
     - 109,000
     - 81,419
     - 124,289

The routed counts include taps, hold and repair buffers, port buffers and
the clock trees but no fill. Run r10 breaks the top's routed count down by
class.

RTL freeze
----------

The RTL is frozen at commit 76260cd. After it, an RTL change needs a reason
from a report, a review or a failing test, and its commit message gives
that reason. The changes from the first whole sign-off runs before the
freeze were the register port's read word, which now holds through a block
reset (bench run ``min_resets``, now part of ``resets``), and the start of
the skew partition's assertions after 16 cycles of reset (gate-level runs
from a random start).

One change came after the freeze, at commit 6c448a0, for two failing cases
of the design review's reading of the landed design (DR-21 and DR-22): the
standard's marker bytes in ``dsk_pkg`` and ``dsk_lane_id``, and the round
timer whose rounds last W cycles and W + 1 in phase 4, with the lanes' copy
of the phase two cycles ahead (``dsk_round_timer``, ``dsk_realign``,
``dsk_lane``, ``dsk_am_lock``). The ports and the outline stayed as they
were. Synthesis then gave 12,009 / 24,816 / 9,963 cells (lane / skew /
top). The FIFO parity change is kept apart from the frozen RTL as an
engineering change on the signed-off lane partition, and make applies it to
a copy.

Lane partition
~~~~~~~~~~~~~~

.. image:: images/dsk_lane.png
   :alt: Routed lane partition, SRAM row along the south edge in the east part

The ``fakeram_256x64`` has all its pins on the west edge on M4 and blocks M1
to M4, so nothing crosses it east to west below M5. The four SRAMs stand in
one row along the south edge in the east part of the partition, as two
facing pairs (MY beside R0). Each pair shares one pin channel of about 9 um
with standard-cell rows, which hold the address capture and write registers
of two lanes, the hold buffers in front of the SRAM pins (the SRAM needs
50 ps of hold), and spare cells for the parity change. The lane logic lies
west of and above the row. ``rx_data`` enters on the west edge, lane 4k
north. The read port and marker events leave on the east edge, and the
configuration, counter events and scan pins on the north edge.

Skew partition
~~~~~~~~~~~~~~

.. image:: images/dsk_skew.png
   :alt: Routed skew partition, history SRAMs on the east edge

The two ``fakeram_256x128`` are stacked against the east edge in R0, pins
facing west. The west edge stays free of macros along its whole length,
since 816 bits of read data and 128 bits of read address cross it level with
the lane partitions' east pins, in SerDes order. The read-data capture
registers sit within a few um of those pins. ``dsk_data`` and ``trig_`` leave
on the east edge in logical lane order, on M6 over and beside the SRAMs.

Top
~~~

The four lane partitions form a column on the west, ``u_lane0`` north to
``u_lane3`` south, with their ``rx_`` pins facing the top's west pins of the
same lanes. ``u_skew`` is a column along the east side, the full height
below the north band. The register port, counters and timestamp lie in the
north band next to the ``mgmt_`` and scan pins. Channels between partitions
are at most 12 um. A band of rows 1.728 um wide runs inside the west and
east die edges and holds a buffer for each port, between the top's pin and
the partition's pin that faces it.

Routing layers and power
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
   * - ``dsk_lane``
     - M1 to M5
     - M5
   * - ``dsk_skew``
     - M1 to M6
     - M6
   * - ``bowfell_dsk``
     - M1 to M7
     - M8 and M9 mesh

M8 and M9 carry only power. The top reaches the partitions' supply pins
through M6 and M7 straps from its M8 and M9 mesh. Each lane partition draws
about 25 mW through the top's grid, and most of the top's drop lies on the
M7 straps between M8 taps. So the M8 pairs stand every 7.2 um, a third of
the M9 pitch, and the M7 pairs every 5.4 um, since 0.544 um is the widest
M7 wire the technology allows. The static IR-drop limit of
3% per rail is shared as 1.5% inside each partition and 1.5% in the top's
grid, since the drops add, with 1.5 mW per ``fakeram_256x64`` and 2.5 mW per
``fakeram_256x128``, analysed at SS.

Clock trees
-----------

``clk`` enters the top at the west edge. Each partition builds its own tree
to one common insertion-delay target, with the SRAM clock pins hung on the
register tree rather than on a macro tree of their own. The top balances the
partitions' clock pins against its own registers, and flat timing with
extracted parasitics of every level checks the result across the levels.

Scan
----

Scan flops replace the functional flops after the floorplan, and chains are
stitched by location after the first global placement: four chains in each
partition, two in the top's ``clk`` domain and one in its ``mgmt_clk``
domain. Clock gates pass the clock while ``scan_en`` is 1.

In release 1.4 (``flow/1v4.cfg.tcl``) the stitch also ends each chain on a
flop that reset leaves known. It holds both resets active and the scan inputs
at 0, leaves every other input unknown, and propagates constants through the
netlist for up to 64 clock cycles, the shortest reset. A flop counts as known
once its D pin is constant and every clock gate on its clock path is open. The
last such flop in the location order is moved to the end of its chain, and
``4_chain_ends.txt`` lists each chain's end and every scan flop left unknown.
In the 1.4 layout the 32 flops of ``u_regs.read_word`` are the only ones
left unknown, by design: reset leaves the read word alone. Chain 21 ended on
one of them in the location order, so its end moved 32 places.

Engineering changes
-------------------

Both changes after the freeze are kept as patches on a copy of the RTL and
made on the routed, signed-off lane partition. Neither touches the skew
partition or the top's own layout: the top of each release is the signed-off
top with the changed lane partitions in place, checked by its own sign-off.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Partition
     - Start
     - Scan
   * - 1.0
     - FIFO parity (specification, section FIFO parity)
     - ``dsk_lane``
     - the signed-off lane partition
     - 9 new plain flops, in no chain
   * - 1.1
     - step grace (specification, section Step grace)
     - ``dsk_lane``
     - the lane partition of release 1.0
     - no new flop; the 9 parity flops swapped to scan flops and stitched
       into the nearest link of a chain

Step grace needs no new pin. The lane already receives the phase copy on
``am_round_phase`` and keeps it one more cycle, which is all the rule reads,
and a lane in grace shows itself to the skew partition only by giving no
event, which the existing ``am_seen`` carries. The change therefore stays in
``dsk_realign`` and ``dsk_fifo_wr``, and the partition's outline, pins, pin
order, budgets and abstract stay as they are. A rule that put the lane's
event into the closing round would have needed the skew partition as well,
and a sixth realign offset in each offset class (R from 25 to 29) a wider
realignment window and other skew arithmetic.

The ECO stage of 1.1 copies the changed cones of the new netlist into the
routed database of 1.0, keeps the new loads off the base flops' outputs and
the ``am_round_phase`` ports with buffers, places the new cells beside their
cones with the other cells locked, and routes the touched nets
incrementally. The parity flops go into the chain link nearest to each, so
that no chain is re-ordered. The chains of each lane partition then hold
756, 757, 758 and 765 flops.

Release 1.2
-----------

Release 1.2 lays the three levels out again from the RTL of 1.1, on the
outline, pins, pin order and macro places of 1.0, to take out the cells that
the design does not need and to leave spares for the next change. Its
settings are ``flow/1v2.cfg.tcl`` and its build folder ``build/1v2``. The
builds of 1.0 and 1.1 keep their settings, constraints and results.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Minimum port budgets measured on the 1.1 layouts (Bowfell-DSK
       partition budgets, section Minimum budgets)
     - Every minimum delay of 0 ps called for hold padding at inputs whose
       sources change much later, most of all the 816 ``rd_data`` bits of
       the skew partition, whose source is an SRAM.
   * - Hold repair with the delay cells ``HB1xp67`` to ``HB4xp67``, freed for
       the hold repair alone
     - One delay cell pads what took a chain of two or three buffers. Setup
       repair would take them for buffers, so they stay barred there.
   * - Hold repair once, on the global routes, and only of the ends that miss
       the margin
     - Setup repair on the global routes undid much of the padding that a
       repair after the tree had put in, and padded other ends anew.
   * - Repair chains whose paths and driver keep over 150 ps of setup slack
       taken out on the global routes, in one trial that stays unless the
       worst slack falls by 2 ps or more
     - Such a chain shields no late path. Their cells came out, 65 in the lane,
       736 in the skew partition and 308 at the top, and the worst slack did
       not move.
   * - Hold repair keeps 25 ps of setup slack on the global routes
     - With 10 ps, delay cells on the skew partition's ``hist_rd_req`` and
       ``cfg_*`` paths left it 30.9 ps of setup at sign-off, against 44.6 ps
       in 1.1.
   * - The tree counts the memory clock buffer at its real delay, 75 ps
     - The ``BUFx4`` before each SRAM clock pin takes 74 ps at SS with the
       pin's 25 fF, not 35 ps, so the SRAMs were clocked only 23 ps before the
       registers and ``rd_data`` lost 10 ps against 1.1.
   * - The top's port bands keep their rows only at the pins
     - A band holds only the buffer of each port beside it, so its other rows
       held end cells and taps alone.
   * - Spare cells at every level
     - The next change is a functional ECO on this database, in the lane and
       skew partitions.

The SRAMs keep the earlier clock of 1.0, 60 ps before the mean of their
registers, in place of delay cells next to their pins. It meets the 50 ps of
hold at their inputs and gives the read path the same time again. A layout of
1.2 with the SRAMs on the registers' clock (no advance) shows what it gains:
the lane partition then ended its global-route repair 72.5 ps short of setup
on the read loop, with 774 hold cells against 284, and the skew
partition, whose history SRAMs sit off the read loop, kept its setup and
needed 1,022 hold cells against 925 (both at global route, same settings).

Spares
~~~~~~

Each spare group is twelve cells and a tie cell that holds all their inputs
low. The mix covers the common functions and a scan flop to add a register.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
   * - ``INVx2``
     - 2
   * - ``BUFx2``
     - 1
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
   * - ``SDFHx1``
     - 2
   * - ``TIELOx1``
     - 1

The groups stand at the centres of runs of the registers they may serve,
taken in order across the partition. They come to about 1% of each level's
synthesized cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Beside
     - Groups
     - Cells
   * - ``dsk_lane``
     - each lane's lock, realign and FIFO write registers
     - 12
     - 156 (1.22% of 12,802)
   * - ``dsk_skew``
     - round timer, trigger and read control, seven each
     - 21
     - 273 (1.10% of 24,816)
   * - ``bowfell_dsk``
     - counters (five) and registers (three)
     - 8
     - 104 (1.04% of 9,963)

Every input of a group, the flops' clock pins too, hangs on the group's tie
cell. The gates and the tie nets are kept from every repair, so that no
repair gives each input a tie cell of its own. No scan chain takes the spare
flops, so a change that uses one stitches it in, and the floorplan check
leaves them out of its scan coverage.
