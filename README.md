# Bowfell-DSK

Bowfell-DSK is the 400GBASE-R alignment-marker deskew and skew trigger of a
3.2T Ethernet analyzer ASIC, in ASAP7 at 1.0625 GHz. It takes the 16 PCS
lanes of one port as 25-bit words, finds each lane's alignment marker,
realigns the lane, buffers it in an SRAM FIFO and reads the 16 FIFOs so that
the markers of one round leave together, in logical lane order, as one
400-bit word per cycle. A trigger watches lock, the lane map and the skew,
and a history keeps 256 skew snapshots around the event. The design is a
lane partition placed four times, a skew partition and a top, with 18 SRAMs.
Release 1.0 adds a parity bit to every FIFO entry as an engineering change
(ECO) on the signed-off lane partition. Release 1.1 adds a second ECO on the
lane partition of 1.0: step grace, which keeps a lane at the place that fits
no realign offset locked, and the event of a marker that fails the misphase
check held back; it also stitches the parity flops into the scan chains.
Release 1.2 lays the three levels out again from the RTL of 1.1, with the
same function, outline and pins: minimum port budgets measured on the 1.1
layouts, delay cells for hold, fewer repair and row-end cells, and spare
cells at every level. Release 1.3 repairs six defects of the RTL of 1.1 with
a third patch and lays the three levels out again from it: the search at 5
offsets, a block write across the end of a block reset, the trigger and
history at a firing, the history's stop, the no-fit group after a step
(DR-23) and the event of a lost lane at a step (DR-36). It also derates the
SRAMs' early delay under the kit's own spread and budgets the partitions'
minimum delays in pairs that compose. Release 1.4 changes one rule of the
lane partition's lock, so that every lane of a group keeps its lock at the
moved step that a lane at the place that fits no realign offset causes
(`no-fit-group-both-sides`), and lays the three levels out again from it;
its scan stitch ends every chain on a flop that reset sets.

![Top-level layout of release 1.4](doc/images/bowfell_dsk_1v4.png)

**Status: releases 1.0 and 1.1 signed off (run r15, commit fb747e2); release 1.2 signed off (run r18, commit b729989); release 1.3 signed off (run r19, commit e8d265b); release 1.4 signed off (run r22, commit e539484).** One `make signoff SIGNOFF_JOBS=7` from a clean clone of commit e539484 gave SIGNOFF PASS on `dsk_lane_1v4`, `dsk_skew_1v4` and `bowfell_dsk_1v4`, and all 16 own checks passed, the four-state reset check and the rebuild check of 1.0 and 1.1 included: 19 of 19 (run r22, 156.1 minutes; see [r22](runs/r22_release14.rst)). The RTL of 1.4 is the frozen RTL of commit 6c448a0 with the parity patch (`eco/rtl.patch`, release 1.0), the step-grace patch (`eco/rtl2.patch`, release 1.1), the repair patch (`eco/rtl3.patch`, release 1.3) and the lock change (`eco/rtl4.patch`, release 1.4) applied to copies by make. Commits after e539484 change documents, run records, the tool notes, the layout pictures of 1.4 and `runs/signoff.csv`, which gains the rows that r22 recorded. `make signoff-release` was not run for 1.4. CI passed 27 of 27 on a clean clone of commit 0767f3a with an empty HOME, in 1,097 s. Open items, none of which fails a sign-off check, are below and in `signoff/pending`; see [runs](runs/index.rst).

## Targets and results

Figures of the base, 1.0 and 1.1 come from run r15 (a clean clone of commit
fb747e2; see [r15](runs/r15_release11.rst)) unless the source says
otherwise, and those of 1.2 from run r17 (a clean clone of commit 1bf5673;
see [r17](runs/r17_release12.rst)) and run r18 (a clean clone of commit
b729989; see [r18](runs/r18_release12_whole.rst)), whose layouts, sign-off
figures and own-check figures are the same as r17's. r17 and r18 each rebuilt
the base, 1.0 and 1.1 byte for byte as r15 had built them (`rebuild-check`). r11 and r12 give the
before and after of the parity ECO ([r11](runs/r11_closure.rst),
[r12](runs/r12_eco.rst)), r14 the before of step grace
([r14](runs/r14_no_fit_before.rst)) and r16 the before of release 1.2
([r16](runs/r16_before.rst)). Commits after 1bf5673 change the `cell-classes`
own check, CI's package list, documents, run records and `runs/signoff.csv`,
which gains the rows that r17 recorded for the 1.2 configurations; r18
recorded the same rows. Commits after b729989 change documents, run records
and the layout pictures of 1.2 with their make target. Figures of 1.3 come
from run r19 (a clean clone of commit e8d265b; see
[r19](runs/r19_release13.rst)), which also rebuilt the base, 1.0 and 1.1
byte for byte as r15 had built them. Figures of 1.4 come from run r22 (a
clean clone of commit e539484; see [r22](runs/r22_release14.rst)), which
rebuilt them byte for byte too.

| Target (specification) | Bound | Base | Release 1.0 (parity ECO) | Release 1.1 (step grace) | Release 1.2 (laid out again) | Release 1.3 (repaired) | Release 1.4 (lock change) | Run |
|---|---|---|---|---|---|---|---|---|
| Block clock, setup at SS | 941 ps, 5% OCV, 28 ps uncertainty | lane +39.9 ps, skew +44.6 ps, top +83.0 ps | lane +33.6 ps, top +83.0 ps | lane +31.6 ps, top +45.8 ps | lane +38.0 ps, skew +37.8 ps, top +93.4 ps | lane +63.2 ps, skew +51.8 ps, top +113.9 ps (estimates through the SRAMs) | lane +35.8 ps, skew +51.8 ps, top +127.6 ps | sign-off r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Hold at FF | 8 ps uncertainty, 0 ps or more | lane +10.4 ps, skew +5.2 ps, top +8.5 ps | lane +13.6 ps, top +8.5 ps | lane +13.6 ps, top +8.5 ps | lane +7.5 ps, skew +5.6 ps, top +8.4 ps | lane +8.1 ps, skew +6.5 ps, top +4.8 ps, with the SRAMs' early derate of 0.70 | lane +4.9 ps, skew +6.5 ps, top +9.3 ps | sign-off r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Flat timing across the levels | SS and FF, both modes | SS setup +35.5, SS hold +26.2, FF hold +8.9, FF setup +235.7 ps | +34.5, +26.2, +8.9, +235.1 ps | +25.1, +26.2, +8.6, +234.2 ps | +31.4, +24.7, +7.9, +260.9 ps | +44.7, +17.5, +5.0, +240.9 ps, with the SRAM derates of 1.3 | +29.8, +17.5, +7.0, +248.1 ps | `flat-timing`, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Latency, west pin to east pin | 13 cycles at most | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Output rate | 425 Gb/s, no gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | bench, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Parity: injected FIFO bit errors | each counted once, none on clean traffic | | 64 of 64, 0 clean | 64 of 64, 0 clean | 64 of 64, 0 clean | 64 of 64, 0 clean | 64 of 64, 0 clean | bench, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Lane at the place that fits no realign offset (`no_fit_place`) | no loss, relock, firing or fall of `dsk_valid` after the first lock | | 12 losses, 12 relocks, 3 firings (erratum) | 0, 0, 0, 0; 7 markers in step grace | 0, 0, 0, 0; 7 markers in step grace | 0, 0, 0, 0; 7 markers in step grace; no-fit group after a step: 0 losses, 0 firings on lost lock | 0, 0, 0, 0; 7 markers in step grace; three forms of lanes one phase behind R: 0 losses, 0 firings on lost lock | r14 (1.0), bench r15 (1.1); r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Outline | about 1.4 times taller than wide | 225.07 x 306.18 um, 1.360 | the same | the same | the same | the same | the same | floorplan check, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Die area at RTL freeze (locked goals) | within 1% | lane 9,629.8, skew 16,628.2, top 68,912.5 um2 | the same | the same | the same | the same | the same | sign-off, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Utilization at RTL freeze | lane 53%, skew 48% | lane 53.09%, skew 48.22% (placed) | | | not judged: lane 54.58%, skew 48.45% placed, with the 1.1 netlist and spares | not judged: lane 54.78%, skew 48.47% placed, with the 1.3 netlist and spares | not judged: lane 54.65%, skew 48.47% placed, with the 1.4 netlist and spares | floorplan check, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Channels between partitions | 12 um at most | 10.80 to 11.66 um | the same | the same | the same | the same | the same | floorplan check, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| SLVT share at each level | 28% at most | lane 5.95%, skew 8.78%, top 8.42% | lane 5.87% | lane 7.69% | lane 4.58%, skew 10.37%, top 8.53% | lane 6.83%, skew 8.80%, top 8.05% | lane 5.57%, skew 8.80%, top 8.77% | `targets-check`, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Static IR drop, each level's share | 1.5% | lane 0.39%, skew 0.31%, top 1.18% | lane 0.41%, top 1.19% | lane 0.42%, top 1.20% | lane 0.38%, skew 0.28%, top 1.18% | lane 0.38%, skew 0.28%, top 1.18% | lane 0.28%, skew 0.28%, top 1.18% | sign-off, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Static IR drop, levels added | 3% per rail, also at FF | 1.62% at most | 1.62% at most | 1.62% at most | 1.86% at most | 1.47% at most | 1.54% at most | `targets-check`, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Coverage | 90% of lines and branches | top 99.8% / 99.5%; skew 100% / 100%; lane 100% / 99.0% | lane 100% / 99.0%, top 99.8% / 99.5% | lane 100% / 99.1%, top 99.8% / 99.6% | lane 100% / 99.1%, skew 100% / 100%, top 99.8% / 99.6% | lane 99.3% / 97.7%, skew 100% / 100%, top 99.7% / 99.2% | lane 99.3% / 97.5%, skew 100% / 100%, top 99.7% / 99.2% | sign-off, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Mutants caught | 26 of 30 | lane 30, skew 29, top 28 of 30 | lane 29, top 28 of 30 | lane 29, top 28 of 30 | lane 29, skew 29, top 28 of 30 | lane 28, skew 29, top 29 of 30; lane 29 with the bench of commit 95a5d97 (r20) | lane 30, skew 29, top 29 of 30 | sign-off, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Routing layers | M5 lane, M6 skew, M7 top | as specified | as specified | as specified | as specified | as specified | as specified | sign-off routing, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Cells, synthesis | plan 19,000 / 22,000 / 11,000, corrected to the measured size | 12,009 / 24,816 / 9,963 | lane 12,423 | lane 12,802 | the netlists of 1.1 | 12,873 / 25,169 / 9,941 | 12,935 / 25,169 / 9,941 | synthesis, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Cells, routed without fill | | 16,091 / 38,914 / 20,978 | lane 16,378 | lane 16,915 | 16,186 / 33,984 / 17,582 | 16,525 / 34,037 / 17,436 | 16,346 / 34,037 / 17,397 | `make cell-classes` (r13), targets-check (r15); r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Scan chains of a lane partition | every flop in a chain | 756 / 757 / 757 / 757 | 9 flops in no chain | 756 / 757 / 758 / 765, all 23 chains flushed | 759 / 759 / 759 / 759, all 23 chains flushed | 765 / 765 / 765 / 765, all 23 chains flushed | 762 / 762 / 762 / 762, all 23 chains flushed, every chain ending on a flop that reset sets | `scan-shift-sim`, r15; r17 and r18 (1.2); r19 (1.3); r22 (1.4) |
| Hold buffers in the placed design, four lane copies counted | 3,650 at most (1.2) | | | 10,956 (r16) | 2,297 | 2,518 | 2,473 | `targets-check`, r17 and r18; r19 (1.3); r22 (1.4) |
| Top power at the sign-off workload | 125.4 mW at most (1.2) | | | 126.44 mW | 124.47 mW | 124.53 mW | 123.73 mW | sign-off goal, r17 and r18; r19 (1.3); r22 (1.4) |
| Spare cells | about 1% of each level's cells (1.2) | | | lane 9 | lane 156, skew 273, top 104 | lane 156, skew 273, top 104 | lane 156, skew 273, top 104 | `targets-check`, r17 and r18; r19 (1.3); r22 (1.4) |

Both SRAMs have a typical view only. Every setup figure at SS through an
SRAM, in every release, is therefore an estimate, the lane partition's read
loop from its FIFO SRAM included: it rests on a late derate of 1.10, where
the kit's own flip-flop takes 1.47 to 1.52 times as long at SS as at TT,
which would make the SRAM 80 ps later. Hold through an SRAM rests on the
typical view in releases 1.0 to 1.2 (early derate 0.90 in the lane, 0.95 in
the measured budgets of 1.2); release 1.3 derates it to 0.70, under the
kit's spread of 0.72 and 0.71 at FF.

## Closed and open

Closed in release 1.4 (run r22 unless named):

* Release 1.4 as a whole (a clean clone of commit e539484): one `make
  signoff` gave SIGNOFF PASS on `dsk_lane_1v4`, `dsk_skew_1v4` and
  `bowfell_dsk_1v4`, and all 16 own checks passed, the four-state reset
  check and the rebuild check of 1.0 and 1.1 included: 19 of 19.
* The lock change (`eco/rtl4.patch`, lane partition only, no port): every
  locked lane whose marker is one phase behind R takes R again and keeps
  its lock (Specification, Step grace). The bench of 1.4 adds three forms of
  such lanes to `no_fit_place`; all six groups fail on the RTL of 1.3 for
  their named reasons (`eco4-bench-1v3`) and lose no lock on 1.4. The slip
  run at 5 search offsets passes 50 of 50 pairs, least margin 1,108 cycles
  (`eco4-slips`). The message model takes the rule, and `make model-all`
  passed 50 of 50 in a copy.
* The three levels laid out again from the RTL of 1.4 with the settings
  and constraints of 1.3, on the outline, pins and macro places of 1.3; the
  skew partition's netlist and layout are those of 1.3 byte for byte. Every
  level's synthesized and routed netlists are equivalent to the RTL of 1.4
  (`equiv-1v4`), and a changed gate is found different in each.
* Every scan chain of every level ends on a flop that reset sets
  (Specification, Scan), so that `scan_out` is known after reset: the
  stitch of 1.4 finds those flops by constant propagation and ends each
  chain on one, and `reset-xsim-netlist` passes on the 1.4 netlists (10 of
  10). The first whole sign-off of 1.4 (run r21, see
  [r21](runs/r21_release14_first.rst)) is recorded with its failed check.
Closed in release 1.3 (run r19 unless named):

* Release 1.3 as a whole (a clean clone of commit e8d265b): one `make
  signoff` gave SIGNOFF PASS on `dsk_lane_1v3`, `dsk_skew_1v3` and
  `bowfell_dsk_1v3`, and all 16 own checks passed, the rebuild check of 1.0 and 1.1 included: 19 of 19.
* Six defects of the RTL of 1.1, each mended at its cause in a third patch
  (`eco/rtl3.patch`) and each with a case in the bench of 1.3 that fails on
  the RTL of 1.1 for its named reason (`eco3-bench-1v1`) and passes on 1.3:
  the search at 5 offsets, which now relocks within seven spacings after
  every slip (`eco3-slips`, 50 of 50 slip and class pairs, least margin
  1,108 cycles); a block write taken as `rst_n` ends after `mgmt_rst_n`,
  which is no longer performed; a `TRIG_ARM` write in the cycle of a cause,
  after which the history keeps recording; `TRIG_STATUS` in the cycle of
  `trig_fire`, which no longer shows the previous firing's entry; the
  history's stop, which no longer writes one round too many; DR-23, the
  no-fit group just after a step, where no lane loses lock now (13 or 14
  did); and DR-36, whose event of a lost lane is now dropped from a round
  that closes before the loss arrives.
* The SRAMs' early delay derated to 0.70 under the kit's own spread at FF,
  so hold through an SRAM no longer rests on the typical view, and the
  minimum budgets between the partitions set in pairs that compose, which
  the generator checks and fails on the rule of 1.2 (`budgets-1v3-bad`).
  Hold buffers rose to 2,518 against 2,297 in 1.2, within the 1.2 target of
  3,650.
* Every level laid out again on the outline, pins and macro places of 1.2,
  and the netlists of every level proved equal to the RTL of 1.3
  (`equiv-1v3`), with a changed gate found different in each.
* The message model gains the rules of the DR-23 cure and a check that
  finds the form on the rules of 1.1 (`messages_after_group_1v1`); `make
  model-all` passed 50 of 50 in a copy.
* Lane mutant 18 of r19, in the new R logic, is killed by a case added
  after r19 (commit 95a5d97): run r20 ran the bench, coverage and mutants of
  the three configurations with it, each passing, and caught 29 of 30 at
  every level.
* CI adds the composed budgets and the bench section of 1.3, each with its
  bad input: 25 passed on a clean clone of commit 2b395f6 with an empty
  HOME, in 1,120 s (and on commit 3a1a9c7 in 1,180 s beside r19's top).

Closed in release 1.2 (run r17 unless named; run r18 gave the same figures on the same layouts):

* Release 1.2 as a whole (run r18, a clean clone of commit b729989): one
  `make signoff` gave SIGNOFF PASS on `dsk_lane_1v2`, `dsk_skew_1v2` and
  `bowfell_dsk_1v2` and passed all 14 own checks, 17 of 17 in 109.3
  minutes; `make signoff-release` then gave SIGNOFF PASS on all three with
  the release bars, and `make handoff-1v2` built 39 files.

* The before of the job, run r16: `make cell-classes` counts each level's
  cells and sign-off power by class, places the hold buffers and traces them
  to the ports and registers they serve, and sorts the repair cells by path
  group; fourteen bad inputs fail it.
* Minimum port budgets measured on the 1.1 layouts at FF and written by a
  committed generator (`scripts/min_budgets.py`) that fails on four bad
  inputs in CI; the budgets document gains the minimum side of its Method.
* The three levels laid out again on the outline, pins and macro places of
  1.1: 2,297 hold buffers in the placed design against 10,956 and the
  target of 3,650, repair cells 899 / 3,183 / 1,688 against 926 / 3,753 /
  1,973, 4,411 row ends and taps at the top against 6,881, and spare groups
  at every level (156, 273 and 104 cells). The top draws 124.47 mW against
  126.44 and the goal of 125.4.
* Every setup and hold figure of each level and flat within 10 ps of 1.1's
  or better; SIGNOFF PASS on `dsk_lane_1v2`, `dsk_skew_1v2` and
  `bowfell_dsk_1v2`, with the locked bench of 1.1 and its goals.
* The synthesized and routed netlists of every 1.2 level proved equal to the
  RTL of 1.1, and a changed gate found different in each (`equiv-1v2`).
* The builds of 1.0 and 1.1 equal to r15's byte for byte (`rebuild-check`).
* Top mutant 31 of 1.1 cannot change an output: `make mutant31-bmc` passes
  to depth 10, which covers every run from a reset (Runs, r17).
* CI adds the budget generator's bad inputs and the bench-section check:
  21 passed on a clean clone of commit 1cd0792 with an empty HOME, in
  1,208 s beside the release pass of r18's top (1,468 s for commit 5baf502
  beside a sign-off run; 1,039 s alone for 17 steps at 1.1).

Closed in release 1.1 (run r15 unless named):

* Step grace (specification, section Step grace), designed in the message
  model first: with the rules of 1.0 its new no-fit check finds the place
  that fits no realign offset in 11 s (`messages_no_fit_1v0`), and with step
  grace all 48 model runs pass (`make model-all`). The bench run
  `no_fit_place` puts lanes of four partitions at the place, from a block
  reset and from a relock of every lane in mid-traffic: on 1.0 it fails with
  12 losses of lock and 3 firings (run r14, `make no-fit-place-1v0`), on 1.1
  it counts none, and the sign-off goals on its figures pass.
* The event of a marker that fails the misphase check just before a step is
  held back (design review DR-35), which the widened `step_sweep` (two
  cycles either side of the place, both forms) found on 1.0 and 1.1 alike.
* A design review of the change from the text alone (DR-23 to DR-34): in a
  script written from the specification, a lone lane at every place from 9
  before to 9 after a step, at W = 1,200, 1,201, 1,203 and 3,000, locks once
  and stays locked; the form DR-23 stays open.
* The ECO on the routed lane partition of 1.0, with the outline, pins and pin
  order unchanged and no new pin: proved equal to the twice-patched RTL
  (`equiv-final-dsk_lane_eco2`, and a bad input found different), 44 changed
  endpoints, the frozen check listing exactly the 282 removed cells and 3
  moved flops.
* The 9 parity flops of each lane partition stitched into its chains by a
  short local restitch (chains of 756 / 757 / 758 / 765 flops); the scan
  shift simulation flushes all 23 chains of 1.1 (`eco-scan-flops` leaves
  the pending list for 1.1; the database of 1.0 keeps them outside).
* The 1.1 bench's `dark` run takes `MARKERS`, `MISSES` and `LANE_ERRORS`
  past 255 and checks all 64 counters, killing a stuck upper bit of each.
* One `make signoff` from a clean clone: SIGNOFF PASS on all seven
  configurations, 24 of 24 with the own checks; the three hand-offs build
  (`make handoff-eco2` for 1.1, 39 files). Then `make signoff-release-eco2`:
  SIGNOFF PASS on both configurations of 1.1 with the release bars.
* CI runs independent steps side by side and now runs `no_fit_place` on
  both RTLs: 17 passed in 1,039 s on a clean clone of the CI commit after
  the documents of r15, against 1,830 s for 15 steps at release 1.0.

Closed in release 1.0 and still standing: the standard's marker bytes and
their checks, no periodic relock, the parity ECO (64 of 64 errors counted,
none on clean traffic), the ordered `make signoff`, the top's hold buffers,
and one whole sign-off with the release bars (run r13); see the release
notes of 1.0.

Open (rows in `signoff/pending` unless named; none of them fails a sign-off check):

* The utilization targets of 53% and 48% hold at the RTL freeze; the 1.4
  lane, with the 1.4 netlist and its spares on the freeze outline, places at
  54.65% (54.78% in 1.3), noted and not judged.
* The twelve runs of the 1.4 bench took 49 s (lane and skew
  configurations) and 42 s (top) together in the sign-off runs of r22,
  against the 40 s that the sign-off command asks for (a note, not a failed
  check); the bench of 1.1 took 25.4 s. The runs were timed on a machine
  running two sign-off runs side by side, and no unloaded figure was taken.
* Survivors of r22's mutant check, all within the bars: lane control 94, 95
  and 98; skew 3; top 12 (the class of `lock-losses-past-a-byte`) and top
  control 90, 98, 102 and 106. Top control 90 takes the move of the timer
  out of the clear of `moved_turns`, which the step two cycles later clears
  anyway; it is argued to change no output, without a proof. The others were
  not analysed in this release.
* Weaknesses of the 1.4 bench: the form-2 cascade, in which lanes lost by
  the step take others with them, was not reproduced on 1.3, where only the
  added lanes lost lock; the `TRIG_STATUS` comparison stops in a group once
  that group has failed; lanes 200 to 540 cycles before the step are not
  placed.
* The chain-end rule of 1.4 counts a flop as set by reset only where
  constant propagation with every other input unknown proves it; the
  four-state reset check, not the rule, judges `scan_out`.
* `no-fit-group-both-sides`: release 1.3 only. At a moved step that steps
  the phase, a lane at the place that confirms in the step cycle of the
  round of phase 4, and lanes of the group before the old step that gave no
  earlier event, are one phase behind R and lose lock once. The project's
  bench shows it on the RTL of 1.3 (`eco4-bench-1v3`: six groups of three
  forms, one loss and one lost-lock firing per such lane); release 1.4 keeps
  every lane of the group locked.
* `no-fit-group-after-step` and `miss-loss-event-at-step` (DR-23 and DR-36)
  stay open for releases 1.0 to 1.2, which 1.3 cures.
* `lock-losses-past-a-byte`: no sign-off run takes `LOCK_LOSSES` past 255,
  since 256 losses need 1.23 million cycles at the shortest spacing; top
  mutant 13 of 1.1 (`u_losses.count[9]` of lane 9) survives for this, and
  `bench-lock-losses` outside sign-off kills that class.
* `eco2-equiv-synth-bad`: the equivalence tool leaves 1.0's netlist against
  the 1.1 RTL undecided (413 s); the inverter bad input is found different.
* `realign-no-fit-place` and `misphase-event-1v0`: the two errata of release
  1.0, which 1.1 removes.
* `mutant30-equiv`: the equivalence tool leaves top mutant 30 undecided, and
  so did ABC's PDR (40 minutes) and ABC's dsec (`mutant30-dsec`, about 5
  minutes); the bounded check `mutant30-bmc` stands in.
* `eco-scan-flops`: release 1.0 only, the parity flops outside the chains.
* The parity check misses an even number of flipped bits, and the bench
  does not reach a re-read or a skipped read after a new setting. Skew
  mutant 2 is argued equivalent at the pins, without a proof.
* `bench-table-bad`, `bench-mutant-11`, `mutant30-bmc` and
  `mutant30-dsec-bad` run outside CI (each needs a 9-minute bench build or
  a proof of minutes); each was seen to act as stated once.

## What you need

* The sign-off command `signoff`. It is the project's sign-off, and only
  its SIGNOFF PASS signs the design off.
* The synthesis, layout, simulation and equivalence tools, their versions
  and the step each runs, as [tools/README.rst](tools/README.rst) lists
  them; the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
  OpenROAD, Verilator, Yosys with sby, and KLayout.
* Rumur (Debian package `rumur`) for the protocol models only.

## Building

The test command, which CI runs, is `make ci`. It runs the bench sign-off of
every level (with coverage and the mutants at the top, drawn over every
level's modules), the four-state reset simulation and its bad input,
synthesis of every level, placement of the lane partition with its checks
and equivalence, early sign-off of every level, the floorplan check, and the
run `no_fit_place` of the 1.1 bench on the RTL of 1.0, where it must fail,
and of 1.1, the minimum budgets of 1.2 and 1.3 against their measured
arrivals and the bench section of the 1.2, 1.3 and 1.4 design descriptions,
each with its bad input, and ends with a line `N passed, N failed`. The
benches of 1.3 and 1.4 and their cases on the earlier RTL run in `make
signoff`, not in CI. Independent steps
run side by side on at most 14 pinned threads (`scripts/ci_steps.sh`);
steps that write the same build files follow one another.

| Command | Builds |
|---|---|
| `make synth` | netlists of every level in `build/LEVEL/synth.v` |
| `make place` | floorplan, grid, scan, placement and repair of every level, with the floorplan check |
| `make route`, `make final` | clock trees, routing, final files, timing views, abstracts and GDS |
| `make eco-rtl`, `make eco-dsk_lane`, `make eco-top` | the parity patch on a copy of the RTL, the ECO on the routed lane partition, the top with the changed lanes |
| `make eco2-rtl`, `make eco2-dsk_lane`, `make eco2-top` | release 1.1: the step-grace patch on the copy with the parity patch, the ECO on the routed lane partition of 1.0 with its parity flops stitched into the chains, the top with the changed lanes |
| `make eco2-tb`, `make eco2-bench`, `make no-fit-place`, `make no-fit-place-1v0` | the bench of 1.1 (`eco/tb2.patch`), all its runs on the 1.1 RTL, and the run `no_fit_place` on the RTL of 1.1 and, where it must fail, of 1.0 |
| `make handoff`, `make handoff-eco`, `make handoff-eco2` | the hand-off views of the base, of release 1.0 and of release 1.1 in `build/handoff`, `build/handoff_eco` and `build/handoff_eco2` |
| `make budget-arrivals`, `make budgets` | release 1.2: the partition pins' earliest arrivals and receivers' needs on the 1.1 layouts at FF (committed in `constraints/1v2`), and the minimum budgets written from them |
| `make layout-1v2`, `make handoff-1v2` | release 1.2: the three levels laid out again in `build/1v2` from the 1.1 netlists, and their hand-off views in `build/handoff_1v2` |
| `make eco3-rtl`, `make synth-eco3`, `make layout-1v3`, `make handoff-1v3` | release 1.3: the repair patch on a copy of the 1.1 RTL, the netlists of every level, the three levels laid out in `build/1v3`, and their hand-off views in `build/handoff_1v3` |
| `make eco3-tb`, `make eco3-bench`, `make eco3-bench-1v1`, `make eco3-slips` | the bench of 1.3 (`eco/tb3.patch`), all its runs on the 1.3 RTL, its new cases on the 1.1 RTL, where each must fail, and the slip run at 5 search offsets |
| `make budget-arrivals-1v3`, `make budgets-1v3` | release 1.3: the arrivals with the SRAM derates of 1.3 (committed in `constraints/1v3`), and the composed minimum budgets written from them |
| `make eco4-rtl`, `make synth-eco4`, `make layout-1v4`, `make handoff-1v4` | release 1.4: the lock change on a copy of the 1.3 RTL, the netlists of every level, the three levels laid out in `build/1v4` with the chain-end rule of 1.4, and their hand-off views in `build/handoff_1v4` |
| `make eco4-tb`, `make eco4-bench`, `make eco4-bench-1v3`, `make eco4-slips` | the bench of 1.4 (`eco/tb4.patch`), all its runs on the 1.4 RTL, its new forms on the 1.3 RTL, where each group must fail, and the slip run at 5 search offsets |
| `make signoff` | release 1.4: every layout product, those of 1.0 and 1.1 too, the sign-off of its three configurations, its own checks with the rebuild check of 1.0 and 1.1, and a summary |
| `make signoff-1v2`, `make signoff-1v3` | the whole sign-off of release 1.2 or 1.3 as it was signed off, logs in `build/signoff_logs_1v2` or `build/signoff_logs_1v3` |
| `make signoff-earlier` | the whole sign-off of the seven configurations of the base, 1.0 and 1.1 and their own checks, logs in `build/signoff_logs_earlier` |
| `make signoff-release`, `make signoff-release-eco2` | after `make signoff`, the 1.4 configurations again with `signoff run --release`, or after `make signoff-earlier` the two of 1.1, and a summary of the verdicts |
| `make cell-classes` | each routed level's cells and sign-off power by class, hold buffers by place and path, and repair cells by path group, for 1.1, 1.2, 1.3 and 1.4 |
| `make ci` | the CI checks |
| `make model` | the protocol models (outside CI) |

`make signoff` builds every layout product first, those of the base, 1.0
and 1.1 too, then runs `dsk_lane_1v4` and `dsk_skew_1v4` side by side and
`bowfell_dsk_1v4` after them, each with `--record`, and no target writes a
GDS, DEF or view after the run that judges it. It ends with the project's
own checks, for what the sign-off command does not measure. On the 1.4
layouts these are flat timing across the levels with the SRAM derates of
1.3 (`flat-timing`), the SLVT share, IR-drop sums at SS and FF, bench
figures, floorplan targets and the hold-buffer and spare targets of 1.2
(`targets-check`), the scan shift simulation through all 23 chains
(`scan-shift-sim`) and the four-state reset simulation of the netlists
(`reset-xsim-netlist`). For the release they are the equivalence of every
1.4 netlist with the 1.4 RTL (`equiv-1v4`), the new forms of the bench on
the RTL of 1.3, where each group must fail (`eco4-bench-1v3`), the slip run
at 5 search offsets (`eco4-slips`), the composed minimum budgets of 1.3
that 1.4 keeps (`budgets-1v3-check`), the bench section
(`bench-section-check-1v4`), the recovery targets' bad input, the cell
classes, and `rebuild-check`, which finds the 21 netlists and DEFs of
1.0 and 1.1 equal byte for byte to those of run r15. Each own check has a
`-bad` target or bad input that it must fail. The summary in
`build/signoff_logs/summary.txt` fails unless every configuration gives
SIGNOFF PASS and every own check passes. `make signoff-1v2`, `make
signoff-1v3` and `make signoff-earlier` keep the whole sign-off of 1.2, of
1.3, and of the base, 1.0 and 1.1, as they were. Releases 1.2 to 1.4 were
laid out again from their RTL and needed no ECO on an earlier database; the
ECO stages of 1.0 and 1.1 stay in the tree and run in `make signoff`, which
rebuilds their layouts for the rebuild check.

`build/` is a plain folder that make creates. Everything in it rebuilds from
the committed files.

## Documents

* [Specification](doc/specification.rst) and [interface](doc/interface.rst)
* [Implementation plan](doc/implementation.rst), with the RTL freeze and the
  measured size, and [partition budgets](doc/budgets.rst)
* [Integration notes](doc/integration.rst)
* [Release notes 1.0](doc/release_notes.rst), [1.1](doc/release_notes_1_1.rst), [1.2](doc/release_notes_1_2.rst), [1.3](doc/release_notes_1_3.rst) and [1.4](doc/release_notes_1_4.rst)
* [Design review](doc/design_review.rst)
* [Testbench guide](tb/README.rst) and [protocol models](model/murphi/README.rst)
* [The parity and step-grace ECOs](eco/README.rst)
* [Runs](runs/index.rst)
