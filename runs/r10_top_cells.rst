r10: the top's own cells by class
=================================

The top's own cell count rose from 16,415 in r07 to 22,077 in r08, against
the plan's 11,000. This record breaks the count down by class on the routed
layouts of commit 91d20f8, the layouts of run r09, and finds where the
growth comes from. The flow was not changed for it.

``scripts/cell_classes.py --holds`` read each level's ``6_final.def``. It
sorts every instance into one class by the rules below and stops on an
instance that fits none, on an unreadable DEF and on a component list that
disagrees with its declared count. ``tests/cases/cell_classes_unknown.def``
holds a cell of no class and must make it fail.

.. list-table:: Class rules
   :header-rows: 1

   * - Class
     - Rule
   * - fill and decap
     - master ``FILLER*`` or ``DECAP*``
   * - taps
     - master ``TAPCELL*``. Row taps are named ``TAP_*``, row-end taps
       ``PHY_EDGE_*``.
   * - port buffers
     - name ``input<n>``, ``output<n>`` or ``input_held<n>``
   * - hold buffers
     - name ``hold<n>``
   * - repair cells
     - name ``rebuffer<n>``, ``load_slew<n>``, ``max_length<n>``,
       ``max_cap<n>``, ``wire<n>``, ``split<n>`` or ``remap<n>``
   * - clock tree
     - name ``clkbuf_*``, ``clkload<n>``, ``clkinv_*``, ``clock_pad<n>`` or
       ``memory_clock<n>``
   * - spares
     - name ``spare_*``
   * - tie cells
     - master ``TIELO*`` or ``TIEHI*`` under a name of its load and a number
   * - scan flops
     - master ``SDF*`` under a synthesis name. Each is a synthesized flop
       swapped for its scan twin under its own name, and stitching adds no
       cell.
   * - logic
     - any other master under a synthesis name (``_<n>_``, a name holding
       ``$``, or a hierarchical name with a dot)

The count of a level is every class but fill and decap, which is how the
runs index counts. The partitions and SRAMs that a level places are blocks
and do not count.

.. list-table:: Own cells of the layouts of commit 91d20f8
   :header-rows: 1

   * - Class
     - ``bowfell_dsk``
     - ``dsk_lane``
     - ``dsk_skew``
   * - logic
     - 6,588
     - 8,550
     - 17,354
   * - scan flops
     - 3,271
     - 3,024
     - 7,275
   * - tie cells
     - 1
     - 53
     - 12
   * - spares
     - 0
     - 52
     - 0
   * - clock tree
     - 495
     - 245
     - 298
   * - repair cells
     - 1,974
     - 877
     - 3,142
   * - hold buffers
     - 1,909
     - 1,166
     - 5,810
   * - port buffers
     - 898
     - 471
     - 1,859
   * - taps
     - 6,881
     - 1,463
     - 2,918
   * - total
     - 22,017
     - 15,901
     - 38,668

The totals equal the runs index for r09 and r09b. The top's logic and
scan flops, 9,859 cells, stay near its synthesized 9,963. The rest, 12,158
cells, are taps and buffers that the layout added.

Taps and port buffers
---------------------

Most of the growth at r08 came from the band of rows inside the west and
east die edges that r08 added for the port buffers. Each row of the band is
a short row of its own and takes a tap at both ends. Of the top's 6,372
row-end taps, 4,311 lie within 5 um of the west or east die edge. The 898
port buffers are the buffer at each port that r08 added so that no port
meets a partition pin directly. Together these are about 5,200 cells, most
of the rise of 5,662.

The band's taps are an artefact of the row layout and hold no logic. They
could be avoided by rows that end at the band, but that is a flow change
and was not made here.

Hold buffers
------------

The top's 1,909 hold buffers were inserted in two steps: 602 after the clock
tree and 1,307 on the global routes. Followed through later buffers to the
pins they serve, they split as below.

.. list-table:: Hold buffers of the top by the pins they serve
   :header-rows: 1

   * - Served pins
     - Buffers
   * - scan input (SI) of a flop, mostly in ``u_counters``
     - 1,067, and 17 more on chains that also reach logic
   * - east output ports (``dsk_data`` 380 ports, ``scan_out``,
       ``dsk_am_offset``, ``trig_cause``, ``dsk_am``, ``dsk_valid``)
     - 645
   * - data input (D) of a flop
     - 174
   * - other logic inputs
     - 6

Two causes stand out.

The margin is tighter than the violations need. On the global routes the
hold repair found a worst slack of -2.2 ps and a total of -2.8 ps, yet
inserted 1,299 buffers and resized 307 cells to lift the worst slack to
+10.3 ps. The repair works to the flow's hold margin of 8 ps, which comes on
top of the constraints' 8 ps hold uncertainty, so most of these buffers
serve paths that already met hold. The scan shift hops in the north band
take the largest share of the top's hold buffers, since chains stitched by
location join neighbouring flops of ``u_counters`` with no logic between a
Q and the next SI.

The east ports' hold counts from a late reference. Their minimum output
delay of 0 counts from the mean clock arrival at the top's own registers,
265.4 ps at FF, which the top's deep tree sets for the north band. The
``dsk_*`` data leave registers in ``u_skew``, whose clock pin the top
reaches at about 150 to 180 ps at SS, through a fast port buffer in the
band. The path is short against that reference, so each of the 380
``dsk_data`` ports and a few more take one or two hold buffers. The pin
placement itself is sound, since the skew partition's east pins face the
top's east pins across the band.

In the partitions the hold buffers mostly serve flop D inputs (457 in the
lane partition, 3,925 in the skew partition), with scan hops next (281 and
1,240).

What was not done
-----------------

* The classes of the r07 layout were not counted, because that layout is
  no longer in the build folder. The split of the rise rests on the r09
  layout and on the changes that r08 records.
* Neither cause was tested by a changed run, since the flow stays as it is
  at this stage. A smaller hold margin on the global routes, or an output
  reference at the skew partition's own clock arrival, would each have to
  be tried and then signed off again.

Scan hops fixed at the cause (r10b)
-----------------------------------

The stitching ordered each strip of flops by place alone, so consecutive
flops of the counters alternated between clock gates, and every hop from a
free branch of the tree to a gated one needed hold buffers in shift mode.
The top now stitches the flops of each clock net together, where the path
first meets the group (``chain_groups_by_clock_net`` in the top's layout
settings). The partitions keep stitching by place: in a trial on the lane
partition the grouping saved 40 of 2,990 hold buffers, and the skew
partition's clock tree then missed its common target (318 ps against
300 ps), so they were left as they were.

Run r10b laid the three levels out again from the RTL of commit 76260cd
with this change alone, in a scratch build folder, and counted the top with
``scripts/cell_classes.py --holds``.

.. list-table::
   :header-rows: 1

   * - Top
     - r09 layouts (91d20f8)
     - r10b
   * - hold buffers
     - 1,909
     - 603
   * - hold buffers on scan inputs
     - 1,067
     - 82
   * - hold buffers before output ports
     - 645
     - 0
   * - repair cells
     - 1,974
     - 2,075
   * - own cells, no fill
     - 22,017
     - 20,862
   * - SS setup / FF hold after detailed route
     - +44.8 / +9.9 ps
     - +54.7 / +9.1 ps

The row-end taps of the port bands (4,311 of the 6,881 taps) stay: each
row of a band is its own segment between the die edge and a partition, and
every segment needs its two end caps. They hold no logic and draw no
switching power.
