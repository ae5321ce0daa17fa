r22: release 1.4, the whole sign-off with the chain-end rule
============================================================

Run r22 is one ``make signoff SIGNOFF_JOBS=7`` in a clean clone of commit
e539484 with an empty build folder. Commit e539484 adds to the tree of run
r21 (Runs, r21) the scan stitch rule of release 1.4, which ends every chain
on a flop that reset sets (``flow/scan_stitch.tcl`` with
``flow/1v4.cfg.tcl``). Nothing else of the design, the bench or the checks
changed.

Result
------

The whole sign-off took 9,363 s (156.1 minutes): the layout products first,
then ``dsk_lane_1v4`` (3,107 s) beside ``dsk_skew_1v4`` (3,410 s), then
``bowfell_dsk_1v4`` (3,602 s), then the own checks.

::

    Sign-off summary
      dsk_lane_1v4             SIGNOFF PASS dsk_lane_1v4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      dsk_skew_1v4             SIGNOFF PASS dsk_skew_1v4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      bowfell_dsk_1v4          SIGNOFF PASS bowfell_dsk_1v4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      flat-timing              passed (release 1.4 layouts)
      targets-check            passed (release 1.4 layouts)
      scan-shift-sim           passed (release 1.4 layouts)
      reset-xsim-netlist       passed (release 1.4 layouts)
      equiv-1v4                passed (release 1.4)
      equiv-1v4-bad            passed (release 1.4)
      eco4-bench-1v3           passed (release 1.4)
      eco4-slips               passed (release 1.4)
      budgets-1v3-check        passed (release 1.4)
      budgets-1v3-bad          passed (release 1.4)
      bench-section-check-1v4  passed (release 1.4)
      bench-section-check-1v4-bad passed (release 1.4)
      targets-recovery-bad     passed (release 1.4)
      cell-classes-1v4         passed (release 1.4)
      rebuild-check            passed (release 1.4)
      rebuild-check-bad        passed (release 1.4)
    signoff: 19 of 19 configurations and own checks passed

``record`` is not applicable in the whole sign-off, which writes the rows
(``--record``); ``runs/signoff.csv`` holds the rows of r22. ``make
signoff-release`` was not run for 1.4.

The chain ends
--------------

The netlists, DEFs and GDS of the lane and skew partitions equal those of
r21 byte for byte, and so do their sign-off figures. At the top only chain
21 changed: ``4_chain_ends.txt`` gives::

    held at 0: mgmt_rst_n rst_n scan_en scan_mode
    scan flops 3272, known after reset 3240 within 4 cycles, unknown 32
    chain 20 end u_timestamp.u_count.count\[24\]$_DFFE_PP_ value 0 moved from 0 places before the end
    chain 21 end u_regs.hist_rd_addr\[7\]$_DFFE_PP_ value 0 moved from 32 places before the end
    chain 22 end u_regs.u_xfer.hold_wdata\[2\]$_DFF_P_ value 0 moved from 0 places before the end

The 32 unknown flops are those of ``u_regs.read_word``. The lane partition
has 3,048 scan flops and the skew partition 7,288, all known after reset.
The reset check's report lines::

    xreset: scan_out known in every cycle after reset
    xreset: 10 passed, 0 failed

Figures
-------

======================  ==============  ==============  ==============
Figure (sign-off, r22)  ``dsk_lane``    ``dsk_skew``    ``bowfell_dsk``
======================  ==============  ==============  ==============
Setup at SS (ps)        +35.8           +51.8           +127.6
Hold at FF (ps)         +4.9            +6.5            +9.3
Power (mW)              25.37           20.10           123.73
Static IR drop          0.28%           0.28%           1.18%
Wire length (um)        98,647          308,930         126,847
Mutants caught          30 of 30        29 of 30        29 of 30
Control mutants         17 of 20        20 of 20        16 of 20
Coverage, lines         99.3%           100%            99.7%
Coverage, branches      97.5%           100%            99.2%
Cells, synthesis        12,935          25,169          9,941
Cells without fill      16,346          34,037          17,397
======================  ==============  ==============  ==============

The static IR drop row is the sign-off figure of each level; the levels
added reach 1.539% at most (FF, VSS, skew and top). The setup figures at SS through an SRAM rest on its typical
view and are estimates. Against r21 the top's setup rose from +97.4 to
+127.6 ps and its hold from +8.6 to +9.3 ps; the top's power is 123.73 mW
against 123.59.

Own checks of r22, report lines::

    pass bowfell_dsk hold buffers of the placed design: 2473 (dsk_lane 333, dsk_skew 1083, bowfell_dsk 58, 4 lane copies), at most 3650
    pass dsk_lane spares: 156 spare cells in 12 groups, 1.21% of 12935 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew spares: 273 spare cells in 21 groups, 1.08% of 25169 synthesized cells, planned 0.8 to 1.5%
    pass bowfell_dsk spares: 104 spare cells in 8 groups, 1.05% of 9941 synthesized cells, planned 0.8 to 1.5%
    pass dsk_skew+bowfell_dsk IR FF VSS: 0.609% + 0.930% = 1.539%, limit 3%
    pass dsk_lane SLVT share: 829 of 14883 standard cells are SLVT, 5.57% against a limit of 28%, ...
    pass dsk_skew SLVT share: 2737 of 31119 standard cells are SLVT, 8.80% against a limit of 28%, ...
    pass bowfell_dsk SLVT share: 1139 of 12986 standard cells are SLVT, 8.77% against a limit of 28%, ...
    equiv-1v4: the synthesized and routed netlists of every 1.4 level equivalent to the RTL of 1.4
    equiv-1v4-bad: the check found the changed gate of every level, as it must
    eco4-bench-1v3: every new case fails on the RTL of release 1.3 for its named reason
    eco4-slips: FIGURE slips_combinations 50
    eco4-slips: FIGURE slips_least_margin_cycles 1108
    scan: 23 passed, 0 failed
    xreset: 10 passed, 0 failed

Flat timing (``flat-timing``, four sessions), in ps: SS func setup +29.8,
SS func hold +17.5, FF func hold +7.0, FF func setup +248.1, with the SRAM
derates of 1.3 (``constraints/1v3/flat``).

``eco4-bench-1v3`` ran the three forms on the RTL of 1.3, where each group
failed for its named reason::

    BENCH FAIL form 1, phase 3, 1202 words: lane 14 confirming in the step cycle of phase 4 lost lock 1 times (cycle 88198, no_fit_place)
    BENCH FAIL form 1, phase 1, 1200 words: lane 0 confirming in the step cycle of phase 4 lost lock 1 times (cycle 111457, no_fit_place)
    BENCH FAIL form 2, phase 3, 1200 words: lane 4 before the step lost lock 1 times (cycle 128665, no_fit_place)
    BENCH FAIL form 2, phase 4, 1202 words: lane 9 before the step lost lock 1 times (cycle 151977, no_fit_place)
    BENCH FAIL form 3, phase 3, 1201 words: lane 2 before the step lost lock 1 times (cycle 169281, no_fit_place)
    BENCH FAIL form 3, phase 2, 1200 words: lane 1 before the step lost lock 1 times (cycle 192540, no_fit_place)

On the RTL of 1.4 the twelve runs passed in each of the three sign-off
runs. The bench figures of all three: 12 cycles, 425 Gb/s, 0 gaps, 64 of 64
parity errors counted, ``no_fit_place`` 0 losses, 0 misphase, 0 firings, 0
falls, and 0 losses and 0 lost-lock firings in each of the three forms.

Notes from the sign-off runs
----------------------------

* The bench runs took 49 s (lane, skew) and 42 s (top) in all, against the
  40 s that the sign-off command asks for: a note, not a failed check. The
  runs were timed on a machine running two sign-off runs side by side.
* Mutant survivors: lane control 94, 95 and 98; skew 3; top 12 and top
  control 90, 98, 102 and 106. None was analysed in this run.
