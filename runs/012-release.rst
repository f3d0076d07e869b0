Release 1.0: the release run, DRC window draws and the IR maps of both grids
============================================================================

Release 1.0 is commit b50b73b. Its release run was made from a clean clone of that commit with an empty build
folder; the DRC draws and the first grids' runs read layouts built from committed files in the working tree, as said
below. The RTL is unchanged since its freeze at commit 40b4d74. Layout steps used eight threads and sign-off ``-j 4``.

Release run
-----------

In a fresh clone at b50b73b::

    make signoff THREADS=8 CI_JOBS=4 SIGNOFF_FLAGS=--release

This builds both levels to GDS, runs the whole sign-off of the tile and then of the top, each with ``--release``
(the release bars: nothing may be open), then the project's own checks. A first try added ``--record``; sign-off
refused it at both levels (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``) and that try is not counted. The layouts it had built were kept, and the second try, above, ran every
check on them.

The layouts are those of runs/010: the routed DEF and netlist of both levels are byte for byte those of commit
b371e67's build, and the GDS files differ from those only in the time stamps that a stream writes into each cell's
header (same size; every differing byte lies in a time stamp).

Tile
~~~~

``SIGNOFF PASS hiz_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``, with the
release bars applied (``"release": true`` in report.json). The ``record`` check, not applicable in runs/010, passed
here: every main figure lies within 2% of runs/signoff.csv. Every figure of the report equals runs/010's except the
simulator's run time. Report lines::

    PASS  lvs          7 of 7 items passed, 149 s
    PASS  equiv        5 of 5 items passed, 152 s
    PASS  slack        45 of 45 items passed, 1514 s
    PASS  power        3 of 3 items passed, 1966 s
    PASS  ir           2 of 2 items passed, 2402 s
    PASS  clocks       15 of 15 items passed, 2441 s
    PASS  coverage     3 of 3 items passed, 2441 s
    PASS  drc          3 of 3 items passed, 2556 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 2580 s
    PASS  mutants      2 of 2 items passed, 2707 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS hiz_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
~~~

``SIGNOFF PASS euphorbia_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with the release bars,
started after the tile's run had passed. ``levels`` found that run, ``power`` counted each tile copy with its
8.623 mW, ``goals`` passed (die area 150,745 um2, at most 152,000; ``bench_multibin_dispatch_per_cycle`` 1) and
``record`` passed. Every figure of the report equals runs/010's except the simulator's run time: setup +23.8 ps,
hold +8.3 ps, power 138.3 mW, drop 1.405% VDD and 1.368% VSS, 31,017 placed cells, 15,847 at synthesis, 312,893
logic cells over both levels, mutants 26 of 30 and 17 of 20, coverage 100% of lines and branches. The run took 103
minutes. Report lines::

    PASS  equiv        6 of 6 items passed, 462 s
    PASS  bench        17 of 17 items passed, 545 s
    PASS  gatesim      24 of 24 items passed, 588 s
    PASS  lvs          7 of 7 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 3052 s
    PASS  macros       15 of 15 items passed, 3608 s
    PASS  power        5 of 5 items passed, 4208 s
            note: each hiz_tile counts with the 8.623 mW of its own run
    PASS  slack        54 of 54 items passed, 4611 s
    PASS  ir           2 of 2 items passed, 4963 s
    PASS  drc          3 of 3 items passed, 5228 s
            note: the deck ran on 311 of the die's 1551 windows; --seed draws others
    PASS  clocks       21 of 21 items passed, 6101 s
    PASS  routing      5 of 5 items passed, 6164 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS euphorbia_hiz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
~~~~~~~~~~

``make signoff`` then ran the project's own checks and ended with exit 0. The equivalence, scan and reset
simulations, clock reports and flat timing had been made by the first try on the same layouts and were up to date,
so the second try reused them; the rest ran again:

- Three-step equivalence at both levels (RTL to stitched netlist, to the netlist with the copied clock gates, to the
  routed netlist): proved, six of six.
- Scan shift: 8 tile chains of 881 and 882 flops and 16 top chains of 3,826 to 3,831 flops unloaded as loaded;
  capture at both ``capture_sel`` phases, 41 checks passed; reset X checks of RTL and netlists at both levels passed.
- Floorplan and chain checks, the routed tile's utilization (67.8%, aspect ratio 1.002) and the bump check passed.
- Flow gate against ``signoff/pending``: routed setup +5.7 ps and hold +8.1 ps in the tile, +21.6 ps and +10.0 ps at
  the top, no router, antenna or unrouted misses.
- SLVT share: tile 20.1% of 42,789 cells, top 6.9% of 31,017 (at most 25%).
- Clock reports: tile insertion 256.3 ps, skew 26.4 ps at SS (limits 380 and 60); top insertion 538.1 ps, skew
  across levels 68.7 ps (limits 646 and 120).
- Flat timing of both levels, all eight copies annotated: setup +5.2 ps (func and capture, SS), hold +8.1 ps (FF).
- ``scripts/ir_sum.py`` at 1.25 times virus power: 0.997% VDD and 0.999% VSS at the tiles, top worst 1.756% and
  1.709%, ``IR SUM PASS``.

DRC with other draws of windows
-------------------------------

The deck checks 36 of the tile's 121 windows and 311 of the top's 1,551 in a run, and ``--seed`` draws others.
``scripts/drc_windows.py`` (commit 9cfe176) places every window cut of each run and counts the windows over the
runs together.

First draws. On the layouts of the working tree, whose DEF was the release run's and whose GDS differed from it only
in time stamps, the tile ran with seeds 1 to 12 and the top with seeds 1 to 5, all with the commands of ``make
drc-draws`` (``signoff run ... --only drc --seed N``); counted with the draw of runs/010's whole run, they gave 120 of
the tile's 121 windows and, over that draw and seeds 1 to 4, 794 of the top's 1,551. That build folder was lost when
the machine was shut down, before seed 5 was counted.

Second draws. Both levels were then rebuilt from committed files at commit 9cfe176 (the commits after it change
documents only; the flow's final timing equal to the release run's: top setup +21.6 ps and hold +10.0 ps), and the draws ran again with the same commands: each
level's default draw (``--only drc`` with no seed, into build/signoff/LEVEL), the tile with seeds 1 to 12 at three
or two threads and the top with seeds 1 to 5 at four. Every run passed, with no judged marker (each run's notes count markers in rules that stock blocks break too,
which sign-off does not judge: 17,833 to 19,200 a tile run, 281,897 to 293,857 a top run); a top run took 94 to
105 minutes and a tile run 17 to 26. The counts after the top's seed 4 were those of the first draws (794 windows,
757 never drawn), and the tile's were the same too. The lists below, committed as written by the script, are from
these runs.

- Tile, runs/012-drc-windows-tile.txt: 13 draws checked 120 of the 121 windows (99.2%). The one window never drawn
  is row 0, column 9 (x 82.44 to 91.60 um, y 0 to 9.18 um), on the die's lower edge.
- Top, runs/012-drc-windows-top.txt: 6 draws checked 866 of the 1,551 windows (55.8%); the last draw added 72. Of
  the 685 never drawn, 376 lie wholly over a ``hiz_tile`` copy; 16 lie wholly over a ``fakeram_256x128`` and none
  over a mask SRAM; the other 293 hold top logic, channels or macro edges. The file lists every one by row and column.
  A window over a tile copy holds the tile's stream-out, which the tile's draws check, and also the top's M8 and M9
  straps and the vias down to the tile's M7 supply pins, which they do not; the first version of this record left
  that out. Run record 013 gives the draws that followed.

IR maps of the first and the final grids
----------------------------------------

``make ir-run GRID=first`` (commit 9cfe176; the grids in ``flow/LEVEL/grid_first.tcl``) built both levels with the
first grids in build/grid-first, a copy of the root by links, from committed files, and ran sign-off's power, ir and,
on the tile, lvs checks on them. The flow ran unchanged around the first grids, and both levels routed with no router, antenna or unrouted miss
(the flow's final timing: tile setup +5.9 ps at SS and hold +8.0 ps at FF, top +15.8 ps and +12.3 ps). As expected, ir failed on both:

    tile   fail drop/VDD: 0.84968 % (at most 0.6), 5.35 mV at _54090_ (18.198, 94.77)
           fail drop/VSS: 0.79095 % (at most 0.6), 4.98 mV at clkbuf_leaf_59_clk (51.246, 92.88)
           power 8.438 mW
    top    fail drop/VDD: 6.1389 % (at most 1.8), 38.7 mV at u_mask_buffer.u_sram_bank0.u_macro (371.38, 161.568)
           fail drop/VSS: 4.4622 % (at most 1.8), 28.1 mV at u_mask_buffer.u_sram_bank0.u_macro (371.38, 161.184)
           power 136.73 mW, each hiz_tile at the 8.438 mW of its own run

A first try had run only power and ir on the tile; its report then named no GDS, so the top did not find it and
counted the tiles at nothing (69.2 mW). ``ir-run`` now adds lvs to the tile's checks, and the figures above are from
the second try. ``scripts/ir_sum.py`` on the first grids fails, as it should: 1.971% and 1.813% at the tiles, top
worst 7.674% and 5.578% at 1.25 times.

The final grids' figures are the release run's. ``make ir-maps``, with build/ir/LEVEL linked to the release run's
sign-off folders, drew doc/images/tile_ir_grids.png and top_ir_grids.png and listed the hot spots; the
specification's section "Power grid" gives the before-and-after table, the hot spots with their fixes and where the
clock buffers of their registers stand, all from these runs. In short, at 1.25 times virus power:

==========================  ==========  ==========  ==========  ==========
drop (% of 0.63 V)          VDD first   VSS first   VDD final   VSS final
==========================  ==========  ==========  ==========  ==========
tile                        1.062       0.989       0.515       0.493
top, worst                  7.674       5.578       1.756       1.709
tile and top at a tile      1.971       1.813       0.997       0.999
==========================  ==========  ==========  ==========  ==========

``scripts/ir_hotspots.py`` was seen to fail on a DEF without the hot spots' cells (``make ir-hotspots-bad``) and
``scripts/drc_windows.py`` on a run folder with one window cut taken away (``make drc-windows-bad``).

Not covered: the first grids are drawn on the present outline and flow, not on the earlier outline where they were
first built (runs/007 gives those figures); the DRC draws leave the windows listed in runs/012-drc-windows-tile.txt
and runs/012-drc-windows-top.txt unchecked.
