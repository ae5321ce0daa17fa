# Bowfell-DSK

Bowfell-DSK is the 400GBASE-R alignment-marker deskew and skew trigger of a
3.2T Ethernet analyzer ASIC, in ASAP7 at 1.0625 GHz. It takes the 16 PCS
lanes of one port as 25-bit words, finds each lane's alignment marker,
realigns the lane, buffers it in an SRAM FIFO and reads the 16 FIFOs so that
the markers of one round leave together, in logical lane order, as one
400-bit word per cycle. A trigger watches lock, the lane map and the skew,
and a history keeps 256 skew snapshots around the event. The design is a
lane partition placed four times, a skew partition and a top, with 18 SRAMs.

![Top-level layout](doc/images/bowfell_dsk.png)

**Status: not signed off.** The RTL is frozen at commit 76260cd (see the
implementation plan). Every level is laid out to GDS on the frozen outline
and has whole sign-off runs on record (runs r07 to r09b; layouts of commit
91d20f8, bench of commit e48132c): the skew partition (r08) and the lane
partition (r09b) sign off with SIGNOFF PASS. The top's whole run r09 passed 28
checks and failed only its level check, because the lane partition's run
was still going. Run r09c then passed the level, power and IR checks
(`--only`), so every check of the top has passed on these layouts, but not
yet in one whole run, and the top is not signed off. The project's own
checks (flat timing, SLVT share, IR sums, bench figures, floorplan targets,
scan shift and four-state reset simulations) pass in `make signoff-own`.
Open items are in `signoff/pending`; see [runs](runs/index.rst).

## Targets and results

| Target (specification) | Bound | Measured | Source |
|---|---|---|---|
| Block clock, setup at SS | 941 ps, 5% OCV, 28 ps uncertainty | lane +30.2 ps, skew +9.9 ps, top +46.8 ps | sign-off, r08 and r09 |
| Hold at FF | 8 ps uncertainty, 0 ps or more | lane +14.4 ps, skew +10.2 ps, top +9.8 ps | sign-off, r08 and r09 |
| Flat timing across the levels | SS and FF, both modes | setup +30.7 ps (SS), hold +4.0 ps (FF) | `flat-timing`, layouts of 91d20f8 |
| Latency, west pin to east pin | 13 cycles at most | 12 cycles | bench, r09 |
| Output rate | 425 Gb/s, no gaps | 425 Gb/s, 0 gaps | bench, r09 |
| Outline | about 1.4 times taller than wide | 224.6 x 306.2 um, 1.363 | floorplan check |
| Utilization at RTL freeze | lane 53%, skew 48% | lane 53.0%, skew 47.6% (placed) | floorplan check |
| Channels between partitions | 12 um at most | 10.8 to 11.7 um | floorplan check |
| SLVT share at each level | 28% at most | lane 6.5%, skew 8.9%, top 7.3% | `targets-check`, layouts of 91d20f8 |
| Static IR drop, each level's share | 1.5% | lane 0.24%, skew 0.26%, top 1.18% | sign-off, r08, r09b, r09c |
| Static IR drop, levels added | 3% per rail, also at FF | 1.38% at most in the own analysis at SS and FF (activity 0.5) | `targets-check`, layouts of 91d20f8 |
| Coverage | 90% of lines and branches | top 99.7% / 99.1% | sign-off, r09 |
| Mutants caught | 26 of 30 | lane 30, skew 26, top 28 | sign-off, r08 and r09 |
| Routing layers | M5 lane, M6 skew, M7 top | as specified | sign-off routing |
| Cells | about 19,000 / 22,000 / 11,000 | 15,901 / 38,668 / 22,017 routed, taps included | layouts of 91d20f8 |

The SDC sets no limit on clock-path slew, so no own clock-slew check is
needed; sign-off's clock check judges the clock pins' slew.

## What you need

* The sign-off command `signoff` (only its SIGNOFF PASS signs the design off).
* The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), the ASAP7 platform of
  OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Verilator and KLayout.
* Rumur (Debian package `rumur`) for the protocol models only.

## Building

The test command, which CI runs, is `make ci`. It runs the bench sign-off of every level (with
coverage and the mutants at the top, drawn over every level's modules), the
four-state reset simulation and its bad input, synthesis of every level,
placement of the lane partition with its checks and equivalence, early
sign-off of every level and the floorplan check, and ends with a line
`N passed, N failed`. A clean run of commit 0bdb6a3 took 21 minutes on 8
cores, 15 passed and 0 failed.

| Command | Builds |
|---|---|
| `make synth` | netlists of every level in `build/LEVEL/synth.v` |
| `make place` | floorplan, grid, scan, placement and repair of every level, with the floorplan check |
| `make route`, `make final` | clock trees, routing, final files, timing views, abstracts and GDS |
| `make handoff` | the hand-off views of every level in `build/handoff` |
| `make ci` | the CI checks |
| `make model` | the protocol models (outside CI) |
| `make signoff` | every level to GDS, the whole sign-off of each (partitions first), then the own checks |

`make signoff` ends with the project's own checks, for what the sign-off
command does not measure: flat timing across the levels (`flat-timing`), the
SLVT share, IR-drop sums at SS and FF, bench figures and floorplan targets
(`targets-check`), the scan shift simulation through all 23 chains
(`scan-shift-sim`) and the four-state reset simulation (`reset-xsim`,
`reset-xsim-netlist`). Each has a `-bad` target that runs it on a bad input
from `tests/cases` and passes only when the check fails there.

`build/` is a plain folder that make creates. Everything in it rebuilds from
the committed files.

## Documents

* [Specification](doc/specification.rst) and [interface](doc/interface.rst)
* [Implementation plan](doc/implementation.rst), with the RTL freeze, and
  [partition budgets](doc/budgets.rst)
* [Integration notes](doc/integration.rst)
* [Design review](doc/design_review.rst)
* [Testbench guide](tb/README.rst) and [protocol models](model/murphi/README.rst)
* [Runs](runs/index.rst)
