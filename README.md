# Pembina-DSC

Pembina-DSC is the compression stage of one display head. It takes four
30-bit RGB pixels a cycle, codes them as four independent slices (transform,
block prediction and color-history modes under a constant-rate buffer model)
and sends one stream of 128-bit words to the link layer. It runs at
1.47 GHz (680 ps) at the ASAP7 SS corner. The slice encoder, pdsc_slice, is
hardened once and placed four times under the top, pdsc_top, which holds the
splitter, the configuration chain, the rate buffers, the output multiplexer
and FIFO, and the clock distribution. The design has 26 SRAM macros.

![Routed top: four slices, the spine with rate buffers and output FIFO, pins at the south](doc/images/pdsc_top_route.png)

## Status

The design is **not signed off**. pdsc_slice is signed off: its whole
`signoff run` ends in SIGNOFF PASS. pdsc_top is not: its whole run ends in
SIGNOFF OPEN, with 28 checks passed and drc open on two M4 rules. Those
markers lie on the SRAMs inside the slice copies, which the sign-off's
deck does not draw at the top, and they stand in signoff/pending as
limits of the sign-off command ('tool:'), with `make nested-markers` as
the check that stands in (runs/top_drc.rst).

This checkout builds release 1.1 (doc/release.rst), the layout of the
flow of commit eee2a91 on the RTL and testbench of release 1.0. It
repairs hold on routed wires alone, drives the slice's clock leaves with
BUFx10 and hangs the top's output FIFO SRAM clocks ahead of their
writers. Against release 1.0 it has 2.7 times less hold-buffer area in
the slice, 12,294 fewer placed cells, 0.57 mW less slice power, more
setup margin at both levels and flat, more hold at FF and 4.3 ps more
insertion margin in the slice, and it misses its power target
of 28.6 mW outside the SRAMs at 29.51 mW (see Open items). A `make
signoff` from a fresh clone of release commit 5a40246 on an empty build
folder took 56 minutes and gave the same verdicts, the same figures and
the same GDS byte for byte (runs/release11.rst). Release 1.0 is rebuilt
by checking out commit fe50958 and running `make signoff`.

Both levels are built at full size from the frozen RTL to GDS by `make gds`.
The slice has its own clock tree, on M4 and M5 and balanced again on its
routed wires, and the top its scripted H-tree with local trees behind
delay chains. Both are routed with no router violation, repaired on their
extracted wires and filled, and the top's GDS holds the four slice
instances. Scan chains are reordered by clock leaf once the tree stands,
and every chain end is gated by scan_en, so no scan port carries data in
functional mode. The RTL is frozen at commit a69f3b1 (specification,
section 8.1). Line and branch coverage is 100% at both levels, the top's
mutant score is 27 of 30 and 19 of 20 in control logic, three of its four surviving mutants are proved
equal to the RTL from reset (runs/mutants.rst), and the routed netlists of
both levels are proved equal to the RTL. The scan shift simulation passes
through all 8 slice and 36 top chains of the routed netlists, and the
four-state run finds no unknown control output after reset.

Table 1 gives the targets against the measured figures. Unless a row says
otherwise, figures come from the whole sign-off runs of both levels on the
layout that `make signoff` built from commit eee2a91, and from the
reports, breakdown and hold classes of the same run
(runs/release11_trials.rst, doc/release.rst, section 3). The SRAMs
have typical timing views only, so paths through them, power and IR drop
are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock, setup at SS, func | 680 ps, slack at least 0 | slice +19.3 ps; top +22.0 ps (sign-off); flat +15.6 ps | met |
| Hold with 5% OCV, SS and FF | slack at least 0 | slice +20.3 / +5.3 ps; top +29.0 / +13.2 ps; flat +21.5 / +8.1 ps, between levels +74.3 / +54.6 ps | met |
| Cells as placed | about 305,000 | 354,421 placed (4 x 85,763 + 11,369), 317,228 synthesized; of each slice's 85,763: 19,003 registers, 216 clock gates, 57,652 logic cells (11,912 of them resized or Vt-swapped), 991 clock tree buffers, 1,303 hold buffers, 5,964 repair buffers, 634 port and tie cells (`make breakdown`) | 16% over the estimate, open |
| SRAM macros | 26 | 26 | met |
| Throughput | 4,000 pixels per 1,000 offered cycles | 4,000 (bench run test=workload) | met |
| Rate loop | 8 cycles at full rate | 8 cycles | met in RTL and bench |
| Partition starting utilization | 63% | 62.6% | met |
| Slice outline (goal) | 28,060 to 28,960 um2 | 228.096 x 125.820 um, 28,699 um2 | met |
| Top outline (goal) | at most 150,000 um2, about 2:1, long side south | 546.048 x 270.540 um, 147,727 um2, 2.02:1 | met |
| Channels between partitions | at most 12 um | 10.26 um | met |
| SLVT share | at most 32% of cells | slice 15.0%, top 3.5% | met |
| Hold buffers | under 7% of cell area | 0.94% of the whole design (slice 0.62%, 1,303 cells, 89.29 um2) | met |
| Slice clock | 300 ps insertion, 50 ps skew | 293.0 ps largest insertion from the slice pin at SS, 274.6 ps mean (flat clock report); registers spread 36.0 ps; sign-off's skew 37.2 ps | met, 7.0 ps of margin |
| Top clock | 640 ps insertion, 120 ps skew, 10 ps tap spread, top registers 50 ps | 469.0 ps largest insertion at SS, design's registers spread 54.3 ps, tap spread 1.4 ps, the top's own registers 29.5 ps | met |
| Static IR drop | 3% in all (1% slice, 2% top) | slice 0.88%; top 1.36% (sign-off, on the bump points) | met |
| Power, workload at TT | none | 307.4 mW, 4 x 65.4 mW of it in the slices; of each slice's 29.5 mW outside its SRAMs, 13.2 mW in registers, 9.0 mW in the clock network, 6.1 mW in logic, 1.2 mW in repair buffers and 0.05 mW in hold buffers (`make breakdown`) | estimate; release 1.1 target of 28.6 mW missed |
| DRC and LVS | kit deck, no marker | slice: no marker in the 60 of 299 windows drawn, LVS passes; top: LVS passes, 3,959 M4.W.3 and 22 M4.S.2 markers on the SRAM abstracts inside the slices in 308 of 1,540 windows, no other rule (tool: pending, stand-in passes) | slice met; top open |

## Tools

The sign-off is the installed `signoff` command (`signoff help`); only its
verdict SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence use the installed tools that tools/README.rst
names, with their versions. Verilator, KLayout, OpenROAD and Python 3 (standard
library only) are also needed. All of them come with the machine image.

## Building and testing

| Command | What it does |
|---|---|
| `make check` | Every check of a landing, as `.ci/run` runs it |
| `make synth` | Synthesis of both levels |
| `make layout abstract-slice` | Floorplan, scan, placement of both levels, slice views |
| `make gds` | Clock trees, routing, repair and fill of both levels, and their GDS |
| `make signoff` | `make gds`, the whole sign-off of each level with `--record`, the reports, netlist runs and hand-off views |
| `make handoff` | The hand-off views of both routed levels in build/handoff, with their checks |
| `make reports` | Flat timing, clock and layout reports across both levels |
| `make corner-report`, `make hold-classes` | Clock and hold figures at SS, TT and FF; hold buffers by the paths they serve |
| `make mutant-proofs` | Proofs of the top's surviving mutants against the frozen RTL |
| `make equiv`, `make scan-sim`, `make xcheck` | Equivalence, scan shift and four-state runs |
| `make check-floorplan` | The placed levels against the floorplan and scan targets |
| `make breakdown` | Placed cells, area and power of both levels by class, from the sign-off's power table |
| `make nested-markers` | The top's M4 deck markers against the SRAM abstracts inside the slices, after the top's sign-off |
| `python3 model/gen_cases.py` | Writes the test cases in tests/cases from the reference model |
| `signoff run signoff/pdsc_top.toml` | The sign-off of a level (pdsc_slice first) |

The test command is `make check`. It holds each placed level's
constraints and taps to their limits by the early sign-off, takes both
levels through detailed routing and GDS and fails on an unrouted net, a
router violation or a negative slack that signoff/pending does not list,
and runs coverage, mutants, equivalence, the four-state and the scan shift
runs. A rehearsal of `.ci/run` in a fresh clone of commit 28d2628 with
an empty HOME passed all 17 steps in 38 minutes; the commits after it
change only the README. Results go to build/,
which is never committed.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: function, bitstream, buffer model, reset, RTL freeze, floorplan, clocking and budgets |
| doc/interface.rst | Ports, registers and the outcome wherever requests meet |
| doc/integration.rst | Pin order and the hand-off views |
| doc/clock_tree.rst | The slice tree and the top's H-tree, with measured arrivals |
| doc/design_review.rst | Review findings and the test or run that covers each |
| doc/release.rst | Release notes of versions 1.1 and 1.0: commits, verdicts, the comparison of the two, open items and the SRAM models' limits |
| runs/README.rst | Table of implementation runs and their records |

## Open items

- Release 1.1 misses its power target: the slice draws 29.51 mW outside
  its SRAMs at TT on the workload, against at most 28.6 mW (30.08 mW in
  release 1.0). Three attempts were made: the clock network's sizing
  (0.52 mW recovered in the clock tree buffers; smaller tree buffers cost
  up to 32 ps of insertion), sizing and Vt recovery of the logic (0.04 mW,
  for 9 ps of setup), and clock gating in synthesis of the 1,312 registers
  that are clocked every cycle, which changed the placement and left the
  tree up to two levels deeper or the routes short of setup. Registers
  (13.18 mW) and the clock network (8.97 mW) hold three quarters of the
  power outside the SRAMs (runs/release11_trials.rst). The target is
  listed here and in the release notes, not in signoff/pending: the
  sign-off command refuses a pending row whose key names none of its
  checks, and fails one under its power check, which has no limit to
  miss. Every other target of release 1.1
  is met (doc/release.rst, section 4).
- The top's drc: 3,959 M4.W.3 and 22 M4.S.2 markers, each on the M4 pins
  of an SRAM inside a slice copy: the slice grid's 96 nm M4 pads on the
  SRAM supply rails, and the gap between a wire that ends on an SRAM pin
  and the pad on the rail beside it. The slice's own run draws the SRAMs
  as their pins and leaves these out as the abstract's own; the top's run
  does not draw SRAMs inside a partition. They stand in signoff/pending
  with reasons that begin with 'tool:', and `make nested-markers` checks
  that every such marker lies on an SRAM abstract. No M4 pad inside the
  96 nm rail holds the via's two cuts under the kit's rules, so the grid
  was not changed (runs/top_drc.rst).
- The sign-off's deck checks a sample of windows a run (60 of the slice's
  299, 308 of the top's 1,540); the windows that no draw took were not
  checked.
- Mutant 109 of the top (the fit-limit enable inverted) is argued
  unreachable by a stream that keeps the frame rule and is reached by
  frames of 11 beats; its proof for legal frames had no verdict after 16
  minutes, and no case catches it (runs/mutants.rst).
- The slice's hold at FF is +5.3 ps at sign-off, 0.3 ps above the 5 ps
  margin of release 1.1; the routed repair keeps 8 ps on its own
  estimate, which reads hold better than the full extraction.
- The slice's clock figures rest on balance rounds that vary by a few ps
  when the routes change: the latest register stands 7.0 ps inside its
  300 ps budget in this build, and trials with other routes put it up to
  3.5 ps later (runs/release11_trials.rst).
- The flat setup figure (+15.6 ps) stands 3.7 ps under the slice's
  sign-off figure. The flow's parasitics carry 9.7% more capacitance than
  the sign-off's extraction, and the router's timer takes more gate inputs
  as switching together when the slice sits under a parent
  (runs/flat_gap.rst, on release 1.0).
- The slice's equivalence to the RTL allows any netlist value where the RTL
  gives x (runs/equivalence.rst); the RTL check of sign-off leaves 6 of
  57,858 compare points to 20,000 random cycles.
- The top's own timing keeps functional budgets at the ports of the slices'
  scan chains, since the partition views carry no case analysis; read
  flat, no path passes a scan port in functional mode
  (runs/scan_ports.rst).
