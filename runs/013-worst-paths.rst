Worst paths of release 1.0
==========================

This record lists the five worst setup paths at the slow corner (SS) and the five worst hold paths at the fast corner
(FF) of the layouts of release 1.0, over the three modes (func, shift and capture), and says where the time of each
goes. It reads the layouts of release 1.0 rebuilt from committed files at commit 9cfe176, whose flow inputs are
unchanged since the release commit b50b73b (build/hiz_tile/final and build/euphorbia_hiz/final). Nothing of the
design, its constraints or its layout was changed.

Run
---

::

    make worst-paths THREADS=4

The target runs ``scripts/worst_paths.tcl`` in the layout tool once for each group, mode and corner (18 sessions,
3.5 minutes on four threads), each reading the mode's constraints (constraints/LEVEL/MODE.sdc) on the annotated clock
tree with clocks propagated, one corner a session. The groups are:

- the tile alone: the routed tile database;
- the top with the tiles as the tile's Liberty views (build/hiz_tile/views/hiz_tile_slow.lib and _fast.lib), as its
  sign-off times it;
- both levels flat: the routed netlists of both levels linked together, each of the eight tile copies annotated with
  the tile's own parasitics, as ``scripts/flat_timing.tcl`` reads them.

Every session stops unless each loaded driver carries parasitics. The parasitics are the flow's extraction,
build/LEVEL/final/final.spef. Sign-off's own per-corner parasitics were not available: build/signoff/LEVEL holds the
last DRC-only runs of the window draws (every sign-off run empties its folder first), with no parasitics folder and
no timing report, so the comparison below is with sign-off's figures of the release run (runs/signoff.csv and run
record 012).

A session writes the worst paths of its mode to build/records/worst-paths/GROUP-MODE-CORNER.paths, and a last
session (``STEP=table``) ranks them and writes build/records/worst-paths/worst-paths.txt, which the target copies to
runs/013-worst-paths.txt. A second run of the target gave the same file byte for byte. The script parses every line
of each path report and fails on a line it does not know, on a path whose parts do not add up to its slack within
0.01 ps, and on a missing or cut session file. It was seen to fail three ways, each with a non-zero exit:

- ``make worst-paths THREADS=4 LAYOUTS=build/nowhere``: ``missing file build/nowhere/hiz_tile/final/final.odb``,
  make exit 2;
- the table step on a folder without ``top-shift-fast.paths``: ``missing file .../top-shift-fast.paths``, exit 1;
- the table step with the last line of ``flat-func-slow.paths`` cut: ``... is not a whole session record``, exit 1.

How a path is split
~~~~~~~~~~~~~~~~~~~

The constraints derate cells and wires by 5% (late 1.05, early 0.95; the SRAMs 10%), as sign-off requires. To show
what the derates cost, each path is timed twice in its session: once as the constraints give it, which ranks it, and
once more through exactly the same pins and edges with the derates removed (``unset_timing_derate``). Launch, cells,
wires, capture, CRPR (clock reconvergence pessimism), lib (the library setup or hold time), port (the input or output
delay of a port budget) and uncertainty come from the second timing; derate is the slack that the derates take on the
same path, after their share of CRPR. All figures are in ps. For setup::

    slack = 714 + capture + CRPR - launch - cells - wires - port - lib - uncertainty - derate

and for hold, with the same edge::

    slack = launch + cells + wires + port - capture - CRPR - lib - uncertainty - derate

Launch and capture are the clock arrivals at the start and end registers. For a port path the launch is the arrival
at the reference register of the port budget, the register nearest the mean arrival that the constraints choose, and
the capture of a port end likewise. Depth counts the cells after the start point, without the launching register,
whose clock-to-output is among the cells. The unit is the RTL instance of the start and end registers (the tile's
``u_depth`` is ``depth_interp``, ``u_reduce`` ``depth_reduce``, ``u_edges`` ``edge_eval``, ``u_walker``
``cell_walker`` and ``u_queue`` ``record_queue``). Register names are given without the ``$_DFF_P_`` style suffix of
synthesis. Flat, a path inside a tile stands for the same path in every copy (``u_tile_*``); in each of these rows all
eight copies were within 0.05 ps of the worst.

Against sign-off
----------------

==================  ============  ==================  ==============================================================
group, check        this record   sign-off, release   note
==================  ============  ==================  ==============================================================
tile setup          +5.73         +10.19              the flow's routed figure is the same +5.7 ps
tile hold           +8.05         +8.03
top setup           +21.59        +23.84              sign-off's worst is bin_valid to skid_word[207], here +24.83
top hold            +7.28         +8.33               shift; sign-off named disp_ready to out_word[34], here +8.10;
                                                      func reads +10.96 here and +10.9 at sign-off
flat setup          +5.20         --                  equals run record 012 (+5.2 ps)
flat hold           +8.05         --                  equals run record 012 (+8.1 ps)
==================  ============  ==================  ==============================================================

Hold inside the tile and the top's hold in func agree with sign-off. The other figures differ by 1.0 to 4.5 ps, and
both levels' setup reads worse here. The difference comes with the parasitics: sign-off extracts its own, and a
re-extraction of the routed tile database in the layout tool with the flow's rules (a trial in the build folder, not
part of the target) gave +5.73 ps again, so it lies in how sign-off extracts, which this record neither reproduces
nor could trace path by path, since its reports are gone. The top's port paths may also differ by the reference
register that the port budgets choose on each set of parasitics. Every figure below is therefore the flow's
parasitics' reading, within 4.5 ps of sign-off and on the pessimistic side of it in setup.

Tile alone
----------

====  =====  =============  ==========================  ==============================  ==================  =====  ======  =====  =====  =======  ====  ====  ====  ======  ====
rank  slack  mode           start                       end                             unit                depth  launch  cells  wires  capture  CRPR  lib   port  derate  unc.
====  =====  =============  ==========================  ==============================  ==================  =====  ======  =====  =====  =======  ====  ====  ====  ======  ====
1     +5.73  func, capture  u_depth.pixel_offset[4][0]  u_reduce.pixel_min[4][15]       u_depth > u_reduce  14     243.0   597.1  1.6    222.0    1.4   20.3  0.0   21.0    48.6
2     +6.24  func, capture  u_walker.edge_b[17]         u_edges.pixel_offset[1][6][17]  u_walker > u_edges  22     235.9   576.8  7.5    218.2    1.4   38.8  0.0   21.0    47.4
3     +6.24  func, capture  u_walker.edge_b[17]         u_edges.pixel_offset[1][6][18]  u_walker > u_edges  22     235.9   576.8  7.5    218.2    1.4   38.8  0.0   21.0    47.4
4     +6.52  func, capture  u_depth.cell_high[2][0]     u_reduce.pixel_min[6][21]       u_depth > u_reduce  15     230.0   605.3  4.3    220.8    1.4   20.7  0.0   21.0    48.5
5     +6.56  func, capture  u_depth.pixel_offset[4][0]  u_reduce.pixel_min[4][21]       u_depth > u_reduce  15     243.0   596.3  1.8    220.8    1.4   19.0  0.0   21.0    48.6
====  =====  =============  ==========================  ==============================  ==================  =====  ======  =====  =====  =======  ====  ====  ====  ======  ====

====  =====  ====================  ========================  =========================  ========  =====  ======  =====  =====  =======  ====  ===  ====  ======  ====
rank  slack  mode                  start                     end                        unit      depth  launch  cells  wires  capture  CRPR  lib  port  derate  unc.
====  =====  ====================  ========================  =========================  ========  =====  ======  =====  =====  =======  ====  ===  ====  ======  ====
1     +8.05  func, shift, capture  u_queue.head_record[103]  u_queue.head_record[232]   u_queue   0      123.9   24.3   0.1    130.6    -6.5  6.9  0.0   8.0     1.3
2     +8.25  func, shift, capture  u_queue.head_record[183]  u_queue.head_record[223]   u_queue   0      124.2   25.4   0.2    130.8    -6.5  7.7  0.0   8.0     1.4
3     +8.34  func, shift, capture  u_walker.depth_a[9]       u_walker.depth_origin[15]  u_walker  0      130.8   25.7   0.2    137.1    -6.1  7.9  0.0   8.0     1.5
4     +8.35  func, shift, capture  u_walker.depth_b[13]      u_walker.depth_origin[92]  u_walker  0      127.5   26.0   0.1    133.8    -6.0  7.9  0.0   8.0     1.5
5     +8.51  func, shift, capture  u_queue.head_record[140]  u_queue.head_record[144]   u_queue   0      123.7   24.5   0.1    130.7    -6.8  6.6  0.0   8.0     1.3
====  =====  ====================  ========================  =========================  ========  =====  ======  =====  =====  =======  ====  ===  ====  ======  ====

Setup in the tile ends in two places, and both leave the layout little to win: wires take under 8 ps. The worst
paths run from the E1 registers of ``depth_interp`` through the E2 sample depth into the M1 registers of
``depth_reduce``: a 23-bit add of ``cell_high`` and ``pixel_offset`` (the flop, an inverter, four AND-OR cells and
five full adders, about 490 ps of the 597 ps of cells), then the clamp against the depth limit and the pick of the
nearest covered sample (XOR2, NOR2, AO21 and OR3, 112 ps). The launch is 21 ps later than the capture, since
``pixel_offset`` is clocked behind ``u_depth``'s offset clock gate and two more buffer levels. The second pair is
the per-primitive setup of ``edge_eval``'s pixel offsets (``edge_a`` times the column plus ``edge_b`` times the row),
22 cells deep, captured behind ``u_edges``' offset gate 18 ps before its launch. Derating takes 47 to 49 ps on each.

Every hold path is a scan hop: the QN of one flop drives the SI of the next with no cell between (checked in the
netlist for ranks 1, 3 and 4), in every mode, since the SI check keeps its hold in func and capture. The capture
clock is 6 to 7 ps later than the launch, and the 24 ps of clock-to-output at FF leave the slack a little above the tile's hold repair margin
(6 ps).

Top with the tile views
-----------------------

====  ======  =============  =========================  ============================  =============  =====  ======  =====  =====  =======  ====  ====  =====  ======  ====
rank  slack   mode           start                      end                           unit           depth  launch  cells  wires  capture  CRPR  lib   port   derate  unc.
====  ======  =============  =========================  ============================  =============  =====  ======  =====  =====  =======  ====  ====  =====  ======  ====
1     +21.59  func, capture  u_broadcast.has_credit[3]  u_broadcast.has_credit[6]     u_broadcast    14     471.0   625.3  2.4    452.3    18.3  11.7  0.0    21.0    31.7
2     +24.83  func, capture  bin_valid                  u_bin_ingress.skid_word[207]  u_bin_ingress  11     460.7   241.9  11.0   443.4    0.0   20.1  320.0  21.0    57.9
3     +25.03  func, capture  bin_valid                  u_bin_ingress.skid_word[194]  u_bin_ingress  11     460.7   239.7  14.1   443.1    0.0   18.6  320.0  21.0    57.9
4     +25.04  func, capture  disp_ready                 u_dispatcher.out_word[47]     u_dispatcher   8      460.7   191.3  7.1    437.2    0.0   31.2  360.0  21.0    54.8
5     +25.24  func, capture  bin_valid                  u_bin_ingress.skid_word[155]  u_bin_ingress  10     460.7   226.7  12.8   441.3    0.0   31.7  320.0  21.0    57.1
====  ======  =============  =========================  ============================  =============  =====  ======  =====  =====  =======  ====  ====  =====  ======  ====

====  =====  =====  ==========  =========================  ============  =====  ======  =====  =====  =======  ====  ===  ====  ======  ====
rank  slack  mode   start       end                        unit          depth  launch  cells  wires  capture  CRPR  lib  port  derate  unc.
====  =====  =====  ==========  =========================  ============  =====  ======  =====  =====  =======  ====  ===  ====  ======  ====
1     +7.28  shift  disp_ready  u_dispatcher.out_word[36]  u_dispatcher  7      332.7   61.5   7.1    342.4    0.0   6.5  0.0   8.0     37.2
2     +8.10  shift  disp_ready  u_dispatcher.out_word[34]  u_dispatcher  6      332.7   64.3   7.4    343.9    0.0   7.0  0.0   8.0     37.4
3     +8.30  shift  disp_ready  u_dispatcher.out_word[28]  u_dispatcher  6      332.7   64.3   6.9    343.4    0.0   6.8  0.0   8.0     37.4
4     +8.66  shift  disp_ready  u_dispatcher.out_word[21]  u_dispatcher  7      332.7   62.4   7.6    342.3    0.0   6.5  0.0   8.0     37.2
5     +8.78  shift  disp_ready  u_dispatcher.out_word[20]  u_dispatcher  7      332.7   62.4   7.5    342.1    0.0   6.5  0.0   8.0     37.2
====  =====  =====  ==========  =========================  ============  =====  ======  =====  =====  =======  ====  ===  ====  ======  ====

The top's own worst setup path is the credit loop of ``broadcast``: ``has_credit[3]`` feeds the issue rule, whose
result updates every credit flag. Its launch flop, an RVT ``SDFHx1``, takes 103 ps (derated) from clock to output,
twice what the tile's x4 flops take. The port paths follow 3 to 4 ps behind. ``bin_valid`` reaches the skid words of
``bin_ingress`` through two hold buffers (``hold19632`` and ``hold18969``, 69 ps together at SS, derated), the 320
ps budget counts from the reference register at 460.7 ps while the skid words are clocked at 443 ps, and a port path
gets no CRPR, so the derate falls in full on both clock paths (58 ps against 32 ps on the credit loop).

Hold at the top is set by ``disp_ready`` in shift mode. Its budget is 0 ps against the mean arrival of ``scan_clk``
(332.7 ps at FF), ``out_word`` is clocked about 10 ps after that, and the data path is 69 ps, of which the derate
takes 37 ps, again with no CRPR. In func the same paths read +10.96 ps. A query beside the target, on the same
sessions' inputs, found the ``bin_valid`` paths at +24.0 ps of hold at FF (shift; func +27.7 ps).

Both levels flat
----------------

====  =====  =============  ===================================  ==================================  ==================  =====  ======  =====  =====  =======  ====  ====  =====  ======  ====
rank  slack  mode           start                                end                                 unit                depth  launch  cells  wires  capture  CRPR  lib   port   derate  unc.
====  =====  =============  ===================================  ==================================  ==================  =====  ======  =====  =====  =======  ====  ====  =====  ======  ====
1     +5.20  func, capture  bin_valid                            u_bin_ingress.skid_word[207]        u_bin_ingress       11     479.4   241.9  11.0   443.4    0.0   20.1  320.0  21.0    58.8
2     +5.40  func, capture  bin_valid                            u_bin_ingress.skid_word[194]        u_bin_ingress       11     479.4   239.7  14.1   443.1    0.0   18.6  320.0  21.0    58.8
3     +5.41  func, capture  disp_ready                           u_dispatcher.out_word[47]           u_dispatcher        8      479.4   191.3  7.1    437.2    0.0   31.2  360.0  21.0    55.8
4     +5.61  func, capture  bin_valid                            u_bin_ingress.skid_word[155]        u_bin_ingress       10     479.4   226.7  12.8   441.3    0.0   31.7  320.0  21.0    58.0
5     +5.73  func, capture  u_tile_*/u_depth.pixel_offset[4][0]  u_tile_*/u_reduce.pixel_min[4][15]  u_depth > u_reduce  14     499.3   597.1  1.6    467.0    12.7  20.3  0.0    21.0    48.6
====  =====  =============  ===================================  ==================================  ==================  =====  ======  =====  =====  =======  ====  ====  =====  ======  ====

====  =====  ====================  =================================  ==================================  ========  =====  ======  =====  =====  =======  =====  ===  ====  ======  ====
rank  slack  mode                  start                              end                                 unit      depth  launch  cells  wires  capture  CRPR   lib  port  derate  unc.
====  =====  ====================  =================================  ==================================  ========  =====  ======  =====  =====  =======  =====  ===  ====  ======  ====
1     +8.05  func, shift, capture  u_tile_*/u_queue.head_record[103]  u_tile_*/u_queue.head_record[232]   u_queue   0      278.7   24.3   0.1    292.3    -13.5  6.9  0.0   8.0     1.3
2     +8.25  func, shift, capture  u_tile_*/u_queue.head_record[183]  u_tile_*/u_queue.head_record[223]   u_queue   0      265.1   25.4   0.2    278.2    -12.9  7.7  0.0   8.0     1.4
3     +8.34  func, shift, capture  u_tile_*/u_walker.depth_a[9]       u_tile_*/u_walker.depth_origin[15]  u_walker  0      285.6   25.7   0.2    298.9    -13.1  7.9  0.0   8.0     1.5
4     +8.35  func, shift, capture  u_tile_*/u_walker.depth_b[13]      u_tile_*/u_walker.depth_origin[92]  u_walker  0      274.9   26.0   0.1    287.9    -12.7  7.9  0.0   8.0     1.5
5     +8.51  func, shift, capture  u_tile_*/u_queue.head_record[140]  u_tile_*/u_queue.head_record[144]   u_queue   0      278.5   24.5   0.1    292.5    -13.8  6.6  0.0   8.0     1.3
====  =====  ====================  =================================  ==================================  ========  =====  ======  =====  =====  =======  =====  ===  ====  ======  ====

Flat, the port paths lead. Their data, capture and budget are the top's, but the reference register of the budgets
now counts the tiles' registers too, which arrive later, so the launch moves from 460.7 to 479.4 ps (18.7 ps, and
0.9 ps more of derate), while the skid words and ``out_word`` stay at 437 to 443 ps. That takes the 24.8 ps of the
top alone to 5.2 ps. ``disp_ready`` to ``out_word[47]`` reads +5.4 ps, which the earlier records did not name.
Inside the tiles the slack is the tile's own to 0.01 ps in setup and hold: the common part of the top's tree is taken
back as CRPR. Flat hold is the tile's scan hops at +8.05 ps; ``disp_ready`` in shift is no longer among the five,
because the later reference register helps hold.

Next steps and their cost
-------------------------

Tile. The cheapest step is clock skew within the tile: pull ``u_depth``'s offset-gated branch about 10 ps earlier,
or delay the M1 registers of ``depth_reduce`` by a delay buffer on their leaf nets after the tree, which ranks 1, 4
and 5 would gain in full. It costs a tile rerun from the clock tree through sign-off, new views and a rerun of the
top, and the paths on the far side of the moved registers, which this record does not list, must keep their margin;
``u_edges``' gate asks the other way (ranks 2 and 3 want their capture later). The RTL step is a repartitioned clamp:
compute the two clamp thresholds of each of the 15 offset pixels (``DEPTH_LIMIT - pixel_offset`` and
``-pixel_offset``) with the offsets at primitive setup, so that E2 compares registered values beside the add and
only a select follows the adder. It would take most of the 112 ps after the adder, at about 690 more flops and 30
subtractors in ``depth_interp`` (some 400 um2, 6% of the tile's cell area), which the die-area goal cannot hold
(75 um2 left of 10,250 um2): the tile outline, the top's floorplan (channels at 11.99 of 12 um) and every sign-off
run would follow, with the RTL's bench, coverage, mutants and equivalence. Hold margin in the tile is cheapest of
all: the scan hops can take delay for free, because SI is timed for setup only against the 10 ns shift clock, so a
hold margin of 9 ps instead of 6 ps in the tile's flow settings would add a few ps to the paths near the margin,
most of them hops, for some buffer area and a tile rerun.

Top. Swap the ``has_credit`` flops of ``broadcast`` for x4 LVT or SLVT flops in an ECO on the routed top, as the
tile's launch flops are: about 40 ps of clock-to-output on the credit loop, for a little leakage (SLVT share 6.9%
of 25%), an incremental route and a rerun of the top's sign-off. It lifts the top alone to its port paths (+24.8 ps)
but changes nothing flat. For hold, the ``disp_ready`` paths in shift are the limit, and they cannot take a later
capture clock: a hold check of the functional inputs in shift mode, where the constraints say they hold still, could
give way to a written exception, which is a constraint change with its reason, sign-off's exception checks and a line
in the integration notes.

Flat. A balance target for the top's port registers: clock the skid words of ``bin_ingress`` 10 to 15 ps later,
nearer the mean arrival of both levels. Setup of the ``bin_valid`` paths gains as much, and their hold (+24.0 ps at
the top, FF) can give it; sign-off's port-register check (within 35.7 ps of the mean) is met better, since they now
sit earlier than the mean. It costs a rerun of the top from the clock tree. Removing one of the two hold buffers on each
``bin_valid`` path by ECO would give about 30 ps at SS for some 10 to 15 ps of hold at FF, which must stay above the
top's hold margin of 10 ps in every mode at every skid word. ``disp_ready`` to ``out_word`` has no such room: its
hold in func is +10.96 ps, so its next step is a register at the port, one more cycle of ready latency, which the
dispatcher's output queue must absorb with one more word, an RTL and interface change. Lowering the 320 ps and 360 ps port
budgets would win the same picoseconds but is a change of the interface budget, which the binner and the integrator
would have to accept.

Not checked
-----------

Sign-off's own parasitics and timing reports of the release run were not available, so its worst paths could not be
compared path by path, and the differences above are explained only as far as the trial re-extraction goes.
Recovery and removal were not covered: no such check appeared in the sessions' reports, in which each session's
worst slack is its first setup or hold path. Only the five worst distinct
paths of each group and check were decomposed, so the margin of the paths on the far side of the registers that the
proposals would move is unknown. The typical corner, the SRAMs' timing beyond their typical views and the AXI4-Lite
paths below the fifth rank were not examined. The area and gains of the proposals are estimates from cell sizes and
the delays above; none was tried.
