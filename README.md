# euphorbia-hiz

euphorbia-hiz is the hierarchical-Z occlusion pre-pass of a tile-based GPU. The binner sends it the primitives of a
128 x 64-pixel bin at 4x MSAA, eight test tiles test every primitive against a coarse depth store at 512 samples a
cycle, and the primitives that may be visible leave in draw order with a 32-bit visibility mask. It is built on ASAP7
at 1.40 GHz as two levels: the test tile `hiz_tile`, hardened once and placed eight times, and the top
`euphorbia_hiz`, which holds the primitive buffer (six 256x128 SRAMs), the visibility masks (two 256x32 SRAMs), the
dispatcher and the AXI4-Lite registers.

![routed top with its eight tiles](doc/images/euphorbia_hiz_routed.png)

<img src="doc/images/hiz_tile_routed.png" alt="routed tile" width="200">

The routed top and tile of runs/010, drawn by `flow/picture.tcl`: tiles 0 to 3 north of the SRAM spine, tiles 4 to 7
mirrored south of it; the tile has all its pins on the south edge, which faces the spine. The top of release 1.1
differs from this one by eleven cells in two places, framed below.

![release 1.1's top with the ECO's two groups of added cells framed](doc/images/eco1_die.png)

Release 1.1's top, drawn from its GDS (metal 4 to 7) by `scripts/eco_picture.py` (`make eco-picture`, on the ECO
database built at commit 26a3d46): the west frame holds the AXI4-Lite reset synchronizer's third stage and AND cell and
six of the seven gates of the new cones, the frame in the spine the core reset synchronizer's third stage and AND cell
and the seventh gate. Close views with each added cell framed: doc/images/eco1_area0.png (west) and
doc/images/eco1_area1.png (spine).

**Release 1.1 is commit 26a3d46 (tag `release-1.1`), signed off at both levels with the release bars (runs/014):**
the top of release 1.0 with a functional ECO, made on its routed database, after which a reset pulse of any width
resets its domain whole and `ID` reads 0x48495A02. The tile is release 1.0's. The ECO's own sign-off configuration
(`signoff/euphorbia_hiz_eco1.toml`) holds the top's locked limits and freezes the 1.0 database but for the ECO's
cells. With both levels and the ECO rebuilt from committed files at 26a3d46, the whole runs with `--release` ended
`SIGNOFF PASS hiz_tile: 28 passed` and `SIGNOFF PASS euphorbia_hiz_eco1: 32 passed` (frozen, equiv, levels, goals
and record among them), and the project's own checks of the ECO layout passed. Its figures are those of release
1.0 but where the Targets table gives a second figure for 1.1.

**Release 1.0 is commit b50b73b, signed off at both levels with the release bars (runs/012):** from a clean clone of
that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels, and the whole sign-off runs ended `SIGNOFF
PASS hiz_tile: 28 passed` and `SIGNOFF PASS euphorbia_hiz: 30 passed`; the project's own checks passed. The layouts
are those of runs/010 (commit b371e67): the tile is 100.76 x 100.98 um at 67.9% utilization and the top 465.26 x
324.00 um, within the die-area goals of 10,250 um2 and 152,000 um2. `signoff/pending` is empty. The RTL is frozen at
commit 40b4d74; release 1.1's RTL changes stand in `eco/eco1.patch`, which make applies to a copy, so that `make`
still rebuilds release 1.0.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | function, formats, culling rules, pipeline, clocks, resets, test, floorplan, budgets |
| doc/interface.rst | ports, link protocols, registers, resets, outcomes where requests meet |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| doc/integration.rst | for the chip integrator: outline, pins, clocks, port budgets, resets, test, power, hand-off files |
| tb/README.rst | the bench runs and what each checks, and the mutants no test can reach |
| tests/cases/README.rst | replay cases written by the reference model |
| runs/README.rst | table of layout runs and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Targets and results

The figures come from the runs named in the last column, whose records in runs/ give the commit each was made on,
and the release column says which release's layout they belong to. runs/012 is the release run of 1.0 (commit
b50b73b), whose layouts equal those built at commit b371e67 for runs/010. runs/014 is release 1.1's (commit 26a3d46): the tile's
whole run again on the same tile layout, and the whole run and own checks of the ECO top. runs/015 (commit 19f1050)
repeats the tile's and the ECO top's whole runs with the narrowed sign-off configurations, and the own checks that now
judge their figures, on layouts rebuilt from committed files. Where the two releases differ at the top, both figures
are given.

| target | limit | measured | release | run |
|---|---|---|---|---|
| sample tests per cycle (virus) | at least 511.86 | 512 | 1.0, 1.1 | bench `virus`, runs/012, runs/014 |
| dispatch per cycle, one bin | at least 1.0 | 1.0 | 1.0, 1.1 | bench `virus`, runs/012, runs/014 |
| dispatch per cycle, consecutive full bins | at least 1.0 | 1.0 | 1.0, 1.1 | bench `multibin`, runs/012, runs/014 |
| records per cycle, one-cell primitives, consecutive full bins | 1.0 | 1.0 | 1.0, 1.1 | bench `cells` (`goals`), runs/012, runs/014, runs/015 |
| tile cells at synthesis | about 38,000 | 37,500 | 1.0, 1.1 | runs/001, runs/012 |
| top's own cells at synthesis | planned 15,847 (corrected, see Status) | 15,847; 15,858 | 1.0; 1.1 | runs/012; runs/014 |
| logic cells of both levels | about 318,000 | 312,893; 312,892 | 1.0; 1.1 | runs/012; runs/014 (`levels`) |
| placed WNS at SS, func and capture | at least -36 ps (5% of the period) | tile +16.8 ps, top +33.2 ps | 1.0, 1.1 | runs/015 (`scripts/flow_gate.py --stage place`) |
| tile setup and hold, every mode and corner | met | +10.2 ps, +8.0 ps | 1.0, 1.1 | runs/012, runs/014 |
| top setup and hold, every mode and corner | met | +23.8 ps, +8.3 ps; +25.0 ps, +8.1 ps | 1.0; 1.1 | runs/012; runs/014 |
| both levels flat, every mode, SS and FF | met | setup +5.2 ps (a top port path; +5.7 ps inside a tile), hold +8.1 ps; 1.1 setup +4.5 ps at the same port path, hold +8.1 ps | 1.0; 1.1 | runs/015 (`make flat-timing`, `make eco-checks`, judged by `scripts/check_flat_timing.py`) |
| tile insertion delay, skew | 380 ps, 60 ps | 222 ps mean, 21.7 ps | 1.0, 1.1 | runs/012 (release sign-off) |
| top insertion delay, skew across levels | 646 ps, 120 ps | 538.1 ps, 68.7 ps | 1.0, 1.1 | runs/012, runs/014 (`scripts/clock_report.tcl`) |
| SLVT share | at most 25% | tile 20.1%, top 6.9% | 1.0, 1.1 | runs/012, runs/014 (`scripts/slvt_share.py`) |
| tile die area | at most 10,250 um2 | 10,175 um2 (100.76 x 100.98 um) | 1.0, 1.1 | runs/012, runs/014 (`goals`) |
| top die area | at most 152,000 um2 | 150,745 um2 (465.26 x 324.00 um) | 1.0, 1.1 | runs/012, runs/014 (`goals`) |
| tile utilization, aspect ratio | 68%, at most 1.2 | 67.9% (67.8% by the floorplan check), 1.002 | 1.0, 1.1 | runs/012 (`check-routed-floorplan`) |
| channels between tiles | at most 12 um | 11.99 um | 1.0, 1.1 | runs/012, runs/014 (`check-floorplan`) |
| static IR drop at virus power, per rail | tile 0.6%, top 1.8% | tile 0.41%, top 1.41%; top 1.41% | 1.0; 1.1 | runs/012; runs/014 |
| static IR drop at 1.25 times virus power, both levels | 3% | 1.00%; 2.27% with the top's worst; 1.00%, 2.27% | 1.0; 1.1 | runs/012; runs/014 (`scripts/ir_sum.py`) |
| the same on the first grids, before the hot-spot fixes | none | 1.97%; top worst alone 7.67% | 1.0 | runs/012 (`make ir-run GRID=first`) |
| virus power at SS | none | tile 8.62 mW, top 138.3 mW with its eight tiles; 138.3 mW | 1.0; 1.1 | runs/012; runs/014 |
| mutants caught | 26 of 30, 14 of 20 | top 26 and 17, tile 29 and 19 (the same in 1.1, on the patched RTL) | 1.0, 1.1 | runs/012, runs/014 |
| coverage of lines and branches | 90% | 100% and 100% at both levels | 1.0, 1.1 | runs/012, runs/014 |
| DRC, LVS | clean | clean at both levels | 1.0, 1.1 | runs/012, runs/014 |
| ECO cells added, moved, nets rerouted | at most 20, 0, at most 60 | 11, 0, 48 (9 removed, 0 resized) | 1.1 | runs/014 (`frozen`, `goals`) |
| DRC windows checked over all draws | none | tile 120 of 121 (99.2%, 13 draws); top 1,177 of 1,551 (75.9%, 12 draws); top 801 of 1,551 (51.6%, 5 draws), 27 of the 28 windows the ECO touches | 1.0; 1.1 | runs/012, runs/013 (`make drc-draws`); runs/014 (runs/014-drc-windows-eco1.txt) |

Figures that include the SRAMs rest on their typical-only Liberty views and are estimates.

## Status

Closed: the specification, the reference model and its cases, the RTL of both levels at full size (frozen), the bench
with twelve runs that meets both throughput goals, coverage and mutants at both levels, both levels synthesized,
placed, stitched, routed and streamed out from committed files at the specified outline, the whole sign-off runs of
the tile and the top (`SIGNOFF PASS`, die-area goals included), the three-step equivalence of the routed netlists with
the RTL, the scan shift, capture and reset simulations, flat timing across both levels with every tile copy
annotated and judged against zero in every mode at SS and FF, clock insertion and skew, SLVT share, IR drop at both
levels and the routed utilization check; the hand-off views (`make handoff`), the tile abstract's accuracy and the integration notes; the IR maps of the first and
the final grids at 1.25 times virus power with their hot spots; release 1.0 (commit b50b73b); release 1.1 (commit
26a3d46), the ECO below, signed off with its own configuration beside release 1.0's tile.

Release 1.1 (runs/014) changed only the top, by a functional ECO on its routed database: each reset synchronizer
holds its reset for two edges once its second stage has seen it, so a reset pulse of any width resets its whole
domain, tiles included, and a pulse that spans no clock edge changes nothing; `ID` reads 0x48495A02. The ECO added
two flops and two AND cells with seven gates of new cones and removed nine dead gates; every other cell kept its
place. Its bench, fault, equivalence, scan, X, clock, flat timing, floorplan, bump and IR checks passed, and its
hand-off views were built (`make eco-handoff`, also run by `make handoff`).

The records of release 1.0 gained (runs/013): the five worst setup and hold paths of each level and of flat timing,
split into clock, cell, wire, derate and uncertainty parts, with what to change next to win margin
(runs/013-worst-paths.rst); the top's planned size, which the specification corrected from about 30,000 to the
15,847 cells it holds at synthesis, counted by unit (Budgets, Size of the top; the locked ceiling of 60,000 cells
still rests on the earlier estimate); the long nets exposed to crosstalk, with an estimate of the coupled delay
change against their slack (specification, Long nets; runs/013-crosstalk.rst); and further DRC draws of the top
(runs/013-drc-windows.rst).

Open and weak points:

- Crosstalk is not analysed: sign-off times without it and the layout's crosstalk hold padding is off at the top
  (runs/006). runs/013 lists the top's long nets (record broadcast, tile returns, both links) with a worst-case
  estimate of the coupled delay change against their slack: hold is covered on every bus and setup on four of six,
  but on the slice-to-column broadcast and the result return the estimate exceeds the setup slack by up to 24.6 ps,
  on one bit each.
- Margins are thin: flat timing reads +5.2 ps of setup on the top's `bin_valid` port paths in release 1.0 and
  +4.5 ps in release 1.1, where the port budgets count from the register clock pin nearest the mean arrival of every
  register of both levels, which moved by 0.7 ps with the two new flops; +5.7 ps inside a tile; hold is +8.0 ps
  inside the tile at sign-off, +8.1 ps flat, and +8.3 ps from `disp_ready` at the top in shift mode at FF.
  runs/013 proposes what to change for each and what it costs; none of it was tried.
- Four whole-block mutants and three control mutants of the top, and one and one of the tile, survive the bench; each
  is listed with its reason in tb/README.rst. The draw on the patched RTL of release 1.1 gives the same survivors.
- The SRAMs have typical views only and a power of 3 mW each given by hand: their timing, power and IR drop are
  estimates.
- The sign-off DRC deck checks a drawn share of the windows in each run (36 of 121 in the tile, 311 of 1,551 at the
  top). Over the default draw and further seeds, one tile window and 374 top windows (224 of them wholly over a tile copy) were never drawn; runs/012
  and runs/013 list them. The windows wholly over a tile copy hold the top's M8 and M9 straps and the vias down to
  the tiles' M7 supply pins as well as the tile's own stream-out, so the tile's draws do not cover them; 424
  of the 648 such windows were drawn at the top. The draws ran on release 1.0's top. Release 1.1's top was drawn by
  its release run and four further seeds, 801 windows, 27 of the 28 that the ECO touches (runs/014-drc-windows-eco1.txt);
  the one left, column 8 row 17, holds no added cell, only part of the wiring boxes of rerouted nets, and no draw of
  either release drew it.
- The tile's abstract is compared with flat timing at the worst path of each kind across its edges only (within
  0.7 ps against a tolerance of 2 ps, runs/015).
- The top's setup exemption through the tiles' scan inputs (`set_false_path -setup -through u_tile_*/scan_in[*]`)
  names no launching clock, where its comment exempts paths within one clock only. Every tile scan input is driven
  from clk in this layout, so it exempts nothing more today. Narrowed to `-from [get_clocks clk]`, it left the
  layout unchanged, but sign-off's `exceptions` check counted it as covering no path and failed, so the released
  form stands (runs/015).
- Neither top configuration as now committed has had one whole passing run: the ECO top's run of runs/015 failed
  only on the exemption since restored, and release 1.0's top was run for its logic group, bench and goals alone.
- The first grids' IR maps are drawn on the present outline and flow, not the earlier outline where those grids were
  first built.
- Both levels together hold 312,893 logic cells against about 318,000.
- The worst-path and crosstalk records read the flow's own extraction, since sign-off's per-corner parasitics of the
  release runs were not kept; the worst setup they read is 4.5 ps below sign-off's at the tile and 2.2 ps at the top.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests and the own checks' tests on written inputs, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow at full size through detailed routing at both levels
with its results held to `signoff/pending` (`scripts/flow_gate.py`, placed slack within 5% of the period as well),
the floorplan checks (placed and routed), the bump check, `signoff run --early` on each placed level and the
equivalence check of the routed netlists against the RTL, and for release 1.1 `signoff run --only lock,design,bench`
of the ECO's configuration on the patched sources. `make signoff` rebuilds every level to
GDS and runs the whole sign-off and the own checks, then builds the ECO of release 1.1 on the routed top and runs its
whole sign-off and own checks; `make signoff SIGNOFF_FLAGS=--release` applies the release bars.

Release 1.1's top is built by these targets, each on the last: `make eco-src` (the patched copy of the RTL and the
bench in build/eco1/src), `eco-synth` (its synthesis), `eco` (the cone patch of `scripts/eco_cones.py` and the
layout stage `flow/eco.tcl` on the routed top of release 1.0, in build/eco1/final), `eco-gds`, `eco-checks` (the own
checks on the ECO layout: equivalence in two steps, scan shift, capture and reset X simulations, clock report, flat
timing, floorplan and chain check, bump check and SLVT share) and `eco-handoff`. `eco-cones-bad` and
`eco-equiv-broken` must fail.

The project's own checks stand beside the sign-off command for what it does not measure: `make check-floorplan`
(outlines, channels, pins and chains), `make check-routed-floorplan` (the routed tile's utilization and aspect
ratio), `make check-bumps` (the power table's bump sources against the routed top), `make dft` (scan shift, capture
and reset X simulations), `make equiv` (RTL to stitched netlist, stitched to the netlist with the copied clock gates,
that to the routed netlist), `make LEVEL=... clock-report` and `flat-timing`, `scripts/flow_gate.py`,
`scripts/slvt_share.py`, `scripts/ir_sum.py`, `scripts/ir_map.py`, `scripts/grid_tracks.py`, `make abstract-accuracy`
(the tile's timing abstract against flat timing at the paths across its edges), the manifest check of `make
handoff`, `scripts/ir_hotspots.py` (`make ir-maps`) and `scripts/drc_windows.py` (`make drc-draws`). Each was seen to
fail on a bad input, several through a target of their own: `check-floorplan-bad`, `scan-shift-broken`,
`capture-sim-open-gate`, `equiv-broken` (with `BREAK_STEP=rtl`, `clones` or `layout`), `flat-timing-bad`,
`flat-timing-tight`, `ir-hotspots-bad`, `drc-windows-bad`, `eco-cones-bad` and `eco-equiv-broken`; the
routed floorplan check failed on the earlier 64.5% tile and the bump check on the earlier die's table (runs/010).
`tests/test_checks.py`, part of `make ci`, runs the flat timing verdict, the flow gate at both stages, the abstract
comparison and the scan benches' count on written inputs in tests/cases/, each of which but one must fail.

`make handoff` builds the hand-off views of both levels into build/handoff/ (GDS, LEF, Liberty at SS, TT and FF,
netlists with and without supply pins, SPEF, an SDC for each mode with its budget references named, the virus
activity over its power window as VCD, and a manifest), then those of release 1.1 into build/handoff-1.1/, with the
ECO's top and 1.0's tile; the integration notes say what each is for.

`GRID=first` builds any goal with the first power grids (`flow/LEVEL/grid_first.tcl`) in build/grid-first, a copy of
the root by links, leaving build/ as it is: `make ir-run GRID=first` and `make ir-run` run sign-off's power and IR
drop checks on the first and the final grids, and `make ir-maps` draws both on one scale with their hot spots. `make
drc-draws DRC_SEEDS="1 2 3"` runs the sign-off DRC deck again with other draws of windows and counts the windows
checked over all draws.

The project needs the `signoff` command, which is its sign-off, the ASAP7 platform in `$FLOW_HOME`, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, which also says which
of them runs each step. Make `build/` a link to a folder outside the checkout before a long run.

## Releases

| release | commit | release run | verdicts |
|---|---|---|---|
| 1.0 | b50b73b | runs/012: `make signoff THREADS=8 CI_JOBS=4 SIGNOFF_FLAGS=--release` from a clean clone | `SIGNOFF PASS hiz_tile: 28 passed`, `SIGNOFF PASS euphorbia_hiz: 30 passed`, own checks passed |
| 1.1 | 26a3d46 | runs/014: the tile's and the ECO configuration's whole runs with `--release` on databases rebuilt from committed files at 26a3d46, and `make eco-checks` on the same ECO database | `SIGNOFF PASS hiz_tile: 28 passed`, `SIGNOFF PASS euphorbia_hiz_eco1: 32 passed`, own checks passed |

The sign-off configurations of both releases were narrowed afterwards (runs/015): the reserved record bits are allowed
unread one by one, and the bench's one-cell, two-cell and tile-missing rates have goals of 1.0. With them, at commit
19f1050 on layouts rebuilt from committed files, the tile's whole run with `--release` ended `SIGNOFF PASS hiz_tile:
28 passed`. The ECO top's whole run with `--release` passed 30 checks, structure, goals and IR among them, and
failed `exceptions` and `record` on one setup exemption that commit 38e3f73 had narrowed; commit f5fe117 restores the
constraints of release 1.1 as they were signed off, on which sign-off's `exceptions` check was not run again in the
time available. Release 1.0's top configuration passed its logic group, bench and goals in runs of those checks
alone; its whole run was not repeated.

Release 1.0 is commit b50b73b, with the annotated tag `release-1.0`, and hands off what `make handoff` builds from that commit
(integration notes, Hand-off files). Commits after it and before release 1.1 change records, documents, the ECO's own files (below), and the scripts and make
targets that count DRC windows, list IR hot spots and run the first grids' IR checks, not release 1.0's design, its constraints
or its layout flow.

Release 1.1 changes the top alone, by the functional ECO of runs/014: `eco/eco1.patch` on a copy of the RTL and the bench, `flow/eco.tcl` on the routed top of release
1.0, and `signoff/euphorbia_hiz_eco1.toml`. `make` still rebuilds release 1.0's databases unchanged, and `make eco-handoff` hands off
1.1's views in build/handoff-1.1. It is commit 26a3d46, with the annotated tag `release-1.1`;
the commits after it change records and documents only.
