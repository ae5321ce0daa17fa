Bowfell-DSK partition budgets
=============================

Each partition is closed on its own against the port delays in its
constraints, so the delays at the two ends of a flat path must add up to no
more than one period of ``clk`` (941 ps). This document gives the budget of
every partition port in both modes and shows how each number follows from
the top's port delays and the read loop.

Starting points
---------------

The top's constraints fix the delays outside the block, and the
specification's latency of 12 cycles fixes the read loop. These are the
figures that the partition budgets start from.

.. list-table:: Top-level port delays (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max in or out
     - ``shift`` max in or out
     - Min
   * - ``rx_data``
     - ``clk``
     - 375 in
     - 375 in
     - 0
   * - ``dsk_*``, ``trig_*``
     - ``clk``
     - 470 out
     - 470 out
     - 0
   * - ``mgmt_req``, ``mgmt_we``, ``mgmt_addr``, ``mgmt_wdata``
     - ``mgmt_clk``
     - 4,500 in
     - 4,500 in
     - 0
   * - ``mgmt_ack``, ``mgmt_rdata``
     - ``mgmt_clk``
     - 4,500 out
     - 4,500 out
     - 0
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``clk``
     - 375 in, 470 out
     - 2,000 in and out
     - 0
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``mgmt_clk``
     - 4,500 in and out
     - 2,000 in and out
     - 0

The read loop of the specification's Latency section has no spare cycle, so
each of its two crossings between the partitions is a single-cycle path.

Method
------

All delays count from the mean clock arrival at the registers of the
partition, so a budget holds before and after clock tree synthesis. A flat
path from a register in one partition to a register in another is cut into
three shares of the period.

.. list-table::
   :header-rows: 1

   * - Share
     - Covers
   * - Source
     - clock-to-output of the launching register or SRAM and the wiring to
       the source partition's pin
   * - Channel
     - the top-level wiring between the two pins, with its buffers
   * - Sink
     - the wiring and logic from the sink partition's pin to the capturing
       register, and its setup time

The source partition's output delay is the period less its own share. The
sink partition's input delay is the source share plus the channel. Setup
uncertainty (28 ps) and the 5% derates are applied inside each partition
again, so the split keeps that much in hand on each side.

Releases 1.0 and 1.1 set every minimum delay to 0 ps, which takes the
launching register's earliest change to coincide with the clock edge. From
release 1.2 the minimum side is measured, as the next section describes.

Minimum budgets
---------------

A minimum delay follows from the earliest change that the other side of the
crossing gives or can take, measured on the routed levels of release 1.1 at
the FF corner. ``flow/budget_arrivals.tcl`` times the three levels flat,
with the top's constraints, and sets the delay of every hold buffer to 0 ps,
so that the figures hold what the source gives and what the receiver needs
but not the padding that the old budgets called for. Each figure counts from
the mean clock arrival at the registers of the partition copy that owns the
pin.

* A partition input's minimum delay is its source's earliest arrival at the
  pin: the clock-to-output of the launching register, or of the FIFO SRAM
  with the early derate of 5% that the top's constraints give every cell,
  then the port buffers and wire.
* A partition output's minimum delay is the receiver's need turned round:
  the arrival before which the receiver's capture register would miss hold,
  through the receiver's port buffer, wire and logic.
* Each bus takes the worst bit over the four lane copies, less a margin of
  15 ps, and gets a line of its own in the constraints. Both modes gave the
  same figures, since the clock trees are the same in both.

The margin holds 10 ps for the measurement and 5 ps for the new layout.
The new layout's clock trees place each copy's mean arrival a few
picoseconds from where 1.1 had it, and the hold buffers that the old budgets
called for are no longer there to hide it. The figures are conservative
beyond the margin too, because a partition times a minimum input from the
early arrival of its reference register and a minimum output against the
late one, about 7 ps on each side at FF.

``scripts/min_budgets.py`` writes the minimum delays into copies of the 1.0
constraints under ``constraints/1v2``, the port entries of the 1.2 sign-off
configurations and the table below. ``make budgets-check`` finds the
committed files as the arrivals give them, and ``make budgets-bad`` fails
the generator on a margin under 10 ps, a pin without an arrival, a number it
cannot read and a group of ports that nothing measured. The maximum budgets
stay as they are.

.. include:: budgets_min.rst

The channels follow the floorplan. The lane partitions sit in a column on
the west and the skew partition in a column on the east. The pins of each
lane face their counterpart across a channel of at most 12 um, which takes
150 ps with a buffer. Signals that fan out to all four lane partitions, or
that come from the register logic in the north band of the top, cross up to
the full height of the die and are given 200 to 250 ps. The ports next to
the die edge are given 50 ps for the top's port buffer.

Register sources are given 250 to 300 ps, which holds the clock-to-output
and the wiring to the partition edge. The FIFO SRAM is the one source that is
not a register. Its clock-to-output is 218 ps in its typical view, 240 ps
with the 10% derate, and the wiring band from the SRAM pin channel to the
east pins takes the remaining 120 ps of the lane's 360 ps.

Minimum budgets of release 1.3
------------------------------

Release 1.3 keeps the method of release 1.2 for every port that faces the
top's own logic or pins, since the top's sign-off times those crossings
against the partitions' timing views. The eleven buses between the lane and
skew partitions are budgeted as pairs instead, so that the two partitions'
sign-offs together cover the whole crossing. The sender guarantees that its
output changes no earlier than a given time after its mean clock arrival,
and its output minimum is that guarantee negated. The receiver's input
minimum is the earliest change that it assumes. A pair composes when the assumption is no later than the
guarantee, and the generator fails, naming the bus, on any pair that does
not.

Each pair shares the measured hold slack of its crossing:

* The sender guarantees the midpoint between the receiver's need and its own
  earliest change, both taken at the sender's pin. The guarantee is never
  later than that change less the margin of 15 ps.
* The receiver assumes the guarantee, moved earlier by as much as its own
  earliest arrival falls before the sender's earliest change. The buses from
  the lanes arrive 13 to 16 ps earlier against the skew partition's clock
  than against the lanes' own. Top-level wire time, which can only add, is
  not counted.
* Each bus takes the earlier figures of the two modes, so that the sign-off
  tables compose as the constraints do.

The midpoint leaves each side room to move in its next layout. Timed alone
at FF, for example, the routed lane partition of release 1.2 changes
``rd_data`` 27 ps earlier than the flat measurement on 1.1 gives. Where a
crossing has less than two margins of slack, as most marker buses have, the
sender keeps its margin and the receiver pads its own inputs, as in release
1.2.

Both SRAMs, ``fakeram_256x64`` in the lanes and ``fakeram_256x128`` in the
skew partition, come with a typical view only (tt, 0.7 V, 25 C) and a flat
clock-to-output of 218 ps. From release 1.3 their early delay is derated to
0.70, which gives 153 ps at FF. The kit's own ``DFFHQNx1_ASAP7_75t_R``
takes 0.720 times as long at FF as at TT on its rising clock-to-output
(33.75 against 46.89 ps, at 5 ps of clock slew and 0.72 fF) and 0.710 times
on its falling one (32.22 against 45.40 ps), so hold through an SRAM does
not rest on the typical view. The late derate stays at 1.10, which gives
240 ps. The same flip-flop takes 1.469 and 1.519 times as long at SS, and at
1.47 the SRAM's clock-to-output would be 80 ps later than 240 ps. Every setup figure
at SS through an SRAM, the lane partition's read loop included, is
therefore an estimate on the typical view.

The arrivals are measured as for release 1.2, on the routed levels of
release 1.1 at FF, with the partitions' SRAM derates applied over the top's
constraints. Only the ``rd_data`` arrivals move, by 54.5 ps, which is 218 ps
times the step from the top's early derate of 0.95 to 0.70. You measure them
with ``make budget-arrivals-1v3`` and write the budgets with ``make
budgets-1v3``, which fills ``constraints/1v3`` from the templates in
``constraints/1v3/base``, the port entries of the 1.3 sign-off
configurations and the tables below. ``make budgets-1v3-check`` finds the
committed files as the arrivals give them. ``make budgets-1v3-bad`` fails
the generator on pairs split by the rule of release 1.2, on a bus between
the partitions that the list of pairs leaves out and on a pair whose sender
nothing measured.

In the first table, each earliest figure counts from the mean clock arrival
of the copy that owns the pin. The receiver's need is the earliest change at
the sender's pin that still meets the receiver's hold.

.. include:: budgets_min_1v3.rst

How each number follows
-----------------------

.. list-table:: Derivation (ps)
   :header-rows: 1

   * - Flat path
     - Source
     - Channel
     - Sink
     - Output delay at the source
     - Input delay at the sink
   * - top ``rx_data`` pin to the lane input register
     - 375 outside
     - 50
     - 516
     - 375 at the top
     - 375 + 50 = 425 (lane)
   * - skew read-address register to the lane capture register
     - 250
     - 150
     - 541
     - 941 − 250 = 691 (skew)
     - 250 + 150 = 400 (lane)
   * - lane FIFO SRAM to the skew capture register
     - 360
     - 150
     - 431
     - 941 − 360 = 581 (lane)
     - 360 + 150 = 510 (skew)
   * - skew round-phase register to all four lanes
     - 250
     - 250
     - 441
     - 941 − 250 = 691 (skew)
     - 250 + 250 = 500 (lane)
   * - lane marker register to the skew partition
     - 300
     - 150
     - 491
     - 941 − 300 = 641 (lane)
     - 300 + 150 = 450 (skew)
   * - lane event register to the top counters
     - 300
     - 641 with the sink
     - in the top
     - 941 − 300 = 641 (lane)
     - top register, timed flat
   * - top reset synchronizer, configuration, timestamp and register logic
       to a partition
     - 300
     - 200
     - 441
     - top register, timed flat
     - 300 + 200 = 500 (lane, skew)
   * - skew status and history registers to the top register logic
     - 300
     - 641 with the sink
     - in the top
     - 941 − 300 = 641 (skew)
     - top register, timed flat
   * - skew output register to the top's east pins
     - 421
     - 50
     - 470 outside
     - 941 − 421 = 520 (skew)
     - 470 at the top

Lane partition
--------------

.. list-table:: ``dsk_lane`` budgets (ps), min 0 in every mode up to release 1.1
   :header-rows: 1

   * - Port
     - Dir
     - ``func`` max
     - ``shift`` max
     - Flat path
   * - ``clk``
     - in
     - clock, 941
     - clock, 10,000
     - 
   * - ``scan_en``, ``scan_mode``
     - in
     - held at 0
     - held at 1
     - constant in each mode, not timed
   * - ``rx_data``
     - in
     - 425
     - 425
     - top pin to the lane input register
   * - ``rd_addr``, ``rd_en``
     - in
     - 400
     - 400
     - skew read-address register to the lane capture register
   * - ``am_round_phase``
     - in
     - 500
     - 500
     - skew round-phase register to all four lanes
   * - ``cfg_spacing``, ``rst_n``
     - in
     - 500
     - 500
     - top configuration register or reset synchronizer to the lane
   * - ``scan_in``
     - in
     - 500
     - 2,000
     - top scan pin or chain to the lane
   * - ``rd_data``
     - out
     - 581
     - 581
     - FIFO SRAM to the skew capture register
   * - ``am_seen``, ``am_entry``, ``am_phase``, ``am_offset``, ``am_lock``,
       ``am_lane``, ``am_lane_valid``
     - out
     - 641
     - 641
     - lane marker register to the skew partition
   * - ``ev_marker``, ``ev_miss``, ``ev_lock_loss``, ``ev_lane_err``
     - out
     - 641
     - 641
     - lane event register to the top counters
   * - ``scan_out``
     - out
     - 641
     - 2,000
     - last flop of a chain to the top's scan pin

Skew partition
--------------

.. list-table:: ``dsk_skew`` budgets (ps), min 0 in every mode up to release 1.1
   :header-rows: 1

   * - Port
     - Dir
     - ``func`` max
     - ``shift`` max
     - Flat path
   * - ``clk``
     - in
     - clock, 941
     - clock, 10,000
     - 
   * - ``scan_en``, ``scan_mode``
     - in
     - held at 0
     - held at 1
     - constant in each mode, not timed
   * - ``rd_data``
     - in
     - 510
     - 510
     - FIFO SRAM to the skew capture register
   * - ``am_seen``, ``am_entry``, ``am_phase``, ``am_offset``, ``am_lock``,
       ``am_lane``, ``am_lane_valid``
     - in
     - 450
     - 450
     - lane marker register to the skew partition
   * - ``ts_count``, ``cfg_spacing``, ``cfg_skew_window``,
       ``cfg_trig_enable``, ``cfg_trig_post``, ``cfg_trig_arm``,
       ``hist_rd_req``, ``hist_rd_addr``, ``rst_n``
     - in
     - 500
     - 500
     - top timestamp, configuration, register logic and reset synchronizer
       to the skew partition
   * - ``scan_in``
     - in
     - 500
     - 2,000
     - top scan pin or chain to the skew partition
   * - ``rd_addr``, ``rd_en``
     - out
     - 691
     - 691
     - skew read-address register to the lane capture register
   * - ``am_round_phase``
     - out
     - 691
     - 691
     - skew round-phase register to all four lanes
   * - ``st_deskewed``, ``st_trig_armed``, ``st_trig_fired``,
       ``st_trig_cause``, ``st_hist_wr_ptr``, ``st_hist_trig_ptr``,
       ``st_hist_stopped``, ``st_round_phase``, ``hist_rd_valid``,
       ``hist_rd_data``
     - out
     - 641
     - 641
     - skew status and history registers to the top register logic
   * - ``dsk_data``, ``dsk_valid``, ``dsk_am``, ``dsk_am_offset``,
       ``trig_fire``, ``trig_cause``
     - out
     - 520
     - 520
     - skew output register to the top's east pins
   * - ``scan_out``
     - out
     - 641
     - 2,000
     - last flop of a chain to the top's scan pin

The skew partition forms the east side of the die, so its ``dsk_*`` and
``trig_*`` pins lie next to the top's east pins and the channel is short.

Read-address loop
-----------------

The loop takes three cycles, and each of its two crossings is a
single-cycle path of its own.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Budget (ps)
   * - write slot
     - skew ``rd_addr`` register, channel, lane capture register
     - 250 + 150 + 541 = 941
   * - read slot
     - lane capture register to the SRAM address pins
     - inside ``dsk_lane``
   * - next cycle
     - SRAM, wiring band, channel, skew capture register
     - 360 + 150 + 431 = 941

Modes
-----

In ``shift`` both clocks run at 10,000 ps and the scan ports take 2,000 ps
in and out. The functional ports keep their functional budgets in that
mode, which the slow shift clock meets with room to spare. In both modes the
constraints hold ``scan_en`` and ``scan_mode`` at a constant, 0 in ``func``
and 1 in ``shift``. At the top, chains 0 to 21 are on ``clk`` and chain 22
is on ``mgmt_clk``, with the budgets of the top's data and register ports in
``func``.

In releases 1.0 and 1.1 the layout repairs the hold of the partition
inputs that come straight from top ports (``rx_data`` and ``scan_in``)
against a minimum input delay of -30 ps rather than 0 ps. This is a margin
of the layout for the top's deeper clock tree, and the budgets above stay as
they are. Release 1.2 drops it, because the measured budgets of these
inputs, -27 ps and -21 ps at the lane, already hold that tree.

Crossings and resets
--------------------

The top's ``rst_n`` and ``mgmt_rst_n`` are asynchronous. Each is bounded to
941 ps from its pin, without the clock latency, and has no hold check. Paths
between ``clk`` and ``mgmt_clk`` are bounded to 941 ps in each direction in
the same way, so the held request or answer data settle before the
synchronized handshake is seen. A partition's ``rst_n`` is the top's
synchronized block reset and is budgeted like any other input.
