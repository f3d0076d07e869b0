Closure at the specified outline
================================

The tiles of runs/009 routed at 64.7% utilization on a 103.46 x 103.68 um die, against the specification's 68%, and
the top around them was 475.63 x 330.48 um. The limits now carry the outline as goals on ``die_area_um2``: at most
10,250 um2 for ``hiz_tile`` and 152,000 um2 for ``euphorbia_hiz``. This record covers the runs that rebuilt both
levels at that outline. The RTL is unchanged since its freeze at commit 40b4d74. All runs used eight threads for the
layout steps and ``-j 4`` for sign-off; the final layouts are those of commit b371e67 (``make LEVEL=hiz_tile gds``,
then ``make LEVEL=euphorbia_hiz gds``).

Tile outline
------------

The floorplan stage sizes the core from the synthesized area, the scan swap and a growth to routing. runs/009 had
5,642 um2 of cells at synthesis and 514 um2 more from the scan swap, 6,156 um2, and routed with 6,752 um2: a growth
of 9.7%, against the 16% that ``flow/hiz_tile/settings.tcl`` assumed. With ``routing_growth`` at 10% the stage asks
for 6,772 um2 routed, 9,958 um2 of core at 68%: 370 rows of 1,846 sites, 99.68 x 99.90 um, and a die of 100.76 x
100.98 um (10,175 um2, aspect ratio 1.002). The 353 pins still fit on the south edge on M3 and M5.

The grid keeps its pitches (5.376 um on M5, 8.064 um on M6): the new core holds the same 19 M5 and 13 M6 pairs, and
``scripts/grid_tracks.py`` counts 171 of 2,077 M5 tracks (8.2%) and 117 of 1,561 M6 tracks (7.5%) taken. The same
script on the runs/009 tile gives 171 of 2,134 and 117 of 1,603; the specification's earlier M5 figure, 179, had
been counted otherwise.

Tile runs
---------

Each stage was judged before the next: placement and global route against runs/009, then detailed routing.

============================  ====================  ====================  ==============================================
figure                        runs/009              this run              note
============================  ====================  ====================  ==============================================
utilization after placement   61.7%                 65.3%                 flow's figure over the whole core
placed setup (flow, SS)       +13.3 ps              +16.7 ps
setup after the tree          +6.4 ps               +15.4 ps
global route, before repair   -2.8 ps, -14.1 ps     +17.2 ps, -20.3 ps    setup, hold
global route, after repair    -11.3 ps, +5.6 ps     -15.5 ps, +7.4 ps     1,445 hold buffers (1,392); plain tables
detailed route (flow)         +5.3 ps, +8.2 ps      +5.7 ps, +8.1 ps      0 router violations, antennas, unrouted nets
sign-off setup, hold          +9.4 ps, +8.1 ps      +10.2 ps, +8.0 ps     whole run
============================  ====================  ====================  ==============================================

The global routes had no overflow before repair and one track on one gcell edge after it; detailed routing ended
with no violation. The global-route setup after hold repair reads the plain tables (the report hook turns the sign-off aim off), which
read about 6% slower on gates than sign-off at 0.63 V; in both runs the worst paths were the ripple carries of
``u_depth.pixel_offset`` and ``u_reduce.pixel_min``, and both closed after detailed routing and the routed repair.

The equivalence check's second step, the stitched netlist against the routed one register by register, gave no
answer on this tile (exit 2, ``unmatched-registers``): setup repair at the clock tree had rebuilt the enable logic of
copies 2 and 3 of ``u_queue.u_head_gate`` on a net of their own (an OAI21 in place of the AO22 that drives the
original and copies 1 and 2), and the check then paired none of the 61 copied gates. The clock tree stage now writes
``split.v`` right after it copies the gates, and the check runs in three steps: RTL to stitched, stitched to
``split.v`` (every copy still on its original's enable net) and ``split.v`` to routed, where each copy has its
partner by name. All three pass at both levels. A copy of the routed tile netlist with one AND2 made an OR2 fails the
third step (exit 1), and a copy of ``split.v`` so changed fails the second (exit 2); ``make equiv-broken
BREAK_STEP=layout`` and ``BREAK_STEP=clones``. The rerun of the tile's clock tree stage gave a database identical to
the first, byte for byte, so the layout did not change.

The floorplan check gained ``--routed``: cells, fill and taps aside, over the rows that the taps leave free. It reads
67.8% on this tile (sign-off's ``utilisation_pct``: 67.93%) and failed on the runs/009 tile with 64.5%.

Tile sign-off
-------------

``signoff run signoff/hiz_tile.toml -j 4 --record`` ended ``SIGNOFF PASS hiz_tile: 27 passed`` in 34 minutes; the
new ``goals`` check passed with ``die_area_um2`` 10,175 (at most 10,250).

======================  ===========================================================
figure                  value
======================  ===========================================================
setup slack             +10.2 ps (SS), every mode and corner
hold slack              +8.0 ps (FF)
clock latency, skew     222 ps mean at SS, 21.7 ps skew (limits 380 and 60)
port registers          7.6 ps from the mean arrival at SS (limit 35.7)
clock slew at TT        27.5 ps (limit 60)
power (virus, SS)       8.62 mW
static IR drop          0.412% VDD, 0.394% VSS (limit 0.6)
utilization             67.93%, 42,789 cells, 6,727 um2 on a die of 10,175 um2
mutants                 29 of 30, 19 of 20
DRC, LVS                pass; the deck ran on 36 of the die's 121 windows
======================  ===========================================================

Report lines::

    PASS  slack        45 of 45 items passed, 1130 s
    PASS  clocks       15 of 15 items passed, 1702 s
    PASS  ir           2 of 2 items passed, 1791 s
    PASS  drc          3 of 3 items passed, 1904 s
            note: the deck ran on 36 of the die's 121 windows; --seed draws others
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS hiz_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top runs
--------

The top's floorplan stage sizes the die from the tile: four tiles and three channels of at most 12 um wide
(column step 112.752 um, channels 11.99 um), two tiles and the 95 um spine tall, with the margins of runs/009. The
die is 465.26 x 324.00 um, 150,745 um2.

Run A, with the flow of commit 0d072db, missed setup by 35 ps at the global routes::

    Global route of euphorbia_hiz: setup WNS 14.2 ps, TNS 0.0 ps, hold WNS -382.6 ps, 2 s
    Global route repair of euphorbia_hiz: setup WNS -35.2 ps, TNS -640.4 ps, hold WNS 9.0 ps, 11 s

Diagnosis: the -383 ps of hold was a clock gating check that the timer inferred on
``u_axi_clk_ctrl.u_root_mux.u_mux`` (AO22 B1, from ``scan_en`` through the controller's select logic, against the
falling edge of ``axi_clk``). The layout leaves ``scan_en`` and ``test_mode`` free, so such checks appear; sign-off's
modes hold the select by case analysis, and the select changes only with both clocks quiet. Setup repair's own hold
step tried to mend it and inserted 116 hold buffers, and the hold repair after it 1,510 more. The worst path became
``disp_ready`` to ``u_dispatcher.out_word[50]`` (-35.2 ps), with three hold buffers on the ``disp_ready`` trunk that
feeds 23 dispatcher registers: 261 ps of data where runs/009 had 178 ps. Fix: the layout constraints disable the inferred gating checks on the two root muxes
(``set_disable_inferred_clock_gating``, with its reason in ``constraints/euphorbia_hiz/flow.sdc``).

Run B, with that fix::

    Global route repair of euphorbia_hiz: setup WNS -3.0 ps, TNS -4.7 ps, hold WNS 10.0 ps, 9 s
    Detailed route of euphorbia_hiz: setup WNS 6.1 ps, TNS 0.0 ps, hold WNS 12.8 ps, 11 s

A partial sign-off (``--only slack,clocks,electrical``) passed with +8.2 ps of setup and +12.5 ps of hold (FF). The
worst setup path was ``scan_in[0]`` into the scan input of ``u_axi_regs.write_data[31]``, an ``axi_clk`` flop, which
sign-off's functional mode times (its false paths into scan inputs are from each flop's own clock) while the layout's
constraints made every path into a scan input false; next came ``bin_valid`` to ``u_bin_ingress.skid_word`` at +9.4
ps, with the flow reading +6.05 ps there: the routed repair stops at its 5 ps margin. Fixes: the layout now leaves
setup into scan inputs false only from their own clock, as sign-off does, and the top's setup margin is 15 ps.

The global routes after repair left 18 tracks of overflow on single gcell edges in run B and 13 in run C; detailed
routing ended with no violation in both.

Run C, with both (commit 3874671)::

    Global route repair of euphorbia_hiz: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, 10 s
    Detailed route of euphorbia_hiz: setup WNS 21.6 ps, TNS 0.0 ps, hold WNS 10.0 ps, 14 s

==============================  ==================  ==================  ==================  ==================
figure                          runs/009            run A               run B               run C
==============================  ==================  ==================  ==================  ==================
die (um)                        475.63 x 330.48     465.26 x 324.00     465.26 x 324.00     465.26 x 324.00
global route, before repair     +24.2, -89.6 ps     +14.2, -382.6 ps    +4.8, -84.7 ps      +33.3, -86.4 ps
global route, after repair      +34.1, +10.0 ps     -35.2, +9.0 ps      -3.0, +10.0 ps      +15.2, +10.0 ps
detailed route (flow)           +43.8, +12.3 ps     not run             +6.1, +12.8 ps      +21.6, +10.0 ps
sign-off setup, hold            +30.9, +4.4 ps      --                  +8.2, +12.5 ps      +23.8, +8.3 ps
==============================  ==================  ==================  ==================  ==================

The record broadcast keeps its latency: the RTL is unchanged, so a record still passes the SRAM read, the slice, the
column and the tile's input register, four cycles of the six allowed (specification, Data flow), and the layout adds
no stage to it. Every one of these paths is timed at one ``clk`` period, with no multicycle exception in any mode,
and met at sign-off.

Own checks on these layouts
---------------------------

======================================  =================  ===================  ==========================
figure                                  tile               top                  limit
======================================  =================  ===================  ==========================
flow final setup, SS                    +5.7 ps            +21.6 ps             met
flow final hold, FF                     +8.1 ps            +10.0 ps             met
router violations, antennas, unrouted   0, 0, 0            0, 0, 0              0
insertion, SS (clock report)            256.3 ps           538.1 ps             380 ps, 646 ps
skew, SS (clock report)                 26.4 ps            68.7 ps              60 ps, 120 ps
SLVT share                              20.1% of 42,789    6.9% of 31,017       at most 25%
flat setup, every mode, SS              +5.7 ps            +5.2 ps              met
flat hold, every mode, SS and FF        +8.1 ps            +8.1 ps              met
routed utilization, aspect ratio        67.8%, 1.002       --                   68% within a point, 1.2
channels                                --                 11.99 um             at most 12 um
======================================  =================  ===================  ==========================

Flat timing (``make LEVEL=euphorbia_hiz flat-timing``) reads both levels' routed netlists with all eight tile copies
annotated. Its worst setup path is now the top's ``bin_valid`` to ``u_bin_ingress.skid_word[207]`` at +5.2 ps, where
the top's own reading gives +21.6 ps: flat, the port budgets count from the mean arrival of every register, and the
tiles' registers, 92% of them, arrive about 30 ps after the top's at SS (494 to 538 ps against a mean of 485 ps). The worst path inside a tile reads +5.7 ps flat
(+5.3 ps in runs/009). Hold is +8.1 ps inside the tiles.

The scan shift simulations (8 chains of the tile, 16 of the top), the capture simulation (41 checks), the reset X
checks of the RTL and the synthesized netlists (``make dft``), the floorplan and chain check of both levels, the
routed floorplan check and the three-step equivalence of both routed netlists with the RTL passed on these layouts.

Top sign-off
------------

``signoff run signoff/euphorbia_hiz.toml -j 4 --record``, started after the tile's whole run had passed, ended
``SIGNOFF PASS euphorbia_hiz: 29 passed`` in 92 minutes; ``levels`` found the tile's run passed, and ``goals`` passed
with ``die_area_um2`` 150,745 (at most 152,000) and ``bench_multibin_dispatch_per_cycle`` 1 (at least 1.0). Its
figures are in runs/signoff.csv.

======================  ===========================================================
figure                  value
======================  ===========================================================
setup slack             +23.8 ps (func and capture, SS: bin_valid to u_bin_ingress.skid_word[207])
hold slack              +8.3 ps (shift, FF: disp_ready to u_dispatcher.out_word[34]); +10.9 ps in func
port registers          20.9 ps from the mean arrival for clk at SS (limit 35.7), 31.1 ps for axi_clk (71.4)
clock slew at TT        53.9 ps (limit 60)
power (virus, SS)       138.3 mW, of which 124.3 mW in macros: each tile at its own run's 8.62 mW, each SRAM at 3 mW
static IR drop          1.405% VDD, 1.368% VSS (limit 1.8), at the west mask SRAM of the pair
cells                   31,017 placed at the top (3,968 um2), 15,847 at synthesis, 312,893 logic cells over both
                        levels
mutants                 26 of 30, 17 of 20
coverage                100% of 742 lines, 100% of 329 branches
DRC                     no judged marker; the deck ran on 311 of the die's 1,551 windows
======================  ===========================================================

Report lines::

    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  power        5 of 5 items passed, 3223 s
    PASS  slack        54 of 54 items passed, 4430 s
    PASS  drc          3 of 3 items passed, 4653 s
            note: the deck ran on 311 of the die's 1551 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 4666 s
    PASS  clocks       21 of 21 items passed, 5408 s
    PASS  routing      5 of 5 items passed, 5532 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS euphorbia_hiz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``scripts/ir_sum.py build/signoff/hiz_tile build/signoff/euphorbia_hiz``, at 1.25 times virus power::

    rail     tile  top at tile     sum  top worst
    VDD    0.515%       0.482%  0.997%     1.756%  pass
    VSS    0.493%       0.507%  0.999%     1.709%  pass
    IR SUM PASS

Adding the top's worst drop instead of its drop at the tiles gives 2.27% and 2.20%, under 3%. The maps
doc/images/tile_ir.png and top_ir.png are drawn from the two runs' voltage files by ``scripts/ir_map.py``.

Bump sources: ``scripts/bump_sources.py --check`` failed on the earlier die's table against this layout (its bumps
start at 37.816, 40.24 on the 475.63 x 330.48 um die), and passes on the table it wrote for this die (first bump at
32.632, 37.000). On the runs/009 top it reproduced the earlier table's 675 source points exactly. A CI dry run of
commit b371e67 on a clean clone, with an empty HOME, rebuilt both levels to the same flow figures (+5.7 ps and +21.6
ps), passed the bump and routed floorplan checks and ended with exit 0.

Both levels are signed off at the specified outline on the layouts of commit b371e67. Not covered by these runs: the
sign-off DRC deck ran on a drawn share of the windows, as its notes say, and the SRAMs' timing, power and IR drop rest
on typical-only views and a given 3 mW each.
