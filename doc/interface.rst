Bowfell-DSK interface
=====================

This is what you see at the pins and registers of ``bowfell_dsk``, with
enough detail to verify the block from the outside. The behaviour behind it
is in the Bowfell-DSK specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - clock
     - west, middle
     - block clock, 1.0625 GHz, recovered from the line
   * - ``rst_n``
     - in
     - 1
     - async
     - west, middle
     - block-domain reset, active low
   * - ``rx_data``
     - in
     - 400
     - ``clk``
     - west, lane 0 north
     - SerDes lane ``i`` at ``[25i+24:25i]``, bit 0 first on the line
   * - ``dsk_data``
     - out
     - 400
     - ``clk``
     - east, lane 0 north
     - deskewed data, logical lane ``j`` at ``[25j+24:25j]``
   * - ``dsk_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``dsk_data`` is deskewed
   * - ``dsk_am``
     - out
     - 1
     - ``clk``
     - east
     - the markers of a round are in ``dsk_data``
   * - ``dsk_am_offset``
     - out
     - 5
     - ``clk``
     - east
     - first bit of the markers when ``dsk_am`` is 1, else 0
   * - ``trig_fire``
     - out
     - 1
     - ``clk``
     - east
     - one-cycle trigger pulse
   * - ``trig_cause``
     - out
     - 3
     - ``clk``
     - east
     - causes of the last firing (lock, map, skew)
   * - ``mgmt_clk``
     - in
     - 1
     - clock
     - north
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``mgmt_req``
     - in
     - 1
     - ``mgmt_clk``
     - north
     - request, a level held until ``mgmt_ack``
   * - ``mgmt_we``
     - in
     - 1
     - ``mgmt_clk``
     - north
     - 1 for a write
   * - ``mgmt_addr``
     - in
     - 16
     - ``mgmt_clk``
     - north
     - register address (one address per 32-bit register)
   * - ``mgmt_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - north
     - write data
   * - ``mgmt_ack``
     - out
     - 1
     - ``mgmt_clk``
     - north
     - one-cycle acknowledge
   * - ``mgmt_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - north
     - read data, valid with ``mgmt_ack``, else 0
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode, 1 during scan
   * - ``scan_in``
     - in
     - 23
     - ``clk``, bit 22 ``mgmt_clk``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 23
     - ``clk``, bit 22 ``mgmt_clk``
     - north
     - chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are 0. Chains 0 to 15
are the lane partitions' (four each, ``u_lane<k>`` on ``4k`` to ``4k+3``),
16 to 19 the skew partition's, 20 and 21 the top's block-clock domain, and
22 the top's ``mgmt_clk`` domain. The RTL ties ``scan_out`` low and the
layout stitches the chains.

Register port
-------------

The requester raises ``mgmt_req`` with ``mgmt_we``, ``mgmt_addr`` and
``mgmt_wdata`` and holds all four until it sees ``mgmt_ack``, which is high
for exactly one ``mgmt_clk`` cycle. ``mgmt_rdata`` is valid in that cycle.
It is 0 after a write that ends without the error result, and in every other
cycle. The requester then drops ``mgmt_req`` for at least one cycle before
the next request. The port takes no new access until it has seen
``mgmt_req`` low, so one access is served at a time and no two accesses can
meet.

Registers at addresses below 0x0100 live in the ``mgmt_clk`` domain. The
port answers them in the cycle after the edge that takes the request. After
a block-domain access the port takes the next request only once its
handshake is idle again, so the next ``mgmt_ack`` comes at the earliest four
cycles after the previous one (with ``clk`` at its rated frequency and no
block reset since the previous request). Every
address from 0x0100 up, used or not, is served by the block-clock domain
through a request and acknowledge handshake with two-stage synchronizers in
each direction. Such an access takes about 4 ``mgmt_clk`` cycles with
``clk`` running at its rated frequency.

An access to a block-domain register ends with the **error result**
(``mgmt_rdata`` = 0xDEADDEAD, write not performed, ``MGMT_STATUS.ERROR``
set) in these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - When the access ends
   * - ``MGMT_STATUS.BLOCK_RESET`` is 1 or ``MGMT_STATUS.CLK_ALIVE`` is 0
       when the port takes the request
     - in the next cycle, and the write never takes effect
   * - the handshake still holds a late answer from an access that timed
       out
     - in the next cycle
   * - a block reset shows while the access waits for its answer
     - as soon as ``BLOCK_RESET`` shows
   * - no answer within 64 ``mgmt_clk`` cycles, for example because
       ``clk`` stopped during the access
     - after 64 cycles. A write that timed out can still take effect if
       ``clk`` starts again, so software should read the register back. The
       late answer is discarded.

``CLK_ALIVE`` falls within 32 ``mgmt_clk`` cycles after ``clk`` stops and
rises within 32 cycles after it runs again. With ``mgmt_clk`` at 100 MHz, a
``clk`` below 170 MHz reads as stopped, one from 200 MHz up as running, and
one in between as either. ``mgmt_rst_n`` acts through its synchronizer, so
an answer can still come in the first two ``mgmt_clk`` cycles after it
falls. From then until its synchronizer releases, three cycles after it rises,
the port ignores ``mgmt_req`` and keeps ``mgmt_ack`` low, and a request held
across the reset is served after it.

Addresses that no register uses read 0 and ignore writes, in both domains.
Writes to read-only registers are ignored. Reserved bits read 0.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - mgmt
     - [31:0] 0x44534B01
     - 0x44534B01
   * - 0x0001
     - ``MGMT_STATUS``
     - RO, W1C
     - mgmt
     - [0] ``CLK_ALIVE`` (RO), [1] ``BLOCK_RESET`` (RO), [2] ``ERROR``
       (W1C, an access ended with the error result)
     - 0x00000001, then bits 0 and 1 follow the block
   * - 0x0100
     - ``AM_SPACING``
     - RW
     - block
     - [21:0] marker spacing in bits, ``25W + 5``, 1,200 <= W <= 167,771
     - 2,785,280
   * - 0x0101
     - ``SKEW_WINDOW``
     - RW
     - block
     - [15:0] largest skew in bits that does not trigger
     - 4,800
   * - 0x0102
     - ``TRIG_CTRL``
     - RW
     - block
     - [0] lost lock enable, [1] lane-map change enable, [2] skew enable,
       [15:8] ``POST``, closed rounds recorded after the trigger
     - 0x00008007
   * - 0x0103
     - ``TRIG_ARM``
     - WO
     - block
     - [0] write 1 to arm the trigger and restart history recording. A write
       with bit 0 at 0 does nothing. Reads 0.
     - 
   * - 0x0104
     - ``TRIG_STATUS``
     - RO
     - block
     - [0] armed, [1] fired since the last arm, [4:2] causes of the last
       firing (as ``trig_cause``), [5] history stopped, [15:8] next history
       entry, [23:16] next history entry when the trigger fired. A firing
       changes [4:0] and [23:16] together, in the cycle after ``trig_fire``.
     - 0
   * - 0x0105
     - ``LOCK_STATUS``
     - RO
     - block
     - [15:0] lock of SerDes lane ``i``, [16] deskewed (``dsk_valid``),
       [22:20] round phase
     - 0
   * - 0x0106
     - ``LANE_MAP_LO``
     - RO
     - block
     - reported number of SerDes lane ``i`` at ``[4i+3:4i]``, lanes 0 to 7
     - 0
   * - 0x0107
     - ``LANE_MAP_HI``
     - RO
     - block
     - the same for lanes 8 to 15, lane ``i`` at ``[4(i-8)+3:4(i-8)]``
     - 0
   * - 0x0108
     - ``LANE_MAP_VALID``
     - RO
     - block
     - [15:0] reported number of lane ``i`` is valid
     - 0
   * - 0x0110
     - ``CNT_SNAPSHOT``
     - WO
     - block
     - any write copies every counter and the timestamp into the snapshot
       registers in one cycle. Reads 0.
     - 
   * - 0x0111
     - ``TS_LO``
     - RO
     - block
     - snapshot of the timestamp, bits 31:0
     - 0
   * - 0x0112
     - ``TS_HI``
     - RO
     - block
     - [15:0] snapshot of the timestamp, bits 47:32
     - 0
   * - 0x0120 + i
     - ``MARKERS[i]``
     - RO
     - block
     - [31:0] snapshot, valid markers of SerDes lane ``i``
     - 0
   * - 0x0130 + i
     - ``MISSES[i]``
     - RO
     - block
     - [15:0] snapshot, predicted markers that were not valid
     - 0
   * - 0x0140 + i
     - ``LOCK_LOSSES[i]``
     - RO
     - block
     - [15:0] snapshot, losses of lock
     - 0
   * - 0x0150 + i
     - ``LANE_ERRORS[i]``
     - RO
     - block
     - [15:0] snapshot, FIFO parity errors. Always 0 in the base design,
       counted after the parity change.
     - 0
   * - 0x0200 + 8e + k
     - ``HISTORY[e][k]``
     - RO
     - block
     - history entry ``e`` (0 to 255), word ``k`` (0 to 7), with the skew in bits of
       SerDes lane ``2k`` at [15:0] and of lane ``2k+1`` at [31:16]
     - SRAM contents

The timestamp is a free-running 48-bit count of ``clk`` cycles since the
block reset ended. Counters count in the block domain, wrap at their width,
and clear only with ``rst_n``. The snapshot registers clear with ``rst_n``.
A skew entry of 0xFFFF marks a lane without an event in the round, and
0xFFFE a skew that was saturated. A lane out of capacity shows its skew from
the event times.

Requests that meet
------------------

The table gives the outcome for each pair of requests that can meet on one
register or resource. Register-port accesses never meet one another, since
the port serves one at a time. In the table, the cycle of a write is the
``clk`` cycle in which the write acts on the block logic.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - ``AM_SPACING``, ``SKEW_WINDOW`` or ``TRIG_CTRL`` write and a block
       reset
     - the reset wins and the register takes its reset value. No hardware
       source ever writes these registers.
   * - ``MGMT_STATUS.ERROR`` set by an access and cleared by a W1C write
     - cannot meet, because both are ends of an access
   * - ``AM_SPACING`` write while lanes search, confirm or are locked
     - each lane uses the new spacing from its next prediction on. The
       round timer takes the new value about 25 ``clk`` cycles after the
       write and uses it from the next step on. A value that is not
       ``25W + 5`` gives undefined lock and deskew, as the specification
       says.
   * - ``SKEW_WINDOW`` write and a round close
     - the close judges the window in use in its cycle. A write in that
       cycle counts from the next close.
   * - ``TRIG_CTRL`` enable write and a cause in the same cycle
     - the cause is judged with the enables before the write
   * - ``TRIG_CTRL`` write while the history counts post-trigger rounds
     - the new ``POST`` is compared with the rounds already counted. A value
       at or below that count stops the history at once.
   * - ``TRIG_ARM`` write and a trigger cause in the same cycle
     - judged against the state before the write. A disarmed trigger arms
       and does not fire for that cause. An armed one fires and is armed
       again, with ``fired`` cleared, and the history keeps recording.
       ``TRIG_STATUS`` names the firing's causes and entry.
   * - a cause while the trigger is disarmed
     - dropped. A later arm does not see it.
   * - two causes in one cycle
     - one firing, ``trig_cause`` shows both
   * - ``TRIG_ARM`` write in the cycle after a firing, when ``trig_fire`` is
       1
     - the trigger is armed and the history keeps recording, as if that
       firing had not been. ``TRIG_STATUS`` still names the firing's
       causes and entry.
   * - ``TRIG_ARM`` write while the history is stopped or counting
     - recording restarts at the next snapshot. The ring is not cleared.
   * - firing and a round close in the same cycle
     - the closing round counts as the first post-trigger round, so with
       ``POST`` at 0 its snapshot is written and the history then stops
   * - history read and a snapshot write
     - the write first. The read returns after it, with the new snapshot if
       it reads that entry.
   * - history read and a stopped history
     - served as usual. Reads never change the ring.
   * - ``CNT_SNAPSHOT`` write and a counter event in the same cycle
     - the snapshot holds the count before that event
   * - counter, ``TS_LO`` or ``TS_HI`` read while the counts run
     - the read returns the snapshot, which only ``CNT_SNAPSHOT`` and
       ``rst_n`` change, so ``TS_LO`` and ``TS_HI`` always belong together
   * - ``CNT_SNAPSHOT`` write and a block reset
     - the reset wins and the snapshot registers clear
   * - ``LOCK_STATUS`` or ``LANE_MAP_*`` read while lanes change
     - each register is sampled in one cycle, a few cycles after the
       request reaches the block domain. ``LANE_MAP_LO``, ``LANE_MAP_HI``
       and ``LANE_MAP_VALID`` are separate reads and can show different
       moments.
   * - a lane losing lock and its number changing in the same cycle
     - a lost-lock cause only. A change counts as a lane-map change only
       while the lane stays locked.
   * - register-port access while ``rst_n`` is active
     - error result in the cycle after the request is taken, never
       performed
   * - ``rst_n`` asserted during a block-domain access
     - either the answer, if its acknowledge was already crossing (a read
       then carries the word that was read), or the error result once
       ``BLOCK_RESET`` shows. A write that reached the block domain first
       is undone by the reset.
   * - ``mgmt_rst_n`` asserted during a block-domain access
     - dropped without acknowledge. A write already passed to the block
       domain may or may not be performed.
   * - ``rst_n`` and ``mgmt_rst_n`` together, or overlapping
     - each clears its own domain. If ``mgmt_rst_n`` ends first, block
       accesses end with the error result until the block leaves reset.
   * - request held across ``mgmt_rst_n``
     - served after the port's reset ends
   * - ``clk`` stops during a block-domain access
     - the access ends with the error result after 64 ``mgmt_clk`` cycles.
       Later block accesses are refused at once until ``CLK_ALIVE`` and the
       handshake recover.

Partition ports
---------------

The partitions connect only through the top. Vectors of the skew partition
are in SerDes lane order. A lane partition's vectors hold its four lanes,
local lane ``l`` being SerDes lane ``4k + l``, and a per-lane field ``f``
bits wide sits at ``[f(l+1)-1:fl]``. Every output is driven from a register
except ``rd_data``, which comes straight from the SRAM pins, and ``scan_out``,
which the RTL ties low.

.. list-table:: ``dsk_lane``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - block clock
   * - ``rst_n``
     - in
     - 1
     - synchronized block reset from the top, active low, re-registered two
       stages deep inside
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chains ``4k`` to ``4k+3``
   * - ``rx_data``
     - in
     - 100
     - SerDes lanes ``4k`` to ``4k+3``, 25 bits each
   * - ``cfg_spacing``
     - in
     - 22
     - ``AM_SPACING``
   * - ``am_round_phase``
     - in
     - 3
     - the lanes' copy of the round phase from ``u_skew``, which steps two
       cycles before the round phase does
   * - ``rd_addr``
     - in
     - 32
     - FIFO read entry, 8 bits per lane, captured once before the SRAM
   * - ``rd_en``
     - in
     - 4
     - FIFO read enable per lane, captured with ``rd_addr``
   * - ``rd_data``
     - out
     - 204
     - 51-bit entries straight from the SRAM pins
   * - ``am_seen``
     - out
     - 4
     - marker event pulse
   * - ``am_entry``
     - out
     - 32
     - FIFO entry that receives the marker word, 8 bits per lane
   * - ``am_phase``
     - out
     - 4
     - word phase of the marker word in its entry
   * - ``am_offset``
     - out
     - 20
     - realign offset R, 5 bits per lane
   * - ``am_lock``
     - out
     - 4
     - lock state
   * - ``am_lane``
     - out
     - 16
     - reported lane number, 4 bits per lane
   * - ``am_lane_valid``
     - out
     - 4
     - reported lane number is valid
   * - ``ev_marker``, ``ev_miss``, ``ev_lock_loss``
     - out
     - 4 each
     - counter event pulses
   * - ``ev_lane_err``
     - out
     - 4
     - FIFO parity error pulse. Tied low in the base design.

.. list-table:: ``dsk_skew``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - as ``dsk_lane``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chains 16 to 19
   * - ``rd_addr``
     - out
     - 128
     - FIFO read entry of the 16 lanes
   * - ``rd_en``
     - out
     - 16
     - FIFO read enable of the 16 lanes
   * - ``rd_data``
     - in
     - 816
     - FIFO read data of the 16 lanes, captured at the west edge
   * - ``am_seen``, ``am_phase``, ``am_lock``, ``am_lane_valid``
     - in
     - 16 each
     - marker events and lane state of the 16 lanes
   * - ``am_entry``
     - in
     - 128
     - entries of the marker events
   * - ``am_offset``
     - in
     - 80
     - realign offsets
   * - ``am_lane``
     - in
     - 64
     - reported lane numbers
   * - ``am_round_phase``
     - out
     - 3
     - the lanes' copy of the round phase
   * - ``ts_count``
     - in
     - 18
     - timestamp, low bits
   * - ``cfg_spacing``, ``cfg_skew_window``
     - in
     - 22, 16
     - ``AM_SPACING``, ``SKEW_WINDOW``
   * - ``cfg_trig_enable``, ``cfg_trig_post``
     - in
     - 3, 8
     - ``TRIG_CTRL`` fields
   * - ``cfg_trig_arm``
     - in
     - 1
     - one-cycle pulse on a ``TRIG_ARM`` write of 1
   * - ``st_deskewed``
     - out
     - 1
     - ``dsk_valid``
   * - ``st_trig_armed``, ``st_trig_fired``, ``st_trig_cause``
     - out
     - 1, 1, 3
     - ``TRIG_STATUS`` bits 0, 1 and 4:2, a cycle after the trigger's own
       state
   * - ``st_hist_wr_ptr``, ``st_hist_trig_ptr``
     - out
     - 8 each
     - next history entry, and the one when the trigger fired
   * - ``st_hist_stopped``
     - out
     - 1
     - history stopped
   * - ``st_round_phase``
     - out
     - 3
     - round phase for ``LOCK_STATUS``
   * - ``hist_rd_req``
     - in
     - 1
     - history read request pulse
   * - ``hist_rd_addr``
     - in
     - 11
     - ``{entry, word}``, entry in bits 10:3
   * - ``hist_rd_valid``, ``hist_rd_data``
     - out
     - 1, 32
     - history read answer pulse and word
   * - ``dsk_data``, ``dsk_valid``, ``dsk_am``, ``dsk_am_offset``
     - out
     - 400, 1, 1, 5
     - the top's east ports of the same names
   * - ``trig_fire``, ``trig_cause``
     - out
     - 1, 3
     - the top's east ports of the same names

The ECO adds FIFO parity inside ``dsk_lane`` and drives ``ev_lane_err``. The
ports, their widths and their budgets stay as above.
