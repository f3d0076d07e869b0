# euphorbia-hiz

euphorbia-hiz is the hierarchical-Z occlusion pre-pass of a tile-based GPU. The binner sends it the primitives of a
128 x 64-pixel bin at 4x MSAA, eight test tiles test every primitive against a coarse depth store at 512 samples a
cycle, and the primitives that may be visible leave in draw order with a 32-bit visibility mask. It is built on ASAP7
at 1.40 GHz as two levels: the test tile `hiz_tile`, hardened once and placed eight times, and the top
`euphorbia_hiz`, which holds the primitive buffer (six 256x128 SRAMs), the visibility masks (two 256x32 SRAMs), the
dispatcher and the AXI4-Lite registers.

![routed top with its eight tiles](doc/images/euphorbia_hiz_routed.png)

The routed top, drawn by `flow/picture.tcl`: tiles 0 to 3 north of the SRAM spine, tiles 4 to 7 mirrored south of it.

**The design is not signed off.** Both levels are routed at full size with GDS, and the sign-off command has run every
check at both levels. The tile passed every check in its whole run or, for gatesim and mutants, when run again on
the corrected bench, and its run record is written; a clean whole run of the tile is still to be made. The top's run
had not ended at the time of writing, and its open items are listed in `signoff/pending`. The RTL is frozen at
commit 40b4d74.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | function, formats, culling rules, pipeline, clocks, resets, test, floorplan, budgets |
| doc/interface.rst | ports, link protocols, registers, resets, outcomes where requests meet |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| tb/README.rst | the bench runs and what each checks, and the mutants no test can reach |
| tests/cases/README.rst | replay cases written by the reference model |
| runs/README.rst | table of layout runs and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Targets and results

The figures come from the runs named in the last column, whose records in runs/ give the commit each was made on. The
sign-off figures of runs/008 are from commit 2f4cead.

| target | limit | measured | run |
|---|---|---|---|
| sample tests per cycle (virus) | at least 511.86 | 512 | bench `virus` |
| dispatch per cycle, one bin | at least 1.0 | 1.0 | bench `virus` |
| dispatch per cycle, consecutive full bins | at least 1.0 | 1.0 | bench `multibin` |
| records per cycle, one-cell primitives | 1.0 | 1.0 | bench `cells` |
| tile cells at synthesis | about 38,000 | 37,500 | runs/001 |
| top's own cells at synthesis | about 30,000 | 15,183 | runs/001 |
| placed WNS at SS, func and capture | at least -36 ps | tile +19.5 ps, top +11.9 ps | runs/003 |
| tile setup and hold, every mode, SS and FF | met | +9.4 ps, +8.1 ps | runs/008 (sign-off) |
| top setup and hold, every mode, SS and FF | met | met, 54 of 54 items | runs/008 (sign-off) |
| both levels flat, every mode | met | setup +5.4 ps, hold +4.3 ps | runs/006 (flat timing) |
| tile insertion delay, skew | 380 ps, 60 ps | 233 ps, 33.2 ps | runs/008 (sign-off) |
| top insertion delay, skew across levels | 646 ps, 120 ps | 577 ps, 90.5 ps | runs/006 (clock report) |
| SLVT share | at most 25% | tile 21.1%, top 8.5% | `scripts/slvt_share.py` on runs/006 |
| tile utilization, aspect ratio | 68%, at most 1.2 | 64.2%, 1.002 | runs/008 |
| channels between tiles | at most 12 um | 11.9 um | runs/003 |
| static IR drop at virus power, per rail | tile 0.6%, top 1.8% | tile 0.45%, top 1.15% | runs/008, runs/007 |
| static IR drop at 1.25 times virus power, both levels | 3% | 1.21% | runs/007 (`scripts/ir_sum.py`) |
| virus power at SS | none | tile 8.71 mW, block 152.6 mW | runs/008, runs/007 |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 17, tile 29 and 19 | CI, runs/008 |
| coverage of lines and branches | 90% | passed at both levels | runs/008 |

Figures that include the SRAMs rest on their typical-only Liberty views and are estimates.

## Status

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (frozen), the bench
with twelve runs that meets both throughput goals, coverage and mutants at both levels, both levels synthesized,
placed, stitched, routed and streamed out from committed files, the equivalence of the routed netlists with the RTL,
the scan shift, capture and reset simulations, flat timing of both levels, IR drop at both levels.

Open: the items in `signoff/pending`: the top's DRC in the spine grid's via stacks, its unbuffered `disp_ready`, its run record, and the levels check, which
needs a clean whole run of the tile. The top's routing, DRC, clock and IR checks had not ended in the sign-off run
when this was written; the layout's own router check and `scripts/ir_sum.py` pass.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow at full
size through detailed routing at both levels with its results held to `signoff/pending` (`scripts/flow_gate.py`),
the floorplan check, `signoff run --early` on each placed level and the equivalence check of the routed netlists
against the RTL. `make signoff` rebuilds every level to GDS and runs the whole sign-off.

The project needs the `signoff` command, which is its sign-off, the ASAP7 platform in `$FLOW_HOME`, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which
of them runs each step. Make `build/` a link to a folder outside the checkout before a long run.
