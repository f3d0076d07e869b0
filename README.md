# euphorbia-hiz

euphorbia-hiz is the hierarchical-Z occlusion pre-pass of a tile-based GPU. The binner sends it the primitives of a
128 x 64-pixel bin at 4x MSAA, eight test tiles test every primitive against a coarse depth store at 512 samples a
cycle, and the primitives that may be visible leave in draw order with a 32-bit visibility mask. It is built on ASAP7
at 1.40 GHz as two levels: the test tile `hiz_tile`, hardened once and placed eight times, and the top
`euphorbia_hiz`, which holds the primitive buffer (six 256x128 SRAMs), the visibility masks (two 256x32 SRAMs), the
dispatcher and the AXI4-Lite registers.

![routed top with its eight tiles](doc/images/euphorbia_hiz_routed.png)

The routed top, drawn by `flow/picture.tcl`: tiles 0 to 3 north of the SRAM spine, tiles 4 to 7 mirrored south of it.

**Both levels are signed off (runs/009, layouts of commit e3bb3bc):** the whole sign-off runs of `hiz_tile` and of
`euphorbia_hiz` each ended `SIGNOFF PASS`, and `signoff/pending` is empty. The top's first whole run had failed only on
rows of `signoff/pending` that named faults the layout no longer has; the second, with the rows removed, passed with
the same figures. The RTL is frozen at commit 40b4d74.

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
layout and sign-off figures of runs/009 are from the layouts built at commit e3bb3bc.

| target | limit | measured | run |
|---|---|---|---|
| sample tests per cycle (virus) | at least 511.86 | 512 | bench `virus`, runs/009 (sign-off) |
| dispatch per cycle, one bin | at least 1.0 | 1.0 | bench `virus`, runs/009 (sign-off) |
| dispatch per cycle, consecutive full bins | at least 1.0 | 1.0 | bench `multibin`, runs/009 (sign-off) |
| records per cycle, one-cell primitives | 1.0 | 1.0 | bench `cells`, runs/009 (sign-off) |
| tile cells at synthesis | about 38,000 | 37,500 | runs/001, runs/009 |
| top's own cells at synthesis | about 30,000 | 15,846 | runs/009 (sign-off) |
| logic cells of both levels | about 318,000 | 312,892 | runs/009 (sign-off, `levels`) |
| placed WNS at SS, func and capture | at least -36 ps | tile +19.5 ps, top +11.9 ps | runs/003 |
| tile setup and hold, every mode and corner | met | +9.4 ps, +8.1 ps | runs/009 (sign-off) |
| top setup and hold, every mode and corner | met | +30.9 ps, +4.4 ps | runs/009 (sign-off) |
| both levels flat, every mode, SS and FF | met | setup +5.3 ps, hold +8.2 ps | runs/009 (`scripts/flat_timing.tcl`) |
| tile insertion delay, skew | 380 ps, 60 ps | 232 ps, 33.3 ps | runs/009 (sign-off) |
| top insertion delay, skew across levels | 646 ps, 120 ps | 575.6 ps, 81.2 ps | runs/009 (`scripts/clock_report.tcl`) |
| SLVT share | at most 25% | tile 19.7%, top 7.9% | runs/009 (`scripts/slvt_share.py`) |
| tile utilization, aspect ratio | 68%, at most 1.2 | 64.7%, 1.002 | runs/009 (sign-off) |
| channels between tiles | at most 12 um | 11.9 um | runs/003 |
| static IR drop at virus power, per rail | tile 0.6%, top 1.8% | tile 0.47%, top 1.39% | runs/009 (sign-off) |
| static IR drop at 1.25 times virus power, both levels | 3% | 1.05%; 2.33% with the top's worst | runs/009 (`scripts/ir_sum.py`) |
| virus power at SS | none | tile 8.65 mW, top 138.2 mW with its eight tiles | runs/009 (sign-off) |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 17, tile 29 and 19 | runs/009 (sign-off) |
| coverage of lines and branches | 90% | 100% and 100% at both levels | runs/009 (sign-off) |
| DRC, LVS | clean | clean at both levels | runs/009 (sign-off) |

Figures that include the SRAMs rest on their typical-only Liberty views and are estimates.

## Status

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (frozen), the bench
with twelve runs that meets both throughput goals, coverage and mutants at both levels, both levels synthesized,
placed, stitched, routed and streamed out from committed files, the whole sign-off runs of the tile and the top (`SIGNOFF PASS`), the equivalence of the routed netlists with the RTL, the scan shift, capture and reset
simulations, flat timing across both levels with every tile copy annotated, clock insertion and skew, SLVT share and
IR drop at both levels.

Open and weak points:

- Margins are thin: +5.3 ps of flat setup and +8.2 ps of hold inside the tile, and +4.4 ps of hold from `bin_data` at
  the top at FF.
- Four whole-block mutants and three control mutants of the top, and one and one of the tile, survive the bench; each
  is listed with its reason in tb/README.rst.
- The SRAMs have typical views only and a power of 3 mW each given by hand: their timing, power and IR drop are
  estimates.
- The sign-off DRC ran its deck on a drawn share of the windows (36 of 121 in the tile, 327 of 1,632 at the top).
- The top holds 15,846 cells of its own at synthesis against the plan's 30,000 or so; both levels together hold
  312,892 logic cells against about 318,000.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow at full
size through detailed routing at both levels with its results held to `signoff/pending` (`scripts/flow_gate.py`),
the floorplan check, `signoff run --early` on each placed level and the equivalence check of the routed netlists
against the RTL. `make signoff` rebuilds every level to GDS and runs the whole sign-off.

The project's own checks stand beside the sign-off command for what it does not measure: `make check-floorplan`
(outlines, channels, pins and chains), `make dft` (scan shift, capture and reset X simulations), `make equiv`,
`make LEVEL=... clock-report` and `flat-timing`, `scripts/flow_gate.py`, `scripts/slvt_share.py`,
`scripts/ir_sum.py` and `scripts/ir_map.py`. Each was seen to fail on a bad input, several through a target of their
own: `check-floorplan-bad`, `scan-shift-broken`, `capture-sim-open-gate`, `equiv-broken` and `flat-timing-bad`.

The project needs the `signoff` command, which is its sign-off, the ASAP7 platform in `$FLOW_HOME`, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which
of them runs each step. Make `build/` a link to a folder outside the checkout before a long run.
