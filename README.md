# Pembina-DSC

Pembina-DSC is the compression stage of one display head. It takes four
30-bit RGB pixels a cycle, codes them as four independent slices (transform,
block prediction and color-history modes under a constant-rate buffer model)
and sends one stream of 128-bit words to the link layer. It runs at
1.47 GHz (680 ps) at the ASAP7 SS corner. The slice encoder, pdsc_slice, is
hardened once and placed four times under the top, pdsc_top, which holds the
splitter, the configuration chain, the rate buffers, the output multiplexer
and FIFO, and the clock distribution. The design has 26 SRAM macros.

![Placed top: four slices, the spine with rate buffers and output FIFO, pins at the south](doc/images/pdsc_top_place.png)

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed at full size with positive setup slack and no
global-route overflow. The testbench passes all twelve runs on the RTL, and
the slice's mutant score passes. The top's mutant score (22 of 30 caught, bar
26) and its unfed supply nets stand in signoff/pending. The slice has a clock
tree (337 ps mean insertion at SS, 49 ps spread) and a detailed route with no
router violation (runs/slice_route.rst), but no fill, GDS or extracted timing
yet. The top's H-tree script exists and is not measured (doc/clock_tree.rst).
The whole sign-off run is the next work, so every target that needs it is
still open.

Table 1 gives the targets against the measured figures. Layout figures come
from `make layout abstract-slice check-floorplan` at commit 01af3af, and bench
figures from `signoff run signoff/pdsc_top.toml --only lock,design,bench` at
commit 45ed3df. Timing at placement uses ideal clocks and wires estimated
from the placement, and the SRAMs have typical views only (derated 10%), so
those figures are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Clock | 680 ps at SS, func | WNS +15.9 ps slice, +18.0 ps top, at placement | open until routed |
| Cells | about 305,000 | 304,660 synthesized (4 x 74,275 + 7,560), 328,635 placed | met at synthesis |
| SRAM macros | 26 | 26 | met |
| Throughput | 4,000 pixels per 1,000 offered cycles | 4,000 (bench run test=workload) | met |
| Rate loop | 8 cycles at full rate | 8 cycles | met in RTL and bench |
| Partition starting utilization | 63% | 62.6% | met |
| Top outline | about 2:1, long side south | 542.6 x 269.5 um, 2.01:1 | met |
| Channels between partitions | at most 12 um | 11.34 um | met |
| SLVT share | at most 32% of cells | 10.2% slice, 2.6% top, at placement | met at placement |
| Global-route overflow | none | 0 at both levels | met at placement |
| Clock insertion, skew, tap spread | 640 ps, 120 ps, 10 ps | slice tree 327 to 376 ps at SS; top not measured | open |
| Hold with 5% OCV, SS and FF | met | not measured | open |
| Hold buffers | under 7% of cell area | not measured | open |
| Static IR drop | 3% in all (1% slice, 2% top) | not measured | open |
| DRC and LVS | kit deck | not run, no GDS yet | open |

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
| `make check-floorplan` | The placed levels against the floorplan and scan targets |
| `python3 model/gen_cases.py` | Writes the test cases in tests/cases from the reference model |
| `signoff run signoff/pdsc_top.toml` | The sign-off of a level (pdsc_slice first) |

The test command is `make check`. Results go to build/, which is never
committed.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: function, bitstream, buffer model, reset, floorplan, clocking and budgets |
| doc/interface.rst | Ports, registers and the outcome wherever requests meet |
| doc/integration.rst | Pin order and views for chip integration |
| doc/design_review.rst | Review findings and the test or run that covers each |
| runs/README.rst | Table of implementation runs and their records |

## Open items

- Clock trees (the slice tree and the scripted H-tree of the top), routing,
  GDS and the whole sign-off run at both levels.
- Flat timing across both levels, the per-corner clock report, the hold-buffer
  and Vt report, the scan shift simulation and the four-state simulation.
- Coverage, gate-level simulation and equivalence.
- RTL freeze.
