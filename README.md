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
(ECO) on the signed-off lane partition.

![Top-level layout with the parity ECO in its four lane partitions](doc/images/bowfell_dsk_eco.png)

**Status: signed off. One `make signoff` from a clean clone gave SIGNOFF PASS on all five configurations, and every own check passed (run r13, commit 2901a43).** The RTL is at commit 6c448a0
(the freeze of 76260cd and one change for design review DR-21 and DR-22,
see the implementation plan). Run r13 laid every level and the ECO out from
an empty build folder and ran the whole sign-off in order: `dsk_lane`,
`dsk_skew`, `bowfell_dsk`, `dsk_lane_eco` and `bowfell_dsk_eco` SIGNOFF
PASS, and the 13 own checks on the base and the ECO layouts passed
(`build/signoff_logs/summary.txt`: 18 of 18). Then `make signoff-release` in the same clone ran `signoff run --release` on every configuration: SIGNOFF PASS on all five, `record` included. Open items,
none of which fails a sign-off check, are below and in `signoff/pending`;
see [runs](runs/index.rst).

## Targets and results

Figures come from run r13 (a clean clone of commit 2901a43: the RTL of
commit 6c448a0, the bench of commit edb1ccb; see [r13](runs/r13_release.rst)),
unless the source says otherwise. Its layouts and recorded figures are
byte for byte those of runs r11 and r12, which give the before-and-after
figures of the ECO ([r11](runs/r11_closure.rst), [r12](runs/r12_eco.rst)). Commits after 2901a43
change only documents, run records, the text of a pending row and the
mutant 30 attempt outside sign-off (`mutant30-dsec`).

| Target (specification) | Bound | Measured | Run, commit |
|---|---|---|---|
| Block clock, setup at SS | 941 ps, 5% OCV, 28 ps uncertainty | lane +39.9 ps, skew +44.6 ps, top +83.0 ps; with the ECO lane +33.6 ps, top +83.0 ps | sign-off r13, 2901a43 |
| Hold at FF | 8 ps uncertainty, 0 ps or more | lane +10.4 ps, skew +5.2 ps, top +8.5 ps; with the ECO lane +13.6 ps, top +8.5 ps | sign-off r13 |
| Flat timing across the levels | SS and FF, both modes | SS setup +35.5 ps, SS hold +26.2 ps, FF hold +8.9 ps, FF setup +235.7 ps; with the ECO +34.5, +26.2, +8.9, +235.1 ps | `flat-timing`, r13 |
| Latency, west pin to east pin | 13 cycles at most | 12 cycles, also with the ECO | bench, r13 |
| Output rate | 425 Gb/s, no gaps | 425 Gb/s, 0 gaps, also with the ECO | bench, r13 |
| Parity ECO: injected FIFO bit errors | each counted once, none on clean traffic | 64 of 64 counted, 0 on the clean run | bench of `dsk_lane_eco`, r13 |
| Outline | about 1.4 times taller than wide | 225.07 x 306.18 um, 1.360 | floorplan check, r13 |
| Die area at RTL freeze (locked goals) | within 1% | lane 9,629.8, skew 16,628.2, top 68,912.5 um2 | sign-off, r13 |
| Utilization at RTL freeze | lane 53%, skew 48% | lane 53.09%, skew 48.22% (placed) | floorplan check, r13 |
| Channels between partitions | 12 um at most | 10.80 to 11.66 um | floorplan check, r13 |
| SLVT share at each level | 28% at most | lane 5.95%, skew 8.78%, top 8.42% (ECO lane 5.87%) | `targets-check`, r13 |
| Static IR drop, each level's share | 1.5% | lane 0.39%, skew 0.31%, top 1.18%; ECO lane 0.41%, ECO top 1.19% | sign-off, r13 |
| Static IR drop, levels added | 3% per rail, also at FF | 1.62% at most in the own analysis (activity 0.5) | `targets-check`, r13 |
| Coverage | 90% of lines and branches | top 99.8% / 99.5%; skew 100% / 100%; lane 100% / 99.0% | sign-off, r13 (lane and skew from the release runs) |
| Mutants caught | 26 of 30 | lane 30 of 30, skew 29 of 30, top 28 of 30; ECO lane 29 of 30, ECO top 28 of 30 | sign-off, r13 (lane and skew from the release runs) |
| Routing layers | M5 lane, M6 skew, M7 top | as specified | sign-off routing, r13 |
| Cells, synthesis | plan 19,000 / 22,000 / 11,000, corrected to the measured size | 12,009 / 24,816 / 9,963 (ECO lane 12,423) | synthesis in r13 (RTL 6c448a0) |
| Cells, routed without fill | | 16,091 / 38,914 / 20,978 (ECO lane 16,378) | r11 and r13 (the same layouts), `make cell-classes` |

## Closed and open

Closed in this release:

* The standard's marker bytes (IEEE 802.3 Clause 119, Table 119-2) in the
  RTL and, typed again, in the bench's own package, which checks every row
  before any run (`bench-table-bad` mistypes a row and the bench names it).
  Any two unique patterns differ in at least 8 of 12 nibbles
  (`um-distance`, with a bad input). The `line_errors` run puts every lane
  number on every SerDes lane and shows 3 wrong nibbles lock and decode
  while 4 do not.
* No periodic relock: rounds of W and W + 1 cycles and a phase copy two
  cycles ahead. The message model's steady check passes with no fall
  allowed (`make model-all`: 47 passed), and `step_sweep` holds a lane on
  every cycle from 8 before to 8 after a step for 10 rounds, with no loss
  of lock, relock or trigger; it fails on the earlier RTL.
* The FIFO parity ECO on the routed lane partition: proved equal to the
  patched RTL (`equiv-final-dsk_lane_eco`; the base netlist to the frozen
  RTL, `equiv-final-dsk_lane`), 64 of 64 injected errors counted once, none
  on clean traffic, latency 12 cycles, 425 Gb/s with no gaps.
* `make signoff` orders its runs by what each reads, records each with
  `--record`, and ends in a summary; `make handoff` and `make handoff-eco`
  collect the views of the base and the ECO.
* The top's hold buffers, fixed at their cause (scan hops between gated and
  free branches of the tree): 1,909 at r09, 830 at r11 (run r10).
* One `make signoff` from a clean clone (run r13, commit 2901a43): SIGNOFF
  PASS on `dsk_lane`, `dsk_skew`, `bowfell_dsk`, `dsk_lane_eco` and
  `bowfell_dsk_eco`, and 13 of 13 own checks, with no rerun.
* The release bars: `signoff run --release` on each of the five
  configurations, in the same clone after the whole sign-off (`make
  signoff-release`, run r13): SIGNOFF PASS on all five.
* The integration notes carry the clock insertion, IR drop and scan chain
  figures of the release's layouts (r13).

Open (rows in `signoff/pending` where they name a check; none of them fails
a sign-off check):

* `realign-no-fit-place`: found by reasoning, a lane whose events would come
  W cycles after the step that opens their round fits no realign offset and
  can lose lock a few times until its event in the step cycle moves the
  timer. No bench run aims at that cycle.
* `mutant30-equiv`: the equivalence tool leaves top mutant 30 undecided, and
  so did two attempts with open tools in run r13's time: ABC's PDR on the
  bounded check's miter (stopped at 40 minutes in frame 6) and ABC's dsec
  on the two lane partitions (`mutant30-dsec`, undecided after about 5
  minutes; it finds its bad input different). The bounded check
  `mutant30-bmc` (depth 10, about 5 minutes) stands in and passes, and
  fails on a mutant that changes a port.
* `eco-scan-flops`: the 9 flops that the ECO adds per lane partition are in
  no scan chain.
* Top mutant 11 survives in sign-off: it shows only at the 256th loss of
  lock. `bench-lock-losses` (1.23 million cycles, 29 to 44 s, outside the
  sign-off bench's time) kills it on a mutated copy (`bench-mutant-11`).
  Skew mutant 2 is argued equivalent at the pins, without a proof.
* The parity check misses an even number of flipped bits, and the bench
  does not reach a re-read or a skipped read after a new setting.
* `bench-table-bad`, `bench-mutant-11`, `mutant30-bmc` and
  `mutant30-dsec-bad` run outside CI (each needs a 9-minute bench build or
  a proof of minutes); each was seen to act as stated once, in this
  release's work.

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
and equivalence, early sign-off of every level and the floorplan check, and
ends with a line `N passed, N failed`.

| Command | Builds |
|---|---|
| `make synth` | netlists of every level in `build/LEVEL/synth.v` |
| `make place` | floorplan, grid, scan, placement and repair of every level, with the floorplan check |
| `make route`, `make final` | clock trees, routing, final files, timing views, abstracts and GDS |
| `make eco-rtl`, `make eco-dsk_lane`, `make eco-top` | the parity patch on a copy of the RTL, the ECO on the routed lane partition, the top with the changed lanes |
| `make handoff`, `make handoff-eco` | the hand-off views of the base and of the ECO in `build/handoff` and `build/handoff_eco` |
| `make signoff` | every level and the ECO to GDS, the whole sign-off of the five configurations in order, the own checks and a summary |
| `make signoff-release` | after `make signoff`, every configuration again with `signoff run --release` in the same order, and a summary of the verdicts in `build/signoff_release_logs` |
| `make ci` | the CI checks |
| `make model` | the protocol models (outside CI) |

`make signoff` builds every layout product first, then runs `dsk_lane` and
`dsk_skew` side by side, then `bowfell_dsk` and `dsk_lane_eco`, then
`bowfell_dsk_eco`, each with `--record`, and no target writes a GDS, DEF or
view after the run that judges it. It ends with the project's own checks,
for what the sign-off command does not measure: flat timing across the
levels (`flat-timing`), the SLVT share, IR-drop sums at SS and FF, bench
figures and floorplan targets (`targets-check`), the scan shift simulation
through all 23 chains (`scan-shift-sim`) and the four-state reset simulation
(`reset-xsim`, `reset-xsim-netlist`), on the base and on the ECO layouts.
Each own check has a `-bad` target that runs it on a bad input from
`tests/cases` and passes only when the check fails there. The summary in
`build/signoff_logs/summary.txt` fails unless every configuration gives
SIGNOFF PASS and every own check passes.

`build/` is a plain folder that make creates. Everything in it rebuilds from
the committed files.

## Documents

* [Specification](doc/specification.rst) and [interface](doc/interface.rst)
* [Implementation plan](doc/implementation.rst), with the RTL freeze and the
  measured size, and [partition budgets](doc/budgets.rst)
* [Integration notes](doc/integration.rst)
* [Release notes 1.0](doc/release_notes.rst)
* [Design review](doc/design_review.rst)
* [Testbench guide](tb/README.rst) and [protocol models](model/murphi/README.rst)
* [The parity ECO](eco/README.rst)
* [Runs](runs/index.rst)
