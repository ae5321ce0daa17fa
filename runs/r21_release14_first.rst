r21: release 1.4, the first whole sign-off of the lock change
=============================================================

Run r21 is one ``make signoff SIGNOFF_JOBS=7`` in a clean clone of commit
45b9da8 with an empty build folder. Commit 45b9da8 holds the lock change of
release 1.4 (``eco/rtl4.patch``), its bench (``eco/tb4.patch``) and the
layout flow of 1.4, which lays the three levels out again from the changed
RTL with the settings and constraints of 1.3.

Result
------

The whole sign-off took 9,737 s (162.3 minutes): the layout products
first, then ``dsk_lane_1v4`` (2,875 s) beside ``dsk_skew_1v4`` (3,174 s),
then ``bowfell_dsk_1v4`` (3,881 s), then the own checks. It ended in 18 of
19, so release 1.4 was not signed off by this run.

::

    Sign-off summary
      dsk_lane_1v4             SIGNOFF PASS dsk_lane_1v4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      dsk_skew_1v4             SIGNOFF PASS dsk_skew_1v4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      bowfell_dsk_1v4          SIGNOFF PASS bowfell_dsk_1v4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      flat-timing              passed (release 1.4 layouts)
      targets-check            passed (release 1.4 layouts)
      scan-shift-sim           passed (release 1.4 layouts)
      reset-xsim-netlist       failed (release 1.4 layouts)
      equiv-1v4 ... rebuild-check-bad   passed (release 1.4), 12 checks
    signoff: 18 of 19 configurations and own checks passed

The failed check
----------------

``reset-xsim-netlist`` ended with::

    MISS xreset: scan_out unknown in 2039 sampled cycles after reset, first at 60.288 ns
    xreset: 9 passed, 1 failed

The check names the port, not the bit. A probe of every bit in the same
four-state run showed the lane and skew partitions' ``scan_out`` known, and
the top's ``scan_out[21]`` unknown from the release of ``rst_n`` on. The
scan stitch by location had ended the top's chain 21 on
``u_regs.read_word[2]``, one of the 32 flops of the read word, which reset
leaves alone by design and which no read loads in this run. The note at the
stop after r21 named the lane partition's bits 1 to 3 and the flops at the
ends of its chains; that reading was wrong, since every flop of the lane
partition is set by reset. Run r22 signs off the layout with the mended
stitch.

Figures
-------

======================  ==============  ==============  ==============
Figure (sign-off, r21)  ``dsk_lane``    ``dsk_skew``    ``bowfell_dsk``
======================  ==============  ==============  ==============
Setup at SS (ps)        +35.8           +51.8           +97.4
Hold at FF (ps)         +4.9            +6.5            +8.6
Power (mW)              25.37           20.10           123.59
Wire length (um)        98,647          308,930         126,320
Mutants caught          30 of 30        29 of 30        29 of 30
Cells, synthesis        12,935          25,169          9,941
======================  ==============  ==============  ==============

Flat timing, in ps: SS func setup +29.8, SS func hold +17.5, FF func hold
+7.0, FF func setup +244.0. Hold buffers in the placed design: 2,472 (lane
4 x 333, skew 1,083, top 57). The skew partition's netlist and layout equal
those of release 1.3 byte for byte.

The lock change's own checks passed: ``equiv-1v4`` (every level's netlists
equal to the RTL of 1.4, and a changed gate found different in each),
``eco4-bench-1v3`` (all six groups of the three forms fail on the RTL of 1.3
for their named reasons), ``eco4-slips`` (50 pairs, least margin 1,108
cycles) and ``rebuild-check`` (the 21 netlists and DEFs of 1.0 and 1.1 equal
r15's).
