# euphorbia-hiz

euphorbia-hiz is the hierarchical-Z occlusion pre-pass of a tile-based GPU. The binner sends it the primitives of a
128 x 64-pixel bin at 4x MSAA, eight test tiles test every primitive against a coarse depth store at 512 samples a
cycle, and the primitives that may be visible leave in draw order with a 32-bit visibility mask. It is built on ASAP7
at 1.40 GHz as two levels: the test tile `hiz_tile`, hardened once and placed eight times, and the top
`euphorbia_hiz`, which holds the primitive buffer (six 256x128 SRAMs), the visibility masks (two 256x32 SRAMs), the
dispatcher and the AXI4-Lite registers.

![routed top with its eight tiles](doc/images/euphorbia_hiz_routed.png)

The routed top, drawn by `flow/picture.tcl`: tiles 0 to 3 north of the SRAM spine, tiles 4 to 7 mirrored south of it.

**The design is not signed off.** Both levels are routed at full size with GDS, and the sign-off command has run on
both, but timing, IR drop and several structural checks are still open. Every miss stands in `signoff/pending`.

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

The figures come from the runs named in the last column (records in runs/), made on the commits listed there.

| target | limit | measured | run |
|---|---|---|---|
| sample tests per cycle (virus) | at least 511.86 | 512 | bench `virus` |
| dispatch per cycle, one bin | at least 1.0 | 1.0 | bench `virus` |
| dispatch per cycle, consecutive full bins | at least 1.0 | 1.0 | bench `multibin` |
| records per cycle, one-cell primitives | 1.0 | 1.0 | bench `cells` |
| tile cells at synthesis | about 38,000 | 37,500 | runs/001 |
| top's own cells at synthesis | about 30,000 | 15,183 | runs/001 |
| placed WNS at SS, func and capture | at least -36 ps | tile +19.5, top +11.9 | runs/003 |
| tile setup and hold, every mode, SS and FF | met | setup +18.8 ps, hold -55.9 ps | runs/004 |
| top setup and hold, every mode, SS and FF | met | setup -16 ps, hold -419 ps (shift) | runs/005 |
| tile insertion delay and skew | 380 ps, 60 ps | 227 ps mean, 47.9 ps | runs/004 |
| top insertion delay and skew across levels | 646 ps, 120 ps | 572 ps, 79 ps (layout report) | runs/005 |
| SLVT share | at most 25% | tile 20.7% after placement | runs/003 |
| tile utilization, aspect ratio | 68%, at most 1.2 | 66.2%, 1.00 | runs/004 |
| channels between tiles | at most 12 um | 11.9 um | runs/003 |
| static IR drop at virus power | tile 0.6%, top 1.8% | tile 0.95% | runs/004 |
| virus power, tile | none | 9.90 mW | runs/004 |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 17, tile passed | CI |

## Status

Closed: the specification, the reference model and its cases, the RTL of both levels at full size, the bench with
twelve passing runs that meets both throughput goals, mutants at both levels, both levels synthesized, placed,
routed and streamed out from committed files, the equivalence of the routed netlists with the RTL, DRC and LVS of
the tile, and the scan shift, capture and reset simulations.

Open: setup and hold at the top, hold on the tile's scan inputs, port buffers, IR drop at both levels, the top's DRC
in the grid's V6 via arrays, and the items listed in `signoff/pending`. The RTL is not frozen.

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
