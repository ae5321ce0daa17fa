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

![Top-level layout of release 1.1, with the step-grace ECO in its four lane partitions](doc/images/bowfell_dsk_eco2.png)

**Status: releases 1.0 and 1.1 signed off. One `make signoff` from a clean clone of commit fb747e2 gave SIGNOFF PASS on all seven configurations, and every own check passed (run r15: 24 of 24).** Then `make signoff-release-eco2` in the same clone ran `signoff run --release` on the two configurations of 1.1: SIGNOFF PASS on both, `record` included. The RTL is
the frozen RTL of commit 6c448a0 (the freeze of 76260cd and one change for
design review DR-21 and DR-22, see the implementation plan), with the
parity patch (`eco/rtl.patch`, release 1.0) and the step-grace patch
(`eco/rtl2.patch`, release 1.1) applied to copies by make. Open items,
none of which fails a sign-off check, are below and in `signoff/pending`;
see [runs](runs/index.rst).

## Targets and results

Figures come from run r15 (a clean clone of commit fb747e2; see
[r15](runs/r15_release11.rst)) unless the source says otherwise. Its base
and 1.0 layouts and recorded figures are byte for byte those of run r13
([r13](runs/r13_release.rst)); r11 and r12 give the before and after of the
parity ECO ([r11](runs/r11_closure.rst), [r12](runs/r12_eco.rst)) and r14
the before of step grace ([r14](runs/r14_no_fit_before.rst)). Commits after
fb747e2 change only documents, run records, the pending list, the layout
picture of the 1.1 top, the order of the CI steps and `runs/signoff.csv`,
which gains the rows that r15 recorded for the 1.1 configurations.

| Target (specification) | Bound | Base | Release 1.0 (parity ECO) | Release 1.1 (step grace) | Run |
|---|---|---|---|---|---|
| Block clock, setup at SS | 941 ps, 5% OCV, 28 ps uncertainty | lane +39.9 ps, skew +44.6 ps, top +83.0 ps | lane +33.6 ps, top +83.0 ps | lane +31.6 ps, top +45.8 ps | sign-off r15 |
| Hold at FF | 8 ps uncertainty, 0 ps or more | lane +10.4 ps, skew +5.2 ps, top +8.5 ps | lane +13.6 ps, top +8.5 ps | lane +13.6 ps, top +8.5 ps | sign-off r15 |
| Flat timing across the levels | SS and FF, both modes | SS setup +35.5, SS hold +26.2, FF hold +8.9, FF setup +235.7 ps | +34.5, +26.2, +8.9, +235.1 ps | +25.1, +26.2, +8.6, +234.2 ps | `flat-timing`, r15 |
| Latency, west pin to east pin | 13 cycles at most | 12 cycles | 12 cycles | 12 cycles | bench, r15 |
| Output rate | 425 Gb/s, no gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | 425 Gb/s, 0 gaps | bench, r15 |
| Parity: injected FIFO bit errors | each counted once, none on clean traffic | | 64 of 64, 0 clean | 64 of 64, 0 clean | bench, r15 |
| Lane at the place that fits no realign offset (`no_fit_place`) | no loss, relock, firing or fall of `dsk_valid` after the first lock | | 12 losses, 12 relocks, 3 firings (erratum) | 0, 0, 0, 0; 7 markers in step grace | r14 (1.0), bench r15 (1.1) |
| Outline | about 1.4 times taller than wide | 225.07 x 306.18 um, 1.360 | the same | the same | floorplan check, r15 |
| Die area at RTL freeze (locked goals) | within 1% | lane 9,629.8, skew 16,628.2, top 68,912.5 um2 | the same | the same | sign-off, r15 |
| Utilization at RTL freeze | lane 53%, skew 48% | lane 53.09%, skew 48.22% (placed) | | | floorplan check, r15 |
| Channels between partitions | 12 um at most | 10.80 to 11.66 um | the same | the same | floorplan check, r15 |
| SLVT share at each level | 28% at most | lane 5.95%, skew 8.78%, top 8.42% | lane 5.87% | lane 7.69% | `targets-check`, r15 |
| Static IR drop, each level's share | 1.5% | lane 0.39%, skew 0.31%, top 1.18% | lane 0.41%, top 1.19% | lane 0.42%, top 1.20% | sign-off, r15 |
| Static IR drop, levels added | 3% per rail, also at FF | 1.62% at most | 1.62% at most | 1.62% at most | `targets-check`, r15 |
| Coverage | 90% of lines and branches | top 99.8% / 99.5%; skew 100% / 100%; lane 100% / 99.0% | lane 100% / 99.0%, top 99.8% / 99.5% | lane 100% / 99.1%, top 99.8% / 99.6% | sign-off, r15 |
| Mutants caught | 26 of 30 | lane 30, skew 29, top 28 of 30 | lane 29, top 28 of 30 | lane 29, top 28 of 30 | sign-off, r15 |
| Routing layers | M5 lane, M6 skew, M7 top | as specified | as specified | as specified | sign-off routing, r15 |
| Cells, synthesis | plan 19,000 / 22,000 / 11,000, corrected to the measured size | 12,009 / 24,816 / 9,963 | lane 12,423 | lane 12,802 | synthesis, r15 |
| Cells, routed without fill | | 16,091 / 38,914 / 20,978 | lane 16,378 | lane 16,915 | `make cell-classes` (r13), targets-check (r15) |
| Scan chains of a lane partition | every flop in a chain | 756 / 757 / 757 / 757 | 9 flops in no chain | 756 / 757 / 758 / 765, all 23 chains flushed | `scan-shift-sim`, r15 |

## Closed and open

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

Open (rows in `signoff/pending`; none of them fails a sign-off check):

* `no-fit-group-after-step`: step grace does not cure the form in which the
  rest of a group lies just after the step and its earliest lane is at the
  place (design review DR-23); the other lanes then lose lock once. No bench
  run aims at it.
* `miss-loss-event-at-step`: a lane that loses lock at its third missed
  marker leaves that marker's event in a round that closes in the next three
  cycles (DR-36); a fix needs the skew partition. No run covers it.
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
and of 1.1, and ends with a line `N passed, N failed`. Independent steps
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
| `make signoff` | every level and both ECOs to GDS, the whole sign-off of the seven configurations in order, the own checks on the base, 1.0 and 1.1 layouts, and a summary |
| `make signoff-release`, `make signoff-release-eco2` | after `make signoff`, every configuration (or the two of 1.1) again with `signoff run --release` in the same order, and a summary of the verdicts in `build/signoff_release_logs` |
| `make ci` | the CI checks |
| `make model` | the protocol models (outside CI) |

`make signoff` builds every layout product first, then runs the
configurations two at a time, each once the runs whose reports it reads have
ended: `dsk_lane` and `dsk_skew`, then `bowfell_dsk` and `dsk_lane_eco`,
then `bowfell_dsk_eco`, `dsk_lane_eco2` and `bowfell_dsk_eco2`, each with
`--record`, and no target writes a GDS, DEF or view after the run that
judges it. It ends with the project's own checks,
for what the sign-off command does not measure: flat timing across the
levels (`flat-timing`), the SLVT share, IR-drop sums at SS and FF, bench
figures and floorplan targets (`targets-check`), the scan shift simulation
through all 23 chains (`scan-shift-sim`) and the four-state reset simulation
(`reset-xsim`, `reset-xsim-netlist`), on the base layouts and on those of
releases 1.0 and 1.1.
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
* [Release notes 1.0](doc/release_notes.rst) and [1.1](doc/release_notes_1_1.rst)
* [Design review](doc/design_review.rst)
* [Testbench guide](tb/README.rst) and [protocol models](model/murphi/README.rst)
* [The parity and step-grace ECOs](eco/README.rst)
* [Runs](runs/index.rst)
