r16: cells and power by class of the 1.1 layouts, before the area and power recovery
=====================================================================================

Run r16 read the routed levels of release 1.1 that run r15 built from commit
fb747e2, and the power tables of their sign-off runs. It counted each level's
cells by class, added the sign-off power of each class, placed the hold
buffers against the die edges, traced each hold chain to the groups at its
start and end, and sorted the repair cells by the path groups through them.
Nothing was built or signed off again. The build folder of r15 was only read,
and the reports went to a folder of their own.

Commands
--------

::

    make -f flow/classes.mk cell-classes-1v1 CLASSES_BUILD=/var/cache/bowfell/r15_build \
      CLASSES_OUT=/var/cache/bowfell/classes_r16
    make -f flow/classes.mk cell-classes CLASSES_BUILD=/var/cache/bowfell/r15_build CLASSES_OUT=/tmp/cc/out
    make -f flow/classes.mk cell-classes-bad CLASSES_OUT=/tmp/cc/out

The first wrote the three reports in 22 s. Each report is one run of the
script, and every table below comes from these command lines::

    python3 scripts/cell_classes.py /var/cache/bowfell/r15_build/dsk_lane_eco2/6_final.def \
      --heading "Release 1.1, dsk_lane" --platform /opt/orfs/flow/platforms/asap7 \
      --power /var/cache/bowfell/r15_build/signoff/dsk_lane_eco2/power/instances.tsv \
      --figures /var/cache/bowfell/r15_build/signoff/dsk_lane_eco2/report.json \
      --limits signoff/dsk_lane.limits.toml
    python3 scripts/cell_classes.py /var/cache/bowfell/r15_build/dsk_skew/6_final.def \
      --heading "Release 1.1, dsk_skew" --platform /opt/orfs/flow/platforms/asap7 \
      --power /var/cache/bowfell/r15_build/signoff/dsk_skew/power/instances.tsv \
      --figures /var/cache/bowfell/r15_build/signoff/dsk_skew/report.json \
      --limits signoff/dsk_skew.limits.toml
    python3 scripts/cell_classes.py /var/cache/bowfell/r15_build/bowfell_dsk_eco2/6_final.def \
      --heading "Release 1.1, bowfell_dsk" --platform /opt/orfs/flow/platforms/asap7 \
      --power /var/cache/bowfell/r15_build/signoff/bowfell_dsk_eco2/power/instances.tsv \
      --figures /var/cache/bowfell/r15_build/signoff/bowfell_dsk_eco2/report.json \
      --limits signoff/bowfell_dsk.limits.toml \
      --part-def dsk_lane=/var/cache/bowfell/r15_build/dsk_lane_eco2/6_final.def \
      --part-power dsk_lane=/var/cache/bowfell/r15_build/signoff/dsk_lane_eco2/report.json \
      --part-def dsk_skew=/var/cache/bowfell/r15_build/dsk_skew/6_final.def \
      --part-power dsk_skew=/var/cache/bowfell/r15_build/signoff/dsk_skew/report.json

The second stopped on release 1.2, as it must, with a MISS line for each of
its nine files. The third passed the small good case and saw all 14 bad
inputs fail with their own messages.

Placed design
-------------

"Lane" is one lane partition. The placed design holds four of them, the skew
partition and the top's own cells. The target of release 1.2 is 3,650 hold
buffers in the placed design.

========================  ========  ========  ========  ==============
Figure                    Lane      Skew      Top       Placed design
========================  ========  ========  ========  ==============
Hold buffers              1,153     5,514     830       10,956
Repair cells              926       3,753     1,973     9,430
Of them ``rebuffer``      818       3,615     1,880     8,767
Port buffers              471       1,859     911       4,654
Hold power (mW)           0.2645    0.5955    0.0428    1.6963
Repair power (mW)         0.2210    1.1257    0.0508    2.0605
Port buffer power (mW)    0.2895    0.7715    0.6175    2.5470
Sign-off power (mW)       25.7919   21.2133   126.4367  126.4367
========================  ========  ========  ========  ==============

Cells by class
--------------

Fill, taps and ties go by master, the flow's buffers by the names the flow
gave them, and the cells of synthesis and of the two ECOs by master. Every
instance lands in one class, and "own" leaves out fill and decap.

==================  ========  ========  ========
Class               Lane      Skew      Top
==================  ========  ========  ========
Logic               9,505     17,235    6,303
Plain flops         0         0         0
Scan flops          3,036     7,258     3,271
Clock gates         110       41        343
Clock tree          194       324       465
Hold buffers        1,153     5,514     830
Repair cells        926       3,753     1,973
Port buffers        471       1,859     911
Spares              9         0         0
Tie cells           48        12        1
Row taps            359       766       509
Row ends            1,104     2,152     6,372
Own cells           16,915    38,914    20,978
Fill                135,243   246,377   257,960
Decap               0         0         0
Blocks              4 SRAMs   2 SRAMs   5 partitions
==================  ========  ========  ========

==================================  ========  ========  ========
Part                                Lane      Skew      Top
==================================  ========  ========  ========
Hold buffers, BUFx2                 643       3,655     669
Hold buffers, BUFx3                 0         2         0
Hold buffers, BUFx4                 510       1,857     161
Repair cells, ``rebuffer``          818       3,615     1,880
Repair cells, ``load_slew``         16        52        29
Repair cells, ``max_length``        0         0         12
Repair cells, ``remap``             43        86        52
Repair cells, ``eco2_isolate_``     49        0         0
Logic of the 1.0 ECO, ``eco_``      330       0         0
Logic of the 1.1 ECO, ``eco2_``     647       0         0
==================================  ========  ========  ========

Power by class
--------------

Power is sign-off's workload power at SS, in mW, summed over each class from
the level's per-instance table. Every instance of each DEF has a row, fill
and taps included at zero, and every row names an instance of the DEF.
Plain flops, spares, tie cells, row taps, row ends and fill draw nothing at
four decimals. Sign-off adds power outside the table, 1.5 mW for each
``fakeram_256x64`` and 2.5 mW for each ``fakeram_256x128`` (``power.macro_mw``),
and at the top each partition's own run, while the top's table lists each
partition with zeros. With these added, each level's sum equals sign-off's
figure to 0.1 uW.

Lane partition:

================  ========  =========  ========  =======  ========
Class             Internal  Switching  Leakage   Added    Total
================  ========  =========  ========  =======  ========
Logic             0.6259    1.0062     0.0372             1.6693
Scan flops        3.1397    0.3763     0.0143             3.5303
Clock gates       0.0368    0.0035     0.0004             0.0407
Clock tree        0.5774    0.9296     0.0104             1.5174
Hold buffers      0.2061    0.0567     0.0017             0.2645
Repair cells      0.0527    0.1420     0.0262             0.2210
Port buffers      0.1054    0.1481     0.0361             0.2895
Own cells         4.7440    2.6624     0.1263             7.5327
4 SRAMs           11.5079   0.2357     0.5156    6.0000   18.2592
Level             16.2518   2.8981     0.6419    6.0000   25.7919
================  ========  =========  ========  =======  ========

Skew partition:

================  ========  =========  ========  =======  ========
Class             Internal  Switching  Leakage   Added    Total
================  ========  =========  ========  =======  ========
Logic             0.4517    0.7010     0.0791             1.2318
Scan flops        4.2764    0.3442     0.0303             4.6509
Clock gates       0.0187    0.0041     0.0002             0.0229
Clock tree        0.6326    1.1969     0.0165             1.8459
Hold buffers      0.4453    0.1412     0.0089             0.5955
Repair cells      0.1342    0.9416     0.0499             1.1257
Port buffers      0.3354    0.2836     0.1525             0.7715
Own cells         6.2943    3.6126     0.3373             10.2442
2 SRAMs           5.7113    0.0000     0.2578    5.0000   10.9691
Level             12.0056   3.6126     0.5951    5.0000   21.2133
================  ========  =========  ========  =======  ========

Top:

==================  ========  =========  ========  ========  ========
Class               Internal  Switching  Leakage   Added     Total
==================  ========  =========  ========  ========  ========
Logic               0.0038    0.0066     0.0144              0.0248
Scan flops          0.1794    0.0036     0.0112              0.1942
Clock gates         0.1053    0.0050     0.0013              0.1117
Clock tree          0.3978    0.5828     0.0334              1.0140
Hold buffers        0.0317    0.0094     0.0018              0.0428
Repair cells        0.0055    0.0138     0.0314              0.0508
Port buffers        0.2385    0.3023     0.0766              0.6175
Own cells           0.9619    0.9235     0.1702              2.0556
``u_lane0`` to 3    0         0          0         25.7919   25.7919 each
``u_skew``          0         0          0         21.2133   21.2133
Level               0.9619    0.9235     0.1702    124.3811  126.4367
==================  ========  =========  ========  ========  ========

Hold buffers by place
---------------------

A buffer counts at the nearest die edge whose 15 um band holds its centre
("nearest"), and at every edge whose band holds it ("within"). The lane
partition is 148.6 by 64.8 um, the skew partition 57.0 by 291.6 um and the
top 225.1 by 306.2 um.

======  ============  ===========  ============  ===========  ===========  ==========
Band    Lane nearest  Lane within  Skew nearest  Skew within  Top nearest  Top within
======  ============  ===========  ============  ===========  ===========  ==========
West    252           262          4,115         4,300        0            0
East    143           145          59            59           318          320
South   140           140          0             1            2            20
North   160           381          341           690          172          172
Inside  458           458          999           999          338          338
All     1,153                      5,514                      830
======  ============  ===========  ============  ===========  ===========  ==========

Hold buffers by start and end
-----------------------------

Each chain is traced back through buffers and logic to its nearest starts
and forward to its nearest ends, fewest cells away. Where these lie in
several groups, the chain counts under the group with the most bits. This
happened for 236 of the skew partition's 2,756 chains at the start and 45 at
the end, for 10 and 2 of the top's 704, and for none of the lane's 563.

Lane partition, the largest pairs (1,016 of 1,153 buffers):

============================  ====================================  =======
Start group                   End group                             Buffers
============================  ====================================  =======
port ``rx_data``              ``g_lane.lane_word`` D                492
``g_lane.u_fifo_wr.entry``    SRAM ``wd_in``                        200
port ``rd_addr``              ``g_lane.u_fifo_wr.read_addr`` D      122
port ``cfg_spacing``          ``spacing`` D                         73
``g_lane.u_lane_id.field``    ``g_lane.u_search.history`` SI        48
``g_lane.u_search.mismatch``  ``g_lane.u_search.mismatch`` SI       43
``reset_stages``              ``g_lane.lane_word`` D                22
port ``rd_en``                ``g_lane.u_fifo_wr.read_enable`` D    16
============================  ====================================  =======

Skew partition, the largest pairs (3,758 of 5,514 buffers):

=============================  =============================  =======
Start group                    End group                      Buffers
=============================  =============================  =======
port ``rd_data``               ``captured`` D                 2,580
port ``am_entry``              ``marker_entry`` D             322
``u_stamp.g_lane.stamp_time``  ``u_calc.closed_time`` D       194
port ``am_offset``             ``marker_offset`` D            188
``marker_entry``               ``u_calc.closed_entry`` D      175
port ``am_lane``               ``lane_number`` D              138
``u_calc.skew_minor``          ``u_calc.skew_bits`` D         92
``u_calc.skew_minor``          ``u_calc.skew_bits`` SI        69
=============================  =============================  =======

Top, the largest pairs (675 of 830 buffers):

=====================================  ==============================  =======
Start group                            End group                       Buffers
=====================================  ==============================  =======
``u_skew`` pin ``dsk_data``            port ``dsk_data``               314
``u_counters.g_lane.u_errors.count``   ``u_counters.snap_errors`` D    112
``u_counters.g_lane.u_losses.count``   ``u_counters.snap_losses`` D    69
``u_counters.g_lane.u_markers.count``  ``u_counters.snap_markers`` D   45
port ``mgmt_wdata``                    ``u_regs.u_xfer.hold_wdata`` D  44
``u_counters.snap_timestamp``          ``u_counters.timestamp_q`` D    36
port ``mgmt_addr``                     ``u_regs.u_xfer.hold_addr`` D   32
``u_skew`` pin ``hist_rd_data``        ``u_regs.read_word`` D          23
=====================================  ==============================  =======

Repair cells by path group
--------------------------

A cell counts on every group that has a start in its fan-in and an end in
its fan-out. Ends are flop D, SI and SE pins, clock gate enables, SRAM inputs,
partition inputs and output ports. No repair cell or port buffer lies on a
net whose cone reaches no end ("slew/fanout only" is 0 at every level).

==========  ===========  =========  ===========  =========  ==========  ========
Path group  Lane repair  Lane port  Skew repair  Skew port  Top repair  Top port
==========  ===========  =========  ===========  =========  ==========  ========
reg2reg     492          0          3,289        0          1,268       0
in2reg      176          167        341          1,238      284         45
reg2out     49           100        141          621        34          36
in2out      0            0          0            0          0           0
sram2reg    4            0          0            0          0           0
sram2out    192          204        0            0          0           0
reg2sram    34           0          175          0          0           0
lane2reg                                                    212         0
reg2lane                                                    91          0
in2lane                                                     83          396
lane2out                                                    31          16
reg2skew                                                    34          0
skew2lane                                                   14          0
lane2skew                                                   13          0
skew2out                                                    12          415
in2skew                                                     8           6
skew2reg                                                    6           0
On several  21           0          193          0          107         2
All cells   926          471        3,753        1,859      1,973       911
==========  ===========  =========  ===========  =========  ==========  ========

Repair chains, runs of repair cells where each drives the next, by their
longest run:

=============  ======  ======  ======
Longest run    Lane    Skew    Top
=============  ======  ======  ======
2              174     593     116
3              13      218     47
4              2       53      45
5              2       25      25
6              2       9       8
7              2       4       9
8              0       1       7
9              2       0       2
10             1       0       2
11             1       0       1
12             1       1       0
20             0       0       1
Chains         200     904     263
Cells in them  731     2,884   1,424
Cells alone    195     869     549
=============  ======  ======  ======

Against the earlier DEF count
-----------------------------

The hold buffers (5,514 with 3,655 BUFx2 and 1,857 BUFx4 in the skew
partition, 1,153 in each lane, 830 at the top, 10,956 in the placed design),
the top's 6,372 row ends and 509 row taps, and the ``rebuffer`` cells (3,615,
818 and 1,880) equal the earlier count. The skew partition also holds 2
BUFx3 hold buffers. The repair class is larger than the ``rebuffer`` count
because it also takes the ``load_slew``, ``max_length`` and ``remap`` cells
and the 49 isolation buffers of the 1.1 ECO. The earlier count put 4,318 hold
buffers of the skew partition within 15 um of the west edge by their origins.
By their centres 4,300 lie there, and 4,115 of them have the west edge as
the nearest.

Open points
-----------

* The classes are judged by name and master. Clock gates form a class of
  their own, and the isolation buffers of the 1.1 ECO count as repair cells.
* The nearest start or end is the one fewest cells away, not the one with
  the shortest delay. A chain that reaches several groups counts under the
  one with the most bits, which favours the wide buses.
* The bands are measured from the die edges. The lane partition is 64.8 um
  tall, so its north and south bands together cover almost half its height.
* The SRAMs' ``power.macro_mw`` is an estimate with no split into internal,
  switching and leakage. The top shows each partition's own run as one
  figure, because its table gives the partitions no power.
* Release 1.2 is not built yet, so its reports do not exist.
