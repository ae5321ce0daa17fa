Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% on-chip variation, 28 ps setup uncertainty and scan flops; before
the clock tree it uses ideal clocks and placement wire estimates. Hold is
judged only once a tree exists. Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (gcells)
     - DRC
     - Cells
     - Record
   * - r01
     - 37cadf0
     - ``dsk_lane``
     - synthesis
     - +4.4
     - 0
     - 
     - 
     - 
     - 11,550
     - :doc:`r01_first_synthesis`
   * - r01
     - 37cadf0
     - ``dsk_skew``
     - synthesis
     - +33.8
     - 0
     - 
     - 
     - 
     - 24,408
     - :doc:`r01_first_synthesis`
   * - r01
     - 37cadf0
     - ``bowfell_dsk``
     - synthesis
     - +91
     - 0
     - 
     - 
     - 
     - 9,995
     - :doc:`r01_first_synthesis`
   * - r02
     - a2c3d6e
     - ``dsk_lane``
     - placement, no repair
     - -66.0
     - -254.6
     - 
     - 
     - 
     - 13,749
     - :doc:`r02_placed_timing`
   * - r02
     - a2c3d6e
     - ``dsk_skew``
     - placement, no repair
     - -184.6
     - -1,020.7
     - 
     - 
     - 
     - 29,988
     - :doc:`r02_placed_timing`
   * - r02
     - a2c3d6e
     - ``bowfell_dsk``
     - placement, no repair
     - -137.9
     - -536.6
     - 
     - 
     - 
     - 
     - :doc:`r02_placed_timing`
   * - r03
     - 6ab940a
     - ``dsk_lane``
     - placement with repair
     - +13.0
     - 0
     - 
     - 0
     - 
     - 13,838
     - :doc:`r02_placed_timing`
   * - r03
     - 6ab940a
     - ``dsk_skew``
     - placement with repair
     - +50.4
     - 0
     - 
     - 102
     - 
     - 30,141
     - :doc:`r02_placed_timing`
   * - r03
     - 6ab940a
     - ``bowfell_dsk``
     - placement with repair
     - +49.2
     - 0
     - 
     - 0
     - 
     - 15,489
     - :doc:`r02_placed_timing`
   * - r05
     - 9b35ad5
     - ``dsk_lane``
     - GDS
     - +23.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 15,829
     - :doc:`r04_route_to_gds`
   * - r05
     - 9b35ad5
     - ``dsk_skew``
     - GDS
     - +17.3
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 37,503
     - :doc:`r04_route_to_gds`
   * - r05
     - 9b35ad5
     - ``bowfell_dsk``
     - GDS
     - +52.3
     - 0
     - -1.8 (FF)
     - 0
     - 0
     - 16,225
     - :doc:`r04_route_to_gds`
   * - r06
     - c5f7ed6
     - ``bowfell_dsk``
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r06_bench_and_mutants`
   * - r07
     - fd9494b
     - ``dsk_lane``
     - whole sign-off
     - +30.2
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 15,901
     - :doc:`r07_whole_signoff`
   * - r07
     - fa74207
     - ``dsk_skew``
     - whole sign-off
     - +9.9
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 38,668
     - :doc:`r07_whole_signoff`
   * - r07
     - fa74207
     - ``bowfell_dsk``
     - whole sign-off
     - +96.1
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 16,415
     - :doc:`r07_whole_signoff`
   * - r08
     - 47989d9
     - ``dsk_lane``
     - whole sign-off
     - +30.2
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 15,901
     - :doc:`r07_whole_signoff`
   * - r08
     - 47989d9
     - ``dsk_skew``
     - whole sign-off
     - +9.9
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 38,668
     - :doc:`r07_whole_signoff`
   * - r08
     - 47989d9
     - ``bowfell_dsk``
     - whole sign-off
     - +80.6
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 22,077
     - :doc:`r07_whole_signoff`
   * - r09
     - 91d20f8
     - ``bowfell_dsk``
     - whole sign-off
     - +46.8
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 22,017
     - :doc:`r07_whole_signoff`
   * - r09b
     - 91d20f8
     - ``dsk_lane``
     - whole sign-off
     - +30.2
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 15,901
     - :doc:`r07_whole_signoff`
   * - r10b
     - 76260cd
     - ``bowfell_dsk``
     - final, scan stitched by clock net
     - +54.7
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 20,862
     - :doc:`r10_top_cells`
   * - r11
     - 92ea79f
     - ``dsk_lane``
     - whole sign-off, SIGNOFF PASS
     - +39.9
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 16,091
     - :doc:`r11_closure`
   * - r11
     - edb1ccb
     - ``dsk_skew``
     - whole sign-off, SIGNOFF PASS (after FAIL on mutants at 92ea79f)
     - +44.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 38,914
     - :doc:`r11_closure`
   * - r11
     - edb1ccb
     - ``bowfell_dsk``
     - whole sign-off, SIGNOFF PASS
     - +83.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,978
     - :doc:`r11_closure`
   * - r12
     - c6899be
     - ``dsk_lane_eco``
     - whole sign-off, SIGNOFF PASS
     - +33.6
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 16,378
     - :doc:`r12_eco`
   * - r12
     - edb1ccb
     - ``bowfell_dsk_eco``
     - whole sign-off, SIGNOFF PASS
     - +83.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,978
     - :doc:`r12_eco`
   * - r13
     - 2901a43
     - ``dsk_lane``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +39.9
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 16,091
     - :doc:`r13_release`
   * - r13
     - 2901a43
     - ``dsk_skew``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +44.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 38,914
     - :doc:`r13_release`
   * - r13
     - 2901a43
     - ``bowfell_dsk``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +83.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,978
     - :doc:`r13_release`
   * - r13
     - 2901a43
     - ``dsk_lane_eco``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +33.6
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 16,378
     - :doc:`r13_release`
   * - r13
     - 2901a43
     - ``bowfell_dsk_eco``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +83.0
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,978
     - :doc:`r13_release`
   * - r14
     - 66bb27e
     - ``bowfell_dsk`` (bench)
     - ``no_fit_place`` on the RTL of 1.0
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r14_no_fit_before`
   * - r15
     - fb747e2
     - ``dsk_lane_eco2``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +31.6
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 16,915
     - :doc:`r15_release11`
   * - r15
     - fb747e2
     - ``bowfell_dsk_eco2``
     - one whole ``make signoff`` from a clean clone, SIGNOFF PASS
     - +45.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 20,978
     - :doc:`r15_release11`
   * - r16
     - 1190c26
     - all three, 1.1 layouts of r15
     - cells and power by class, before the area and power recovery
     - 
     - 
     - 
     - 
     - 
     - 10,956 hold buffers placed
     - :doc:`r16_before`
   * - r17
     - 1bf5673
     - ``dsk_lane_1v2``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS
     - +38.0
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 16,186
     - :doc:`r17_release12`
   * - r17
     - 1bf5673
     - ``dsk_skew_1v2``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS
     - +37.8
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 33,984
     - :doc:`r17_release12`
   * - r17
     - 1bf5673
     - ``bowfell_dsk_1v2``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; 13 of 14 own
       checks passed
     - +93.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 17,582
     - :doc:`r17_release12`
   * - r18
     - b729989
     - ``dsk_lane_1v2``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; the same
       layout as r17, byte for byte
     - +38.0
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 16,186
     - :doc:`r18_release12_whole`
   * - r18
     - b729989
     - ``dsk_skew_1v2``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; the same
       layout as r17, byte for byte
     - +37.8
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 33,984
     - :doc:`r18_release12_whole`
   * - r18
     - b729989
     - ``bowfell_dsk_1v2``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; 14 of 14 own
       checks passed; then the release bars, SIGNOFF PASS on all three
     - +93.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 17,582
     - :doc:`r18_release12_whole`
   * - r19
     - e8d265b
     - ``dsk_lane_1v3``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; release 1.3, laid out again from the repaired RTL
     - +63.2
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 16,525
     - :doc:`r19_release13`
   * - r19
     - e8d265b
     - ``dsk_skew_1v3``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS
     - +51.8
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 34,037
     - :doc:`r19_release13`
   * - r19
     - e8d265b
     - ``bowfell_dsk_1v3``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; 16 of 16 own checks passed
     - +113.9
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 17,436
     - :doc:`r19_release13`
   * - r21
     - 45b9da8
     - ``dsk_lane_1v4``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; release 1.4, laid out again from the RTL with the lock change
     - +35.8
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 16,346
     - :doc:`r21_release14_first`
   * - r21
     - 45b9da8
     - ``dsk_skew_1v4``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; the layout of 1.3, byte for byte
     - +51.8
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 34,037
     - :doc:`r21_release14_first`
   * - r21
     - 45b9da8
     - ``bowfell_dsk_1v4``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; 15 of 16 own checks passed, ``reset-xsim-netlist`` failed on the top's ``scan_out[21]``
     - +97.4
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 17,344
     - :doc:`r21_release14_first`
   * - r22
     - e539484
     - ``dsk_lane_1v4``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; release 1.4 with the chain-end rule, the lane layout of r21 byte for byte
     - +35.8
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 16,346
     - :doc:`r22_release14`
   * - r22
     - e539484
     - ``dsk_skew_1v4``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; the layout of 1.3 and r21, byte for byte
     - +51.8
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 34,037
     - :doc:`r22_release14`
   * - r22
     - e539484
     - ``bowfell_dsk_1v4``
     - one ``make signoff`` from a clean clone, SIGNOFF PASS; chain 21 ends on a flop that reset sets; 16 of 16 own checks passed, 19 of 19 in all
     - +127.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 17,397
     - :doc:`r22_release14`
